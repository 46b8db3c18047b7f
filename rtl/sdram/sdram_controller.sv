// SDRAM command scheduler

module sdram_controller #(
  parameter int POWER_UP_CYCLES  = 20_500,
  parameter int REFRESH_INTERVAL = 780
) (
  input  logic        clk,
  input  logic        reset,
  output logic        initialized,

  // capture pages from the head of the capture FIFO
  input  logic        capture_page_ready,
  input  logic [14:0] capture_page,
  input  logic        capture_word_valid,
  input  logic [31:0] capture_word,
  output logic        capture_pop,
  output logic        capture_writing,
  output logic        capture_page_written,
  output logic        capture_burst_broken,

  // block reads into the readback FIFO
  input  logic        readback_start,
  input  logic [23:0] readback_address,
  input  logic [8:0]  readback_count,
  input  logic        readback_cancel,
  output logic        readback_busy,
  output logic        readback_write,
  output logic [31:0] readback_word,

  // command and data registers ahead of the I/O cells
  output logic        command_cke,
  output logic        command_cs_n,
  output logic        command_ras_n,
  output logic        command_cas_n,
  output logic        command_we_n,
  output logic [1:0]  command_ba,
  output logic [12:0] command_a,
  output logic        command_dqm,
  output logic [31:0] command_dq,
  output logic        command_dq_enable,
  input  logic [31:0] pin_dq
);

  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 5;
  localparam int T_RC  = 7;
  localparam int T_RFC = 7;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam int PAGE  = 512;

  // A read word reaches the input register six cycles after its column is decided: two
  // register stages out, CAS latency 3 and one cycle for the round trip on the shifted clock.
  localparam int READ_RETURN = 6;

  // full page, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h0037;

  localparam logic [3:0] COMMAND_DESELECT  = 4'b1111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_TERMINATE = 4'b0110;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  localparam logic [2:0] POWER_UP   = 3'd0;
  localparam logic [2:0] WAITING    = 3'd1;
  localparam logic [2:0] OPENED     = 3'd2;
  localparam logic [2:0] WRITING    = 3'd3;
  localparam logic [2:0] READING    = 3'd4;
  localparam logic [2:0] CLOSING    = 3'd5;
  localparam logic [2:0] REFRESHING = 3'd6;

  localparam logic [2:0] STEP_WAIT      = 3'd0;
  localparam logic [2:0] STEP_PRECHARGE = 3'd1;
  localparam logic [2:0] STEP_REFRESH_1 = 3'd2;
  localparam logic [2:0] STEP_REFRESH_2 = 3'd3;
  localparam logic [2:0] STEP_MODE      = 3'd4;
  localparam logic [2:0] STEP_SETTLE    = 3'd5;

  localparam int POWER_UP_BITS = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_BITS  = $clog2(REFRESH_INTERVAL);

  logic [2:0]               control;
  logic [2:0]               init_step;
  logic [POWER_UP_BITS-1:0] power_up_count;
  logic [8:0]               wait_count;
  logic [8:0]               burst_left;
  logic [8:0]               read_words;
  logic [2:0]               opened_for;
  logic                     for_capture;
  logic [1:0]               current_bank;
  logic [3:0][2:0]          ready;
  logic [REFRESH_BITS-1:0]  refresh_timer;
  logic                     refresh_pending;

  logic [23:0]              readback_next;
  logic [8:0]               readback_left;
  logic [9:0]               readback_in_flight;
  logic [READ_RETURN-1:0]   read_return;

  // command of this cycle
  logic [3:0]  command;
  logic [1:0]  next_ba;
  logic [12:0] next_a;
  logic        write_data;
  logic        read_column;

  // operation choices
  logic        all_ready;
  logic        readback_waiting;
  logic [1:0]  readback_bank;
  logic [8:0]  readback_first;
  logic [9:0]  readback_room;
  logic [8:0]  readback_words;
  logic [2:0]  closing_wait;
  logic [2:0]  precharge_ready;
  logic        start_refresh;
  logic        start_readback;
  logic        start_capture;

  assign all_ready        = ready == '0;
  assign readback_waiting = readback_left != '0;
  assign readback_bank    = readback_next[10:9];
  assign readback_first   = readback_next[8:0];
  assign readback_room    = 10'(PAGE) - {1'b0, readback_first};
  assign readback_words   = {1'b0, readback_left} > readback_room ? readback_room[8:0] : readback_left;
  assign readback_busy    = readback_waiting || readback_in_flight != '0;
  assign capture_writing  = for_capture && (control == OPENED || control == WRITING);

  // Choose the next operation: refresh first, then a readback accepted earlier, then a
  // whole capture page. A refresh that is due holds back every other operation.
  always_comb begin
    start_refresh  = 1'b0;
    start_readback = 1'b0;
    start_capture  = 1'b0;
    if (refresh_pending)
      start_refresh = all_ready;
    else if (readback_waiting && ready[readback_bank] == '0)
      start_readback = 1'b1;
    else if (capture_page_ready && ready[capture_page[1:0]] == '0)
      start_capture = 1'b1;
  end

  // Wait in the closing state until tRAS has passed. The terminate cycle and the closing
  // cycle already give a write the two cycles of tWR, so a slower part needs a wait here.
  if (T_WR != 2) begin : write_recovery
    $error("sdram_controller: the closing wait covers a tWR of 2 cycles only");
  end

  always_comb begin
    closing_wait = '0;
    if (32'(opened_for) + 1 < T_RAS)
      closing_wait = 3'(T_RAS - 1) - opened_for;
  end

  assign precharge_ready = 32'(T_RC) - 32'(opened_for) > T_RP ? 3'(T_RC) - opened_for : 3'(T_RP);

  // Decide the command of this cycle
  always_comb begin
    command     = COMMAND_DESELECT;
    next_ba     = current_bank;
    next_a      = '0;
    write_data  = 1'b0;
    read_column = 1'b0;
    capture_pop = 1'b0;

    case (control)
      POWER_UP:
        if (power_up_count == '0)
          case (init_step)
            STEP_PRECHARGE: begin
              command    = COMMAND_PRECHARGE;
              next_a[10] = 1'b1;
            end
            STEP_REFRESH_1, STEP_REFRESH_2:
              command = COMMAND_REFRESH;
            STEP_MODE: begin
              command = COMMAND_MODE;
              next_ba = '0;
              next_a  = MODE_REGISTER;
            end
            default: ;
          endcase

      WAITING, REFRESHING:
        if (control == WAITING || wait_count == '0) begin
          if (start_refresh)
            command = COMMAND_REFRESH;
          else if (start_readback) begin
            command = COMMAND_ACTIVE;
            next_ba = readback_bank;
            next_a  = readback_next[23:11];
          end else if (start_capture) begin
            command = COMMAND_ACTIVE;
            next_ba = capture_page[1:0];
            next_a  = capture_page[14:2];
          end
        end

      OPENED:
        if (wait_count == '0) begin
          if (!for_capture && readback_waiting) begin
            command     = COMMAND_READ;
            next_a      = {4'b0, readback_first};
            read_column = 1'b1;
          end else if (for_capture && capture_word_valid) begin
            command     = COMMAND_WRITE;
            write_data  = 1'b1;
            capture_pop = 1'b1;
          end
        end

      // A full-page burst runs on and wraps to column 0, so it is stopped in the cycle
      // after its last word. The word on the bus with the terminate is not written.
      WRITING:
        if (burst_left != '0 && capture_word_valid) begin
          write_data  = 1'b1;
          capture_pop = 1'b1;
        end else
          command = COMMAND_TERMINATE;

      READING:
        if (wait_count != '0)
          read_column = 1'b1;
        else
          command = COMMAND_TERMINATE;

      CLOSING:
        if (wait_count == '0)
          command = COMMAND_PRECHARGE;

      default: ;
    endcase
  end

  // The ready flag starts low, as after configuration, because a reset that is already high
  // at time zero acts only at the first clock edge in simulation
  initial initialized = 1'b0;

  // Run the schedule
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      control              <= POWER_UP;
      init_step            <= STEP_WAIT;
      power_up_count       <= '0;
      initialized          <= 1'b0;
      wait_count           <= '0;
      burst_left           <= '0;
      read_words           <= '0;
      opened_for           <= '0;
      for_capture          <= 1'b0;
      current_bank         <= '0;
      ready                <= '0;
      refresh_timer        <= '0;
      refresh_pending      <= 1'b0;
      readback_next        <= '0;
      readback_left        <= '0;
      capture_page_written <= 1'b0;
      capture_burst_broken <= 1'b0;
    end else begin
      capture_page_written <= 1'b0;
      capture_burst_broken <= 1'b0;

      // count every bank's recovery down
      for (int b = 0; b < 4; b++)
        if (ready[b] != '0)
          ready[b] <= ready[b] - 1'b1;

      // raise a refresh every interval once running
      if (initialized) begin
        if (refresh_timer == REFRESH_BITS'(REFRESH_INTERVAL - 1)) begin
          refresh_timer   <= '0;
          refresh_pending <= 1'b1;
        end else
          refresh_timer <= refresh_timer + 1'b1;
      end

      // accept a block read
      if (readback_start) begin
        readback_next <= readback_address;
        readback_left <= readback_count;
      end

      case (control)
        // Keep CKE high with no command for the power-up wait, then precharge all,
        // refresh twice and load the mode register.
        POWER_UP:
          if (power_up_count != '0)
            power_up_count <= power_up_count - 1'b1;
          else
            case (init_step)
              STEP_WAIT: begin
                power_up_count <= POWER_UP_BITS'(POWER_UP_CYCLES - 1);
                init_step      <= STEP_PRECHARGE;
              end
              STEP_PRECHARGE: begin
                power_up_count <= POWER_UP_BITS'(T_RP - 1);
                init_step      <= STEP_REFRESH_1;
              end
              STEP_REFRESH_1: begin
                power_up_count <= POWER_UP_BITS'(T_RFC - 1);
                init_step      <= STEP_REFRESH_2;
              end
              STEP_REFRESH_2: begin
                power_up_count <= POWER_UP_BITS'(T_RFC - 1);
                init_step      <= STEP_MODE;
              end
              STEP_MODE: begin
                power_up_count <= POWER_UP_BITS'(T_MRD - 1);
                init_step      <= STEP_SETTLE;
              end
              default: begin
                control     <= WAITING;
                initialized <= 1'b1;
              end
            endcase

        WAITING, REFRESHING:
          if (control == REFRESHING && wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else if (start_refresh) begin
            control         <= REFRESHING;
            wait_count      <= 9'(T_RFC - 1);
            refresh_pending <= 1'b0;
          end else if (start_readback || start_capture) begin
            control      <= OPENED;
            wait_count   <= 9'(T_RCD - 1);
            opened_for   <= 3'd1;
            for_capture  <= !start_readback;
            current_bank <= next_ba;
            read_words   <= readback_words;
          end else
            control <= WAITING;

        // The read burst was sized when its row opened, so that its three sums do not follow
        // one another in this cycle. Only a cancel changes the block read meanwhile, and then
        // no read is issued.
        OPENED:
          if (wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else if (!for_capture && readback_waiting) begin
            control       <= READING;
            wait_count    <= read_words - 1'b1;
            readback_next <= readback_next + 24'(read_words);
            readback_left <= readback_left - read_words;
          end else if (for_capture && capture_word_valid) begin
            control    <= WRITING;
            burst_left <= 9'(PAGE - 1);
          end else begin
            control              <= CLOSING;
            wait_count           <= 9'(closing_wait);
            capture_burst_broken <= for_capture;
          end

        WRITING:
          if (burst_left != '0 && capture_word_valid)
            burst_left <= burst_left - 1'b1;
          else begin
            control              <= CLOSING;
            wait_count           <= 9'(closing_wait);
            capture_page_written <= burst_left == '0;
            capture_burst_broken <= burst_left != '0;
          end

        READING:
          if (wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else begin
            control    <= CLOSING;
            wait_count <= 9'(closing_wait);
          end

        CLOSING:
          if (wait_count != '0)
            wait_count <= wait_count - 1'b1;
          else begin
            control              <= WAITING;
            ready[current_bank]  <= precharge_ready - 1'b1;
          end

        default:
          control <= WAITING;
      endcase

      if (control != POWER_UP && control != WAITING && control != REFRESHING && opened_for < 3'(T_RAS))
        opened_for <= opened_for + 1'b1;

      // a closed readback FIFO drops the rest of the block read
      if (readback_cancel)
        readback_left <= '0;
    end

  // Register the command ahead of the I/O cells. These registers reset on the clock edge,
  // one edge after the state above, so the command they take never comes from a state that
  // changed between edges.
  initial begin
    command_cke       = 1'b0;
    command_cs_n      = 1'b1;
    command_ras_n     = 1'b1;
    command_cas_n     = 1'b1;
    command_we_n      = 1'b1;
    command_ba        = '0;
    command_a         = '0;
    command_dqm       = 1'b1;
    command_dq_enable = 1'b0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      command_cke       <= 1'b0;
      command_cs_n      <= 1'b1;
      command_ras_n     <= 1'b1;
      command_cas_n     <= 1'b1;
      command_we_n      <= 1'b1;
      command_ba        <= '0;
      command_a         <= '0;
      command_dqm       <= 1'b1;
      command_dq_enable <= 1'b0;
    end else begin
      command_cke                                              <= 1'b1;
      {command_cs_n, command_ras_n, command_cas_n, command_we_n} <= command;
      command_ba                                               <= next_ba;
      command_a                                                <= next_a;
      command_dqm                                              <= !initialized;
      command_dq_enable                                        <= write_data;
    end

  // Write data needs no reset, and leaving it out keeps the enable off its path
  initial command_dq = '0;

  always_ff @(posedge clk)
    if (write_data)
      command_dq <= capture_word;

  // Follow each column of a read burst back to the input register
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      read_return        <= '0;
      readback_in_flight <= '0;
      readback_write     <= 1'b0;
    end else begin
      read_return    <= {read_return[READ_RETURN-2:0], read_column};
      readback_write <= read_return[READ_RETURN-1];
      if (control == OPENED && wait_count == '0 && !for_capture && readback_waiting)
        readback_in_flight <= readback_in_flight + 10'(read_words) - 10'(readback_write);
      else
        readback_in_flight <= readback_in_flight - 10'(readback_write);
    end

  initial readback_word = '0;

  always_ff @(posedge clk)
    readback_word <= pin_dq;

endmodule
