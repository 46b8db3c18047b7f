// Settings save and restore engine

module flash_settings
  import flash_pkg::*;
#(
  parameter int DETECTORS     = 68,
  parameter int RETRY_CYCLES  = 2_500_000     // 20 ms
) (
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  input  logic        start,
  input  logic [3:0]  sequencer_step,

  // access client 2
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
  output logic        check_clear,
  output logic        check_valid,
  output logic [7:0]  check_byte,
  input  logic [31:0] check_crc,

  // save command
  input  logic        save_start,
  output logic        save_busy,
  output logic [3:0]  save_error,

  // register operations through the bridge
  output logic        engine_request,
  output logic        engine_write,
  output logic [31:0] engine_address,
  output logic [31:0] engine_data,
  input  logic        engine_done,
  input  logic [31:0] engine_read_data,
  input  logic [7:0]  engine_status,

  output logic [5:0]  settings_status,
  output logic [31:0] settings_sequence,
  output logic        settings_locked,
  output logic        outputs_hold
);

  localparam int VALUES     = 8 * DETECTORS * SETTINGS_FIELDS + SETTINGS_OTHERS;
  localparam int WORDS      = VALUES + 4;
  localparam int BYTES      = 4 * WORDS;
  localparam int PAGES      = (WORDS + 63) / 64;
  localparam int LAST_BYTES = BYTES - 256 * (PAGES - 1);
  localparam int RETRY_BITS = $clog2(RETRY_CYCLES + 1);

  localparam logic [31:0] FORMAT = {16'(VALUES), SETTINGS_LAYOUT, 8'(DETECTORS)};

  localparam logic [3:0] STEP_READY = 4'd8;

  typedef enum logic [4:0] {
    START, HEAD, HEAD_JUDGE, BODY, BODY_JUDGE, CHOOSE, IDLE, RESTORE_WAIT, RESTORE_READ, RESTORE_LOAD, RESTORE_FETCH, RESTORE_WRITE,
    RESTORE_NEXT, SAVE_ERASE, SAVE_VALUE, SAVE_READ, SAVE_STORE, SAVE_CRC, SAVE_PROGRAM,
    SAVE_VERIFY, VERIFY_JUDGE, SAVE_END
  } state_t;

  state_t state;

  // power-up results, kept across eth resets
  logic        validated;
  logic        restore_done;
  logic [1:0]  restored;
  logic        valid_a, valid_b;
  logic [31:0] sequence_a, sequence_b;
  logic        save_failed;
  logic [31:0] sequence_difference;
  logic        newer_now;
  logic        newer_b;

  // job
  logic        copy_b;
  logic        job_open;
  logic [13:0] byte_count;
  logic [13:0] crc_limit;
  logic [31:0] word;
  logic [31:0] head_magic;
  logic [31:0] head_sequence;
  logic        take_magic;
  logic        take_sequence;
  logic [1:0]  erase_left;
  logic        save_pending;
  logic [31:0] save_sequence;

  // copy words, page by page
  logic [11:0] word_index;
  logic        word_is_value;
  logic        page_end;
  logic [5:0]  page;
  logic [8:0]  page_bytes;

  // register address of each value
  logic [2:0]  field;
  logic [6:0]  detector;
  logic [2:0]  module_index;
  logic [3:0]  other;
  logic        in_others;
  logic [31:0] value_address;

  // page buffer
  // A word read in the cycle it is written is never used, so the memory needs no bypass.
  (* no_rw_check *)
  logic [31:0] buffer [0:63];
  logic [5:0]  buffer_read_address;
  logic [31:0] buffer_read_data;
  logic        buffer_write;
  logic [5:0]  buffer_write_address;
  logic [31:0] buffer_write_data;

  // program stream
  logic [5:0]  send_index;
  logic [1:0]  send_byte;
  logic [31:0] send_word;
  logic        send_primed;
  logic        send_loaded;

  // checksum
  logic        count_clear;
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [1:0]  crc_byte;

  logic [RETRY_BITS-1:0] retry_timer;
  logic        read_failed;
  logic        choose_wait;
  logic        magic_good;
  logic        format_good;
  logic        crc_good;
  logic        copy_good;
  logic        step_clear;
  logic        step_advance;

  // Register the word checks, so that a judge state one cycle after the read takes them.
  always_ff @(posedge clk_eth) begin
    magic_good  <= head_magic == SETTINGS_MAGIC;
    format_good <= word == FORMAT;
    crc_good    <= crc == word;
    copy_good   <= crc_word == word;
  end

  // Pick the newer of two valid copies. The subtraction and the choice take a cycle each,
  // so the choice is read at least two cycles after a copy changes.
  assign newer_now = valid_b && (!valid_a || (sequence_difference != 32'd0 && !sequence_difference[31]));

  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      sequence_difference <= '0;
      newer_b             <= 1'b0;
      settings_sequence   <= '0;
    end else begin
      sequence_difference <= sequence_b - sequence_a;
      newer_b             <= newer_now;
      settings_sequence   <= newer_now ? sequence_b : valid_a ? sequence_a : 32'd0;
    end

  assign settings_status   = {save_failed, restore_done, valid_b, valid_a, restored};
  assign settings_locked   = !restore_done || save_busy;
  assign outputs_hold      = !restore_done;

  // step through the register addresses in copy order
  always_comb
    if (!in_others)
      value_address = {16'h0000, 3'd0, module_index, detector, field};
    else if (!other[3])
      value_address = {16'h0000, 4'h2, 5'd0, other[2:0], 4'h0};
    else
      case (other[2:0])
        3'd0:    value_address = 32'h0000_3010;
        3'd1:    value_address = 32'h0003_0000;
        3'd2:    value_address = 32'h0003_0001;
        3'd3:    value_address = 32'h0003_0002;
        3'd4:    value_address = 32'h0003_0004;
        3'd5:    value_address = 32'h0003_0005;
        3'd6:    value_address = 32'h0004_0001;
        default: value_address = 32'h0004_0002;
      endcase

  // Keep whether the word is a register value in a flop that moves with word_index, so the
  // wide compares stay out of the enables of the engine and checksum registers.
  function automatic logic value_after(input logic [11:0] index, input logic is_value);
    return index == 12'd2 || (is_value && index != 12'(VALUES + 2));
  endfunction

  assign page_end      = word_index[5:0] == 6'd63 || word_index == 12'(WORDS - 1);
  assign page          = word_index[11:6];
  assign page_bytes    = page == 6'(PAGES - 1) ? 9'(LAST_BYTES) : 9'd256;

  // hold one page of the copy
  always_ff @(posedge clk_eth) begin
    if (buffer_write)
      buffer[buffer_write_address] <= buffer_write_data;
    buffer_read_data <= buffer[buffer_read_address];
  end

  assign buffer_read_address = state != SAVE_PROGRAM ? word_index[5:0]
                               : send_loaded ? send_index + 6'd1 : 6'd0;

  always_comb begin
    buffer_write         = 1'b0;
    buffer_write_address = byte_count[7:2];
    buffer_write_data    = {word[23:0], read_byte};
    if (state == RESTORE_READ)
      buffer_write = read_valid && read_ready && byte_count[1:0] == 2'd3;
    else if (state == SAVE_STORE) begin
      buffer_write         = 1'b1;
      buffer_write_address = word_index[5:0];
      buffer_write_data    = crc_word;
    end
  end

  // feed the checksum from the flash or from the words of a save
  assign read_check = byte_count < crc_limit;
  assign check_byte = crc_word[31:24];
  assign crc        = check_crc;

  assign read_ready  = job_open && access_kind == ACCESS_READ;
  assign write_valid = job_open && access_kind == ACCESS_PROGRAM && send_loaded;
  assign write_byte  = send_word[31:24];

  // count the bytes of a read and keep the last word
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      byte_count <= '0;
      word       <= '0;
    end else if (count_clear)
      byte_count <= '0;
    else if (read_valid && read_ready) begin
      word       <= {word[23:0], read_byte};
      byte_count <= byte_count + 14'd1;
    end

  // stream a page from the buffer into a program
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      send_index  <= '0;
      send_byte   <= '0;
      send_word   <= '0;
      send_primed <= 1'b0;
      send_loaded <= 1'b0;
    end else if (state != SAVE_PROGRAM) begin
      send_index  <= '0;
      send_byte   <= '0;
      send_primed <= 1'b0;
      send_loaded <= 1'b0;
    end else if (!send_primed)
      send_primed <= 1'b1;
    else if (!send_loaded) begin
      send_word   <= buffer_read_data;
      send_loaded <= 1'b1;
    end else if (write_valid && write_ready) begin
      send_byte <= send_byte + 2'd1;
      if (send_byte == 2'd3) begin
        send_index <= send_index + 6'd1;
        send_word  <= buffer_read_data;
      end else
        send_word <= {send_word[23:0], 8'd0};
    end

  // Keep the results of the power-up pass and of every save. Nothing is taken during an eth
  // reset, because the sequence behind them is cleared asynchronously.
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      validated    <= 1'b0;
      restore_done <= 1'b0;
      restored     <= '0;
      valid_a      <= 1'b0;
      valid_b      <= 1'b0;
      sequence_a   <= '0;
      sequence_b   <= '0;
      save_failed  <= 1'b0;
    end else if (!eth_reset) begin
      // judge a copy at the end of its check
      if ((state == HEAD_JUDGE && (read_failed || !magic_good || !format_good)) || state == BODY_JUDGE) begin
        if (copy_b) begin
          valid_b    <= state == BODY_JUDGE && !read_failed && crc_good;
          sequence_b <= head_sequence;
        end else begin
          valid_a    <= state == BODY_JUDGE && !read_failed && crc_good;
          sequence_a <= head_sequence;
        end
      end
      if (state == CHOOSE) begin
        validated <= 1'b1;
        if (!valid_a && !valid_b)
          restore_done <= 1'b1;
      end
      if (state == RESTORE_NEXT && word_index == 12'(VALUES + 2)) begin
        restore_done <= 1'b1;
        restored     <= newer_b ? 2'd2 : 2'd1;
      end

      // A save clears its copy first, so a cut save leaves it invalid.
      if (state == SAVE_ERASE && erase_left == 2'd3 && !access_request) begin
        if (copy_b)
          valid_b <= 1'b0;
        else
          valid_a <= 1'b0;
      end
      if (state == SAVE_END) begin
        save_failed <= save_error != ERROR_NONE;
        if (save_error == ERROR_NONE) begin
          if (copy_b) begin
            valid_b    <= 1'b1;
            sequence_b <= save_sequence;
          end else begin
            valid_a    <= 1'b1;
            sequence_a <= save_sequence;
          end
        end
      end
    end

  // advance the register address by one value
  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      field        <= '0;
      detector     <= '0;
      module_index <= '0;
      other        <= '0;
      in_others    <= 1'b0;
    end else if (step_clear) begin
      field        <= '0;
      detector     <= '0;
      module_index <= '0;
      other        <= '0;
      in_others    <= 1'b0;
    end else if (step_advance) begin
      if (in_others)
        other <= other + 4'd1;
      else if (field != 3'd4)
        field <= field + 3'd1;
      else begin
        field <= '0;
        if (detector != 7'(DETECTORS - 1))
          detector <= detector + 7'd1;
        else begin
          detector <= '0;
          if (module_index != 3'd7)
            module_index <= module_index + 3'd1;
          else
            in_others <= 1'b1;
        end
      end
    end

  assign step_clear   = (state == START && start && access_ready) || (state == IDLE && save_pending && restore_done);
  assign step_advance = engine_done && engine_status == PORT_DONE && state == SAVE_READ
                        || engine_done && state == RESTORE_WRITE
                           && engine_status != PORT_IN_RESET && engine_status != 8'd4;

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      state          <= START;
      copy_b         <= 1'b0;
      job_open       <= 1'b0;
      access_request <= 1'b0;
      access_kind    <= ACCESS_READ;
      access_address <= '0;
      access_count   <= '0;
      count_clear    <= 1'b0;
      check_clear    <= 1'b0;
      check_valid    <= 1'b0;
      crc_limit      <= '0;
      read_failed    <= 1'b0;
      choose_wait    <= 1'b0;
      head_magic     <= '0;
      head_sequence  <= '0;
      take_magic     <= 1'b0;
      take_sequence  <= 1'b0;
      erase_left     <= '0;
      save_pending   <= 1'b0;
      save_busy      <= 1'b0;
      save_error     <= ERROR_NONE;
      save_sequence  <= '0;
      word_index     <= '0;
      word_is_value  <= 1'b0;
      crc_word       <= '0;
      crc_byte       <= '0;
      retry_timer    <= '0;
      engine_request <= 1'b0;
      engine_write   <= 1'b0;
      engine_address <= '0;
      engine_data    <= '0;
    end else begin
      count_clear <= 1'b0;
      check_clear <= 1'b0;

      if (save_start) begin
        save_pending <= 1'b1;
        save_busy    <= 1'b1;
        save_error   <= ERROR_NONE;
      end

      if (access_done) begin
        access_request <= 1'b0;
        job_open       <= 1'b0;
        read_failed    <= access_error;
      end

      // take the magic and the sequence from the word a cycle after their last byte
      take_magic    <= read_valid && read_ready && byte_count == 14'd3;
      take_sequence <= read_valid && read_ready && byte_count == 14'd7;
      if (take_magic)
        head_magic <= word;
      if (take_sequence)
        head_sequence <= word;

      case (state)
        START:
          if (start && access_ready) begin
            if (!validated) begin
              copy_b         <= 1'b0;
              access_request <= 1'b1;
              access_kind    <= ACCESS_READ;
              access_address <= SETTINGS_A_ADDRESS;
              access_count   <= 25'd12;
              crc_limit      <= 14'd12;
              count_clear    <= 1'b1;
              job_open       <= 1'b1;
              state          <= HEAD;
            end else if (!restore_done)
              state <= RESTORE_WAIT;
            else
              state <= IDLE;
            word_index    <= '0;
            word_is_value <= 1'b0;
          end

        // Check the magic and format, then read the whole copy again for its CRC. The CRC
        // is cleared at every read, so it must come from one read.
        HEAD:
          if (access_done)
            state <= HEAD_JUDGE;

        HEAD_JUDGE:
          begin
            state <= HEAD;
            if (!read_failed && magic_good && format_good) begin
              access_request <= 1'b1;
              access_count   <= 25'(BYTES);
              crc_limit      <= 14'(BYTES - 4);
              count_clear    <= 1'b1;
              job_open       <= 1'b1;
              state          <= BODY;
            end else if (!copy_b) begin
              copy_b         <= 1'b1;
              access_request <= 1'b1;
              access_address <= SETTINGS_B_ADDRESS;
              access_count   <= 25'd12;
              crc_limit      <= 14'd12;
              count_clear    <= 1'b1;
              job_open       <= 1'b1;
            end else
              state <= CHOOSE;
          end

        BODY:
          if (access_done)
            state <= BODY_JUDGE;

        BODY_JUDGE:
          if (!copy_b) begin
            copy_b         <= 1'b1;
            access_request <= 1'b1;
            access_address <= SETTINGS_B_ADDRESS;
            access_count   <= 25'd12;
            crc_limit      <= 14'd12;
            count_clear    <= 1'b1;
            job_open       <= 1'b1;
            state          <= HEAD;
          end else
            state <= CHOOSE;

        CHOOSE: begin
          choose_wait <= !choose_wait;
          if (choose_wait)
            if (valid_a || valid_b)
              state <= RESTORE_WAIT;
            else
              state <= IDLE;
        end

        // replay the newer copy page by page once the sequencer is ready
        RESTORE_WAIT:
          if (sequencer_step == STEP_READY && access_ready) begin
            access_request <= 1'b1;
            access_kind    <= ACCESS_READ;
            access_address <= (newer_b ? SETTINGS_B_ADDRESS : SETTINGS_A_ADDRESS) + {10'd0, page, 8'd0};
            access_count   <= 25'(page_bytes);
            crc_limit      <= '0;
            count_clear    <= 1'b1;
            job_open       <= 1'b1;
            state          <= RESTORE_READ;
          end

        RESTORE_READ:
          if (access_done)
            state <= RESTORE_LOAD;

        // give the buffer a cycle to read the word
        RESTORE_LOAD:
          state <= RESTORE_FETCH;

        RESTORE_FETCH:
          if (!word_is_value)
            state <= RESTORE_NEXT;
          else if (sequencer_step == STEP_READY) begin
            engine_request <= 1'b1;
            engine_write   <= 1'b1;
            engine_address <= value_address;
            engine_data    <= buffer_read_data;
            state          <= RESTORE_WRITE;
          end

        RESTORE_WRITE:
          if (engine_done) begin
            engine_request <= 1'b0;
            if (engine_status == PORT_IN_RESET || engine_status == 8'd4)
              state <= RESTORE_FETCH;
            else
              state <= RESTORE_NEXT;
          end

        RESTORE_NEXT:
          if (word_index == 12'(VALUES + 2))
            state <= IDLE;
          else begin
            word_index    <= word_index + 12'd1;
            word_is_value <= value_after(word_index, word_is_value);
            if (page_end)
              state <= RESTORE_WAIT;
            else
              state <= RESTORE_LOAD;
          end

        IDLE:
          if (save_pending && restore_done) begin
            save_pending   <= 1'b0;
            copy_b         <= valid_a && (!valid_b || !newer_b);
            save_sequence  <= (valid_a || valid_b) ? settings_sequence + 32'd1 : 32'd1;
            erase_left     <= 2'd3;
            word_index     <= '0;
            word_is_value  <= 1'b0;
            count_clear    <= 1'b1;
            check_clear    <= 1'b1;
            state          <= SAVE_ERASE;
          end

        // erase the three sectors of the copy
        SAVE_ERASE:
          if (!access_request) begin
            access_request <= 1'b1;
            access_kind    <= ACCESS_ERASE_SECTOR;
            access_address <= (copy_b ? SETTINGS_B_ADDRESS : SETTINGS_A_ADDRESS)
                              + {10'd0, erase_left - 2'd1, 12'd0};
          end else if (access_done) begin
            erase_left <= erase_left - 2'd1;
            if (access_error) begin
              save_error <= ERROR_TIMEOUT;
              state      <= SAVE_END;
            end else if (erase_left == 2'd1)
              state <= SAVE_VALUE;
          end

        // gather one word of the copy
        SAVE_VALUE: begin
          retry_timer <= '0;
          crc_byte    <= '0;
          if (word_is_value) begin
            engine_request <= 1'b1;
            engine_write   <= 1'b0;
            engine_address <= value_address;
            state          <= SAVE_READ;
          end else begin
            case (word_index)
              12'd0:   crc_word <= SETTINGS_MAGIC;
              12'd1:   crc_word <= save_sequence;
              12'd2:   crc_word <= FORMAT;
              default: crc_word <= crc;
            endcase
            state <= SAVE_STORE;
          end
        end

        // retry a read that finds its domain in reset, up to the retry time
        SAVE_READ: begin
          if (retry_timer != RETRY_BITS'(RETRY_CYCLES))
            retry_timer <= retry_timer + 1'b1;
          if (engine_done) begin
            engine_request <= 1'b0;
            if (engine_status == PORT_DONE) begin
              crc_word <= engine_read_data;
              state    <= SAVE_STORE;
            end else if (engine_status == PORT_IN_RESET && retry_timer != RETRY_BITS'(RETRY_CYCLES))
              engine_request <= 1'b1;
            else begin
              save_error <= ERROR_SAVE;
              state      <= SAVE_END;
            end
          end
        end

        SAVE_STORE:
          if (word_index == 12'(WORDS - 1))
            state <= SAVE_PROGRAM;
          else begin
            check_valid <= 1'b1;
            state       <= SAVE_CRC;
          end

        // feed the stored word to the checksum, most significant byte first
        SAVE_CRC: begin
          crc_byte <= crc_byte + 2'd1;
          crc_word <= crc_word << 8;
          if (crc_byte == 2'd3)
            check_valid <= 1'b0;
          if (crc_byte == 2'd3)
            if (page_end)
              state <= SAVE_PROGRAM;
            else
              state <= SAVE_VALUE;
          if (crc_byte == 2'd3 && !page_end) begin
            word_index    <= word_index + 12'd1;
            word_is_value <= value_after(word_index, word_is_value);
          end
        end

        // program the page, then go on or read the copy back
        SAVE_PROGRAM:
          if (!access_request && !job_open) begin
            access_request <= 1'b1;
            access_kind    <= ACCESS_PROGRAM;
            access_address <= (copy_b ? SETTINGS_B_ADDRESS : SETTINGS_A_ADDRESS) + {10'd0, page, 8'd0};
            access_count   <= 25'(page_bytes);
            job_open       <= 1'b1;
          end else if (access_done) begin
            if (access_error) begin
              save_error <= ERROR_TIMEOUT;
              state      <= SAVE_END;
            end else if (word_index == 12'(WORDS - 1)) begin
              access_request <= 1'b1;
              access_kind    <= ACCESS_READ;
              access_address <= copy_b ? SETTINGS_B_ADDRESS : SETTINGS_A_ADDRESS;
              access_count   <= 25'(BYTES);
              crc_limit      <= 14'(BYTES - 4);
              count_clear    <= 1'b1;
              job_open       <= 1'b1;
              state          <= SAVE_VERIFY;
            end else begin
              word_index    <= word_index + 12'd1;
              word_is_value <= value_after(word_index, word_is_value);
              state         <= SAVE_VALUE;
            end
          end

        SAVE_VERIFY:
          if (access_done)
            state <= VERIFY_JUDGE;

        VERIFY_JUDGE: begin
          if (read_failed)
            save_error <= ERROR_TIMEOUT;
          else if (!crc_good || !copy_good)
            save_error <= ERROR_SAVE;
          state <= SAVE_END;
        end

        SAVE_END: begin
          save_busy <= 1'b0;
          state     <= IDLE;
        end

        default: state <= START;
      endcase
    end

endmodule
