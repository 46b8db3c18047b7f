// Flash boot engine

module flash_boot
  import flash_pkg::*;
#(
  parameter logic [47:0] BOARD_MAC         = 48'h02_52_44_00_00_01,
  parameter logic [31:0] BOARD_IP          = 32'hC0A8_0164,
  parameter logic [31:0] BUILD_COMMIT      = 32'h0000_0000,
  parameter int          CONFIRM_SECONDS   = 600,
  parameter int          SECOND_CYCLES     = 125_000_000,
  parameter int          RAMP_WAIT_CYCLES  = 250_000,     // 2 ms
  parameter int          REPLY_WAIT_CYCLES = 125_000      // 1 ms
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  // role memory
  output logic [9:0]  role_address,
  input  logic [17:0] role_data,

  // access client 1
  input  logic        access_ready,
  output logic        access_request,
  output logic [2:0]  access_kind,
  output logic [23:0] access_address,
  output logic [24:0] access_count,
  input  logic        access_done,
  input  logic        access_error,
  output logic        write_valid,
  output logic [7:0]  write_byte,
  input  logic        write_ready,
  input  logic        read_valid,
  input  logic [7:0]  read_byte,
  output logic        read_ready,
  output logic        read_check,
  input  logic [31:0] check_crc,

  // confirm and reboot commands
  input  logic        command_start,
  input  logic [3:0]  command,
  output logic        command_busy,
  output logic [3:0]  command_error,

  // reboot
  input  logic        combs_zero,
  input  logic        flash_request_end,
  input  logic        reply_done,
  output logic        outputs_hold,
  output logic        reload,

  // results
  output logic        boot_ready,
  output logic        reads_done,
  output logic        role_golden,
  output logic [31:0] image_status,
  output logic [9:0]  confirm_seconds,
  output logic [2:0]  identity_status,
  output logic [31:0] serial_number,
  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic [23:0] flash_id,
  output logic [17:0] role_signature
);

  localparam int TRAIL_BITS  = 7;
  localparam int SECOND_BITS = $clog2(SECOND_CYCLES + 1);
  localparam int WAIT_BITS   = $clog2((RAMP_WAIT_CYCLES > REPLY_WAIT_CYCLES ? RAMP_WAIT_CYCLES
                                                                            : REPLY_WAIT_CYCLES) + 1);

  typedef enum logic [3:0] {
    START, READ_ID, IDENTITY, SCAN_WAIT, ASK_HEADER, HEADER, CONFIRMATION, SLOT, JUDGE, IDLE, PROGRAM,
    ERASE, RAMP, REPLY, RELOAD
  } state_t;

  state_t state;

  // role memory scan
  logic [10:0] scan_address;
  logic        scan_valid;
  logic [17:0] role_word;
  logic        role_valid;
  logic        scan_first;
  logic        scan_done;

  // access job
  logic        job_open;
  logic [4:0]  byte_index;
  logic [4:0]  crc_bytes;
  logic [31:0] word;
  logic [4:0][31:0] words;
  logic [4:0]  word_end;
  logic        job_clear;

  // header reads
  logic [31:0] build_commit;
  logic        read_header_valid;
  logic        read_build_match;
  logic        read_confirmed;
  logic        read_blank;

  // power-up results
  logic        image_known;
  logic        header_valid;
  logic        build_match;
  logic        confirmed;
  logic        slot_blank;
  logic [3:0]  reason;
  logic        identity_valid;
  logic        identity_blank;

  // confirmation timer
  logic        timer_running;
  logic        timer_expired;
  logic [SECOND_BITS-1:0] second_timer;
  logic [9:0]  seconds_left;
  logic        stop_timer;

  // commands and reboot
  logic        confirming;
  logic        confirm_pending;
  logic        reboot_pending;
  logic        request_ended;
  logic        reply_sent;
  logic [TRAIL_BITS-1:0] trail_count;
  logic [WAIT_BITS-1:0] wait_timer;
  logic [2:0]  program_index;
  logic        crc_check_header;
  logic        crc_check_identity;
  logic        header_take;
  logic        identity_take;
  logic        crc_good;

  // Scan the role memory once per power-up. Its block RAM has no output register, so each
  // word passes a flop before the role compare.
  assign role_address = scan_address[9:0];

  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      scan_address   <= '0;
      scan_valid     <= 1'b0;
      role_word      <= '0;
      role_valid     <= 1'b0;
      scan_first     <= 1'b1;
      scan_done      <= 1'b0;
      role_golden    <= 1'b1;
      role_signature <= '0;
    end else begin
      scan_valid <= !scan_address[10];
      role_word  <= role_data;
      role_valid <= scan_valid;
      if (!scan_address[10])
        scan_address <= scan_address + 11'd1;
      if (role_valid) begin
        role_signature <= role_signature ^ role_word;
        if (scan_first)
          role_golden <= role_word != ROLE_PRIMARY;
        scan_first <= 1'b0;
      end
      if (scan_address[10] && !scan_valid && !role_valid)
        scan_done <= 1'b1;
    end

  // The build commit sits in LUT truth tables, so the netlist is the same for every commit.
  build_word #(.WIDTH(32), .VALUE(BUILD_COMMIT)) build (
    .select (state),
    .value  (build_commit)
  );

  // check the first crc_bytes bytes of a read in the access layer
  assign read_ready = job_open && access_kind != ACCESS_PROGRAM;
  assign read_check = byte_index < crc_bytes;

  // Mark the word that the next byte completes a byte ahead, so the enables of the words
  // wait only for the handshake.
  function automatic logic [4:0] ends_word(input logic [4:0] index);
    for (int k = 0; k < 5; k++)
      ends_word[k] = index[1:0] == 2'd3 && index[4:2] == 3'(k);
  endfunction

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      byte_index <= '0;
      word_end   <= '0;
      word       <= '0;
      words      <= '0;
    end else if (job_clear) begin
      byte_index <= '0;
      word_end   <= '0;
    end else if (read_valid && read_ready) begin
      word       <= {word[23:0], read_byte};
      byte_index <= byte_index + 5'd1;
      word_end   <= ends_word(byte_index + 5'd1);
      for (int k = 0; k < 5; k++)
        if (word_end[k])
          words[k] <= {word[23:0], read_byte};
    end

  // Run the confirmation timer of an unconfirmed primary image. This block and the two below
  // keep their state through eth resets and take nothing from the boot sequence during one,
  // because the sequence is cleared asynchronously.
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      timer_running <= 1'b0;
      timer_expired <= 1'b0;
      second_timer  <= '0;
      seconds_left  <= '0;
    end else if (stop_timer && !eth_reset)
      timer_running <= 1'b0;
    else if (state == JUDGE && !image_known && !eth_reset) begin
      timer_running <= !role_golden && !(read_header_valid && read_build_match && read_confirmed);
      second_timer  <= '0;
      seconds_left  <= 10'(CONFIRM_SECONDS);
    end else if (timer_running) begin
      if (second_timer == SECOND_BITS'(SECOND_CYCLES - 1)) begin
        second_timer <= '0;
        seconds_left <= seconds_left - 10'd1;
        if (seconds_left == 10'd1) begin
          timer_running <= 1'b0;
          timer_expired <= 1'b1;
        end
      end else
        second_timer <= second_timer + 1'b1;
    end

  assign stop_timer = state == ASK_HEADER && confirming;

  // keep the image and identity results across eth resets
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      image_known     <= 1'b0;
      header_valid    <= 1'b0;
      build_match     <= 1'b0;
      confirmed       <= 1'b0;
      slot_blank      <= 1'b0;
      reason          <= '0;
      identity_valid  <= 1'b0;
      identity_blank  <= 1'b0;
      identity_status <= '0;
      serial_number   <= '0;
      board_mac       <= BOARD_MAC;
      board_ip        <= BOARD_IP;
    end else if (!eth_reset) begin
      // take the identity or fall back to the build's addresses
      if (state == IDENTITY && access_done) begin
        identity_valid <= !access_error && words[0] == IDENTITY_MAGIC;
        identity_blank <= !access_error && words[0] == 32'hFFFF_FFFF;
      end
      if (state == SLOT && access_done)
        slot_blank <= !access_error && words[0] == 32'hFFFF_FFFF;
      if (state == PROGRAM && access_done && !access_error)
        confirmed <= 1'b1;

      // take the header only once all of it is in, so a cut read changes nothing
      if (state == JUDGE) begin
        header_valid <= read_header_valid;
        build_match  <= read_build_match;
        confirmed    <= read_confirmed;
        if (!confirming) begin
          image_known <= 1'b1;
          if (role_golden)
            reason <= slot_blank ? 4'd3 : 4'd4;
          else
            reason <= read_header_valid && read_build_match && read_confirmed ? 4'd1 : 4'd2;
        end
      end

      // take the identity a cycle after its CRC compare
      if (identity_take) begin
        if (identity_valid && crc_good) begin
          identity_status <= 3'b001;
          serial_number   <= words[4];
          board_mac       <= {words[1][15:0], words[2]};
          board_ip        <= words[3];
        end else begin
          identity_status <= identity_blank ? 3'b010 : 3'b100;
          serial_number   <= '0;
          board_mac       <= BOARD_MAC;
          board_ip        <= BOARD_IP;
        end
      end
    end

  // run the power-up reads, the commands and the reboot
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      state              <= START;
      job_open           <= 1'b0;
      access_request     <= 1'b0;
      access_kind        <= ACCESS_READ;
      access_address     <= '0;
      access_count       <= '0;
      job_clear          <= 1'b0;
      crc_bytes          <= '0;
      crc_check_header   <= 1'b0;
      crc_check_identity <= 1'b0;
      header_take        <= 1'b0;
      identity_take      <= 1'b0;
      crc_good           <= 1'b0;
      read_header_valid  <= 1'b0;
      read_build_match   <= 1'b0;
      read_confirmed     <= 1'b0;
      read_blank         <= 1'b0;
      boot_ready         <= 1'b0;
      reads_done         <= 1'b0;
      flash_id           <= '0;
      confirming         <= 1'b0;
      confirm_pending    <= 1'b0;
      reboot_pending     <= 1'b0;
      command_busy       <= 1'b0;
      command_error      <= ERROR_NONE;
      request_ended      <= 1'b0;
      reply_sent         <= 1'b0;
      trail_count        <= '0;
      wait_timer         <= '0;
      program_index      <= '0;
      outputs_hold       <= 1'b0;
    end else begin
      job_clear          <= 1'b0;
      crc_check_header   <= 1'b0;
      crc_check_identity <= 1'b0;

      // Compare the CRC with the last word once the read is in, and act on it a cycle later.
      // The next read clears the CRC only when the access layer grants it.
      crc_good      <= check_crc == word;
      header_take   <= crc_check_header;
      identity_take <= crc_check_identity;
      if (header_take && !crc_good)
        read_header_valid <= 1'b0;

      // take the commands
      if (command_start) begin
        command_busy  <= 1'b1;
        command_error <= ERROR_NONE;
        if (command == COMMAND_CONFIRM)
          confirm_pending <= 1'b1;
        else begin
          reboot_pending <= 1'b1;
          request_ended  <= 1'b0;
          reply_sent     <= 1'b0;
        end
      end
      if (flash_request_end)
        request_ended <= 1'b1;

      // The reply usually leaves during the ramp, so keep that it did.
      if (request_ended && reply_done)
        reply_sent <= 1'b1;

      // The transmitter flags the reply at its last FCS byte, which still has the output
      // pipeline and the I/O registers ahead of it, so the reload waits 64 cycles after it.
      if (reply_done)
        trail_count <= '0;
      else if (!trail_count[TRAIL_BITS - 1])
        trail_count <= trail_count + 1'b1;

      if (access_done) begin
        access_request <= 1'b0;
        job_open       <= 1'b0;
      end

      case (state)
        START:
          if (access_ready) begin
            access_request <= 1'b1;
            access_kind    <= ACCESS_READ_ID;
            access_count   <= 25'd3;
            job_open       <= 1'b1;
            job_clear      <= 1'b1;
            state          <= READ_ID;
          end

        READ_ID:
          if (access_done) begin
            flash_id       <= access_error ? 24'd0 : word[23:0];
            access_request <= 1'b1;
            access_kind    <= ACCESS_READ;
            access_address <= IDENTITY_ADDRESS;
            access_count   <= 25'd24;
            crc_bytes      <= 5'd20;
            job_open       <= 1'b1;
            job_clear      <= 1'b1;
            state          <= IDENTITY;
          end

        IDENTITY:
          if (access_done) begin
            crc_check_identity <= 1'b1;
            state              <= SCAN_WAIT;
          end

        // go on to the header once the role is in
        SCAN_WAIT:
          if (scan_done && !crc_check_identity && !identity_take) begin
            boot_ready <= 1'b1;
            if (image_known)
              state <= IDLE;
            else
              state <= ASK_HEADER;
          end

        // The header read serves the power-up pass and the confirm command.
        ASK_HEADER: begin
          access_request <= 1'b1;
          access_kind    <= ACCESS_READ;
          access_address <= HEADER_ADDRESS;
          access_count   <= 25'd20;
          crc_bytes      <= 5'd16;
          job_open       <= 1'b1;
          job_clear      <= 1'b1;
          state          <= HEADER;
        end

        HEADER:
          if (access_done) begin
            read_header_valid <= !access_error && words[0] == HEADER_MAGIC;
            read_build_match  <= words[3] == build_commit;
            crc_check_header  <= 1'b1;
            access_request   <= 1'b1;
            access_address   <= CONFIRMATION_ADDRESS;
            access_count     <= 25'd4;
            crc_bytes        <= 5'd0;
            job_open         <= 1'b1;
            job_clear        <= 1'b1;
            state            <= CONFIRMATION;
          end

        CONFIRMATION:
          if (access_done) begin
            read_confirmed <= !access_error && words[0] == CONFIRMED;
            read_blank     <= !access_error && words[0] == 32'hFFFF_FFFF;
            if (confirming)
              state <= JUDGE;
            else begin
              access_request <= 1'b1;
              access_address <= PRIMARY_BITSTREAM_ADDRESS;
              access_count   <= 25'd4;
              job_open       <= 1'b1;
              job_clear      <= 1'b1;
              state          <= SLOT;
            end
          end

        SLOT:
          if (access_done)
            state <= JUDGE;

        // settle the image register or the confirm command
        JUDGE:
          if (confirming) begin
            if (role_golden) begin
              confirming    <= 1'b0;
              command_busy  <= 1'b0;
              command_error <= ERROR_GOLDEN;
              state         <= IDLE;
            end else if (read_header_valid && read_build_match && read_confirmed) begin
              confirming   <= 1'b0;
              command_busy <= 1'b0;
              state        <= IDLE;
            end else if (!read_header_valid || !read_build_match || !read_blank) begin
              // A word neither blank nor confirmed is a program cut short, which a second
              // program could not repair.
              confirming    <= 1'b0;
              command_busy  <= 1'b0;
              command_error <= ERROR_NO_HEADER;
              state         <= IDLE;
            end else begin
              access_request <= 1'b1;
              access_kind    <= ACCESS_PROGRAM;
              access_address <= CONFIRMATION_ADDRESS;
              access_count   <= 25'd4;
              job_open       <= 1'b1;
              program_index  <= '0;
              state          <= PROGRAM;
            end
          end else
            state <= IDLE;

        PROGRAM:
          if (access_done) begin
            confirming    <= 1'b0;
            command_busy  <= 1'b0;
            command_error <= access_error ? ERROR_TIMEOUT : ERROR_NONE;
            state         <= IDLE;
          end else if (write_valid && write_ready)
            program_index <= program_index + 3'd1;

        IDLE: begin
          reads_done <= 1'b1;
          if (reboot_pending) begin
            reboot_pending <= 1'b0;
            outputs_hold   <= 1'b1;
            wait_timer     <= '0;
            state          <= RAMP;
          end else if (timer_expired && !role_golden) begin
            command_busy   <= 1'b1;
            access_request <= 1'b1;
            access_kind    <= ACCESS_ERASE_BLOCK;
            access_address <= '0;
            state          <= ERASE;
          end else if (confirm_pending) begin
            confirm_pending <= 1'b0;
            confirming      <= 1'b1;
            state           <= ASK_HEADER;
          end
        end

        // erase the first block of the slot, then reboot without a reply to wait for
        ERASE:
          if (access_done) begin
            outputs_hold <= 1'b1;
            wait_timer   <= '0;
            state        <= RAMP;
          end

        RAMP:
          if (combs_zero || wait_timer == WAIT_BITS'(RAMP_WAIT_CYCLES - 1)) begin
            wait_timer <= '0;
            if (timer_expired)
              state <= RELOAD;
            else
              state <= REPLY;
          end else
            wait_timer <= wait_timer + 1'b1;

        // The reply follows the end of the request that carried the command.
        REPLY:
          if (reply_sent && trail_count[TRAIL_BITS - 1])
            state <= RELOAD;
          else if (reply_sent)
            wait_timer <= '0;
          else if (!request_ended)
            wait_timer <= '0;
          else if (wait_timer == WAIT_BITS'(REPLY_WAIT_CYCLES - 1))
            state <= RELOAD;
          else
            wait_timer <= wait_timer + 1'b1;

        default: ;
      endcase
    end

  // send the confirmation word, most significant byte first
  assign write_valid = state == PROGRAM && job_open && !program_index[2];
  assign write_byte  = CONFIRMED[8 * (3 - int'(program_index[1:0])) +: 8];

  // drive PROGRAMN low for good
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset)
      reload <= 1'b0;
    else if (state == RELOAD && !eth_reset)
      reload <= 1'b1;

  assign image_status    = image_known ? {23'd0, header_valid, reason, timer_running,
                                          header_valid && build_match && confirmed,
                                          role_golden ? 2'd2 : 2'd1}
                                        : 32'd0;
  assign confirm_seconds = seconds_left;

endmodule
