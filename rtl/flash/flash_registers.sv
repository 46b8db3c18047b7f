// Flash register space

module flash_registers
  import flash_pkg::*;
(
  input  logic        clk_eth,
  input  logic        eth_reset,
  input  logic        eth_power_up_reset,

  // register port
  input  logic        flash_request,
  input  logic        flash_write,
  input  logic [15:0] flash_address,
  input  logic [31:0] flash_data,
  input  logic        flash_request_end,
  output logic        flash_acknowledge,
  output logic [31:0] flash_read_data,
  output logic [7:0]  flash_status,

  // access client 0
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

  // engines
  input  logic        boot_ready,
  input  logic        role_golden,
  input  logic        settings_locked,
  input  logic [31:0] image_status,
  input  logic [9:0]  confirm_seconds,
  input  logic [2:0]  identity_status,
  input  logic [31:0] serial_number,
  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [5:0]  settings_status,
  input  logic [31:0] settings_sequence,
  input  logic [23:0] flash_id,
  input  logic [17:0] role_signature,
  output logic        engine_command_start,
  output logic [3:0]  engine_command,
  input  logic        engine_command_busy,
  input  logic [3:0]  engine_command_error
);

  localparam logic [1:0] PORT_IDLE    = 2'd0;
  localparam logic [1:0] PORT_READ    = 2'd1;
  localparam logic [1:0] PORT_EXECUTE = 2'd2;
  localparam logic [1:0] PORT_HOLD    = 2'd3;

  // register port
  logic [1:0]  port_state;
  logic        armed;
  logic        request_low;
  logic        capture;
  logic        operation_write;
  logic [15:0] operation_address;
  logic [31:0] operation_data;
  logic        in_buffer;

  // registers
  logic [23:0] address;
  logic [24:0] length;
  logic [31:0] crc_result;
  logic        unlocked;

  // commands
  logic        command_active;
  logic [3:0]  command_code;
  logic        engine_running;
  logic        engine_starting;
  logic        busy;
  logic [3:0]  code;
  logic        code_known;
  logic [7:0]  block;
  logic        writable;
  logic        settings_block;
  logic        changes;
  logic        confirm;
  logic        save;
  logic        target_address;
  logic        target_length;
  logic        target_command;
  logic        target_unlock;
  logic        target_read_only;
  logic        key_match;
  logic        crc_latch;

  // status, kept through eth resets
  logic        awake;
  logic        running;
  logic        status_done;
  logic [3:0]  status_command;
  logic [3:0]  status_error;
  logic        event_start;
  logic        event_end;
  logic        event_refuse;
  logic [3:0]  event_command;
  logic [3:0]  event_error;
  logic        status_busy;
  logic [31:0] status_word;
  logic [31:0] register_value;
  logic [31:0] register_word;
  logic        register_valid;
  logic [4:0]  register_index;

  // page buffer, one EBR
  (* ram_style = "block", no_rw_check *) logic [31:0] buffer [64];
  logic        buffer_write;
  logic [5:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read;
  logic [5:0]  buffer_read_address;
  logic [31:0] buffer_data;
  logic [31:0] buffer_word;

  // page streams
  logic [7:0]  byte_count;
  logic [23:0] assembled;
  logic        host_buffer_read;
  logic        fetch;
  logic [1:0]  fetched;
  logic [5:0]  fetch_index;
  logic        word_valid;
  logic [31:0] word;
  logic [1:0]  word_byte;
  logic        byte_moved;
  logic        byte_taken;

  // check the bytes of a CRC command in the access layer
  assign read_check = command_active && command_code == COMMAND_CRC;

  assign capture   = port_state == PORT_IDLE && flash_request && (armed || request_low) && !flash_acknowledge;
  assign in_buffer = operation_address[15:6] == 10'd0;

  // A command stays busy until its outcome is in the status register
  assign busy      = command_active || engine_running || event_end || engine_command_busy || !boot_ready;

  // name the code and the block it changes, since a page or sector lies in one block
  assign code  = operation_data[3:0];
  assign block = address[23:16];

  // share the buffer ports, host reads first
  assign host_buffer_read = capture && !flash_write && flash_address[15:6] == 10'd0;
  assign fetch            = command_active && command_code == COMMAND_PROGRAM_PAGE && !word_valid
                            && fetched == 2'b00 && !host_buffer_read && !access_done;
  assign buffer_read         = host_buffer_read || fetch;
  assign buffer_read_address = host_buffer_read ? flash_address[5:0] : fetch_index;

  always_comb begin
    buffer_write         = 1'b0;
    buffer_write_address = operation_address[5:0];
    buffer_write_data    = operation_data;
    if (command_active) begin
      buffer_write         = read_valid && command_code == COMMAND_READ_PAGE && byte_count[1:0] == 2'd3;
      buffer_write_address = byte_count[7:2];
      buffer_write_data    = {assembled, read_byte};
    end else if (port_state == PORT_EXECUTE && operation_write && in_buffer && !busy)
      buffer_write = 1'b1;
  end

  always_ff @(posedge clk_eth) begin
    if (buffer_write && !eth_reset)
      buffer[buffer_write_address] <= buffer_write_data;
    if (buffer_read)
      buffer_data <= buffer[buffer_read_address];
    buffer_word <= buffer_data;
  end

  // stream the page from the buffer
  assign write_valid = word_valid && command_active;
  assign write_byte  = word[31:24];
  assign byte_taken  = write_valid && write_ready;
  assign read_ready  = 1'b1;
  assign byte_moved  = read_valid;

  // read the registers
  always_comb begin
    register_value = '0;
    if (register_valid)
      case (register_index)
        5'(REG_ADDRESS):      register_value = {8'd0, address};
        5'(REG_LENGTH):       register_value = {7'd0, length};
        5'(REG_STATUS):       register_value = status_word;
        5'(REG_CRC):          register_value = crc_result;
        5'(REG_IMAGE):        register_value = image_status;
        5'(REG_CONFIRM_TIME): register_value = {22'd0, confirm_seconds};
        5'(REG_IDENTITY):     register_value = {29'd0, identity_status};
        5'(REG_SERIAL):       register_value = serial_number;
        5'(REG_MAC_HIGH):     register_value = {16'd0, board_mac[47:32]};
        5'(REG_MAC_LOW):      register_value = board_mac[31:0];
        5'(REG_IP):           register_value = board_ip;
        5'(REG_SETTINGS):     register_value = {26'd0, settings_status};
        5'(REG_SEQUENCE):     register_value = settings_sequence;
        5'(REG_FLASH_ID):     register_value = {8'd0, flash_id};
        5'(REG_SIGNATURE):    register_value = {14'd0, role_signature};
        default:              register_value = '0;
      endcase
  end

  // status word
  assign status_busy = busy;
  assign status_word = {20'd0, status_error, status_command, 1'b0,
                        !status_busy && status_error != ERROR_NONE, !status_busy && status_done, status_busy};

  // Keep the outcome of the last command through eth resets. A command that was running
  // when a reset came ends with error code 4 in the first cycle after the reset. Nothing is
  // taken during the reset, because the logic behind it is cleared asynchronously.
  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      running        <= 1'b0;
      status_done    <= 1'b0;
      status_command <= '0;
      status_error   <= ERROR_NONE;
    end else if (eth_reset) begin
      running <= running;
    end else if (!awake) begin
      if (running) begin
        running      <= 1'b0;
        status_done  <= 1'b1;
        status_error <= ERROR_INTERRUPTED;
      end
    end else if (event_start) begin
      running        <= 1'b1;
      status_done    <= 1'b0;
      status_command <= event_command;
      status_error   <= ERROR_NONE;
    end else if (event_refuse) begin
      status_done    <= 1'b1;
      status_command <= event_command;
      status_error   <= event_error;
    end else if (event_end) begin
      running      <= 1'b0;
      status_done  <= 1'b1;
      status_error <= event_error;
    end

  // Address, length and CRC result are kept through eth resets. They are written only outside
  // an eth reset, because the port behind them is cleared asynchronously.
  logic address_write, length_write;

  assign address_write = port_state == PORT_EXECUTE && operation_write && !in_buffer && target_address
                         && !busy && !eth_reset;
  assign length_write  = port_state == PORT_EXECUTE && operation_write && !in_buffer && target_length
                         && !busy && !eth_reset;

  always_ff @(posedge clk_eth or posedge eth_power_up_reset)
    if (eth_power_up_reset) begin
      address    <= '0;
      length     <= '0;
      crc_result <= '0;
    end else begin
      if (address_write)
        address <= operation_data[23:0];
      if (length_write)
        length <= operation_data[24:0];
      if (crc_latch && !eth_reset)
        crc_result <= check_crc;
    end

  // Sample the request through eth resets too, so that a request that was low in the reset
  // and rises in the first cycle after it counts as seen low.
  always_ff @(posedge clk_eth)
    request_low <= !flash_request;

  always_ff @(posedge clk_eth or posedge eth_reset)
    if (eth_reset) begin
      awake                <= 1'b0;
      port_state           <= PORT_IDLE;
      armed                <= 1'b0;
      flash_acknowledge    <= 1'b0;
      flash_read_data      <= '0;
      flash_status         <= PORT_DONE;
      operation_write      <= 1'b0;
      operation_address    <= '0;
      operation_data       <= '0;
      code_known           <= 1'b0;
      changes              <= 1'b0;
      confirm              <= 1'b0;
      save                 <= 1'b0;
      writable             <= 1'b0;
      settings_block       <= 1'b0;
      key_match            <= 1'b0;
      target_address       <= 1'b0;
      target_length        <= 1'b0;
      target_command       <= 1'b0;
      target_unlock        <= 1'b0;
      target_read_only     <= 1'b0;
      register_word        <= '0;
      register_valid       <= 1'b0;
      register_index       <= '0;
      unlocked             <= 1'b0;
      command_active       <= 1'b0;
      command_code         <= '0;
      engine_running       <= 1'b0;
      engine_starting      <= 1'b0;
      engine_command_start <= 1'b0;
      engine_command       <= '0;
      event_start          <= 1'b0;
      event_end            <= 1'b0;
      event_refuse         <= 1'b0;
      event_command        <= '0;
      event_error          <= ERROR_NONE;
      crc_latch            <= 1'b0;
      access_request       <= 1'b0;
      access_kind          <= ACCESS_READ;
      access_address       <= '0;
      access_count         <= '0;
      byte_count           <= '0;
      assembled            <= '0;
      fetched              <= '0;
      fetch_index          <= '0;
      word_valid           <= 1'b0;
      word                 <= '0;
      word_byte            <= '0;
    end else begin
      awake                <= 1'b1;
      engine_starting      <= 1'b0;
      engine_command_start <= 1'b0;
      event_start          <= 1'b0;
      event_end            <= 1'b0;
      event_refuse         <= 1'b0;
      crc_latch            <= 1'b0;

      // act only on a request that rose after it was seen low
      if (!flash_request)
        armed <= 1'b1;

      // scope the unlock to its request
      if (flash_request_end)
        unlocked <= 1'b0;

      case (port_state)
        PORT_IDLE:
          if (capture) begin
            port_state        <= PORT_READ;
            armed             <= 1'b0;
            operation_write   <= flash_write;
            operation_address <= flash_address;
            operation_data    <= flash_data;
            register_valid    <= flash_address[15:5] == 11'h002;
            register_index    <= flash_address[4:0];
          end

        // The block RAM has no output register, so its word passes one more flop before it
        // meets the other registers.
        PORT_READ: begin
          port_state       <= PORT_EXECUTE;

          // decode the operation ahead of its checks
          code_known       <= operation_data[31:4] == 28'd0 && code >= COMMAND_READ_PAGE
                              && code <= COMMAND_REBOOT;
          changes          <= code >= COMMAND_PROGRAM_PAGE && code <= COMMAND_ERASE_BLOCK;
          confirm          <= code == COMMAND_CONFIRM;
          save             <= code == COMMAND_SAVE;
          writable         <= block <= 8'(SETTINGS_B_BLOCK) || (block == 8'(IDENTITY_BLOCK) && unlocked);
          settings_block   <= block == 8'(SETTINGS_A_BLOCK) || block == 8'(SETTINGS_B_BLOCK);
          key_match        <= operation_data == UNLOCK_KEY;
          target_address   <= operation_address == REG_ADDRESS;
          target_length    <= operation_address == REG_LENGTH;
          target_command   <= operation_address == REG_COMMAND;
          target_unlock    <= operation_address == REG_UNLOCK;
          target_read_only <= operation_address >= REG_STATUS && operation_address <= REG_SIGNATURE;
          register_word    <= register_value;
        end

        PORT_EXECUTE: begin
          port_state        <= PORT_HOLD;
          flash_acknowledge <= 1'b1;
          flash_status      <= PORT_DONE;
          flash_read_data   <= '0;

          if (!operation_write)
            flash_read_data <= in_buffer ? buffer_word : register_word;

          if (operation_write && in_buffer) begin
            // write the page buffer, unless a command may read it
            if (busy)
              flash_status <= PORT_BUSY;
          end else if (operation_write) begin
            if ((target_address || target_length) && busy)
              flash_status <= PORT_BUSY;

            if (target_unlock)
              unlocked <= key_match;

            if (target_command) begin
              if (busy)
                flash_status <= PORT_BUSY;
              else if (!code_known) begin
                flash_status  <= PORT_REFUSED;
                event_refuse  <= 1'b1;
                event_command <= code;
                event_error   <= ERROR_UNKNOWN;
              end else if (changes && !writable) begin
                flash_status  <= PORT_REFUSED;
                event_refuse  <= 1'b1;
                event_command <= code;
                event_error   <= ERROR_PROTECTED;
              end else if ((changes && settings_block || save) && settings_locked)
                // A save during the restore would store half-restored values as the newest copy.
                flash_status <= PORT_BUSY;
              else if (confirm && role_golden) begin
                flash_status  <= PORT_REFUSED;
                event_refuse  <= 1'b1;
                event_command <= code;
                event_error   <= ERROR_GOLDEN;
              end else begin
                event_start   <= 1'b1;
                event_command <= code;
                if (code >= COMMAND_SAVE) begin
                  engine_running       <= 1'b1;
                  engine_starting      <= 1'b1;
                  engine_command_start <= 1'b1;
                  engine_command       <= code;
                end else begin
                  command_active <= 1'b1;
                  command_code   <= code;
                  access_request <= 1'b1;
                  access_count   <= 25'd256;
                  byte_count     <= '0;
                  fetch_index    <= '0;
                  word_valid     <= 1'b0;
                  case (code)
                    COMMAND_READ_PAGE: begin
                      access_kind    <= ACCESS_READ;
                      access_address <= {address[23:8], 8'h00};
                    end
                    COMMAND_PROGRAM_PAGE: begin
                      access_kind    <= ACCESS_PROGRAM;
                      access_address <= {address[23:8], 8'h00};
                    end
                    COMMAND_ERASE_SECTOR: begin
                      access_kind    <= ACCESS_ERASE_SECTOR;
                      access_address <= {address[23:12], 12'h000};
                    end
                    COMMAND_ERASE_BLOCK: begin
                      access_kind    <= ACCESS_ERASE_BLOCK;
                      access_address <= {address[23:16], 16'h0000};
                    end
                    default: begin
                      access_kind    <= ACCESS_READ;
                      access_address <= address;
                      access_count   <= length;
                    end
                  endcase
                end
              end
            end

            // refuse the status and read-only registers
            if (target_read_only)
              flash_status <= PORT_REFUSED;
          end
        end

        default:
          if (!flash_request) begin
            port_state        <= PORT_IDLE;
            flash_acknowledge <= 1'b0;
          end
      endcase

      // gather read bytes into big-endian words
      if (byte_moved) begin
        byte_count <= byte_count + 8'd1;
        assembled  <= {assembled[15:0], read_byte};
      end

      // fetch page words ahead of the flash
      fetched <= {fetched[0], fetch};
      if (fetched[1]) begin
        word        <= buffer_word;
        word_valid  <= 1'b1;
        word_byte   <= '0;
        fetch_index <= fetch_index + 6'd1;
      end else if (byte_taken) begin
        word      <= word << 8;
        word_byte <= word_byte + 2'd1;
        if (word_byte == 2'd3)
          word_valid <= 1'b0;
      end

      // end a flash command
      if (command_active && access_done) begin
        command_active <= 1'b0;
        access_request <= 1'b0;
        word_valid     <= 1'b0;
        event_end      <= 1'b1;
        event_error    <= access_error ? ERROR_TIMEOUT : ERROR_NONE;
        crc_latch      <= command_code == COMMAND_CRC;
      end

      // end an engine command when its busy falls
      if (engine_running && !engine_starting && !engine_command_busy) begin
        engine_running <= 1'b0;
        event_end      <= 1'b1;
        event_error    <= engine_command_error;
      end
    end

endmodule
