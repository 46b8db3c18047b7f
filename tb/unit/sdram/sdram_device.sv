`timescale 1ns / 1ps

// SDR SDRAM device model, 16M x 32

module sdram_device #(
  parameter real T_AC = 6.0,
  parameter real T_OH = 2.5,
  parameter real T_LZ = 1.0,
  parameter real T_HZ = 5.4
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        host_drives,
  output logic [31:0] dq_out,
  output logic        device_drives
);

  // Timing of the assumed part in 100 MHz cycles, and its refresh and power-up rules
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 5;
  localparam int T_RC  = 7;
  localparam int T_RFC = 7;
  localparam int T_WR  = 2;
  localparam int T_RRD = 2;
  localparam int T_MRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam int PAGE = 512;
  localparam real T_REFI = 7812.5;
  localparam real POWER_UP_WAIT = 200_000.0;
  localparam logic [12:0] MODE_EXPECTED = 13'h0037;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;
  localparam longint NEVER = -1000;
  localparam int REFRESH_PULL_IN = -8;

  logic [31:0] memory [0:(1 << 24) - 1];

  int errors = 0;
  int refreshes = 0;
  int activates = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  int full_page_bursts = 0;
  int init_sequences = 0;
  int contention_cycles = 0;
  int words_written = 0;
  int words_read = 0;
  real largest_refresh_gap = 0.0;
  bit quiet = 1'b0;

  longint cycle = 0;

  // bank state
  bit          open_bank [4];
  logic [12:0] open_row [4];
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_write [4];
  longint      last_any_activate = NEVER;
  longint      last_refresh = NEVER;
  longint      last_mode = NEVER;

  // initialization
  bit  powered = 1'b0;
  real power_start = 0.0;
  int  init_step = 0;
  bit  initialized = 1'b0;
  real last_refresh_time = 0.0;
  real refresh_deadline = 0.0;
  int  refresh_owed = 0;

  // burst
  typedef enum {NO_BURST, WRITE_BURST, READ_BURST} burst_t;
  burst_t      burst = NO_BURST;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;
  int          burst_words;
  bit          in_write_burst = 1'b0;
  bit          in_read_burst = 1'b0;

  // read words by the edge at which the host samples them
  bit          read_due [longint];
  logic [31:0] read_word [longint];

  task automatic error(input string message);
    errors++;
    if (!quiet || errors <= 20)
      $display("FAIL sdram_device: %s at %0t (cycle %0d)", message, $realtime, cycle);
  endtask

  function automatic logic [23:0] address_of(input logic [1:0] bank, input logic [12:0] row,
                                             input logic [8:0] column);
    return {row, bank, column};
  endfunction

  function automatic string command_name(input logic [3:0] command);
    case (command)
      4'b0011: return "activate";
      4'b0101: return "read";
      4'b0100: return "write";
      4'b0110: return "burst terminate";
      4'b0010: return "precharge";
      4'b0001: return "refresh";
      4'b0000: return "mode register";
      default: return "nop";
    endcase
  endfunction

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 1'b0;
      last_activate[b] = NEVER;
      last_precharge[b] = NEVER;
      last_write[b] = NEVER;
    end
    dq_out = POISON;
    device_drives = 1'b0;
  end

  // end the burst in flight
  task automatic end_burst();
    if (burst == WRITE_BURST && burst_words == PAGE)
      full_page_bursts++;
    burst = NO_BURST;
  endtask

  // check the bank rules of a command and apply it
  task automatic command_at_edge(input logic [3:0] command);
    int b;
    b = int'(ba);

    if (command != 4'b0111 && real'($realtime) < power_start + POWER_UP_WAIT)
      error($sformatf("%s inside the power-up wait", command_name(command)));

    case (command)
      4'b0011: begin
        if (!initialized) error("activate before initialization");
        if (open_bank[b]) error("activate to an open bank");
        if (cycle - last_precharge[b] < T_RP) error("activate before tRP");
        if (cycle - last_activate[b] < T_RC) error("activate before tRC");
        if (cycle - last_any_activate < T_RRD) error("activate before tRRD");
        if (cycle - last_refresh < T_RFC) error("activate before tRFC");
        if (cycle - last_mode < T_MRD) error("activate before tMRD");
        open_bank[b] = 1'b1;
        open_row[b] = a;
        last_activate[b] = cycle;
        last_any_activate = cycle;
        activates++;
      end

      4'b0101, 4'b0100: begin
        if (!open_bank[b]) error("column command to a closed bank");
        if (cycle - last_activate[b] < T_RCD) error("column command before tRCD");
        if (burst != NO_BURST) error("column command during a burst");
        if (a[10]) error("column command with auto precharge");
        end_burst();
        burst = command == 4'b0100 ? WRITE_BURST : READ_BURST;
        burst_bank = ba;
        burst_row = open_row[b];
        burst_column = a[8:0];
        burst_words = 0;
        if (command == 4'b0100)
          write_bursts++;
        else
          read_bursts++;
      end

      4'b0110: begin
        if (burst == NO_BURST) error("burst terminate without a burst");
        end_burst();
      end

      4'b0010: begin
        for (int i = 0; i < 4; i++)
          if (a[10] || i == b) begin
            if (!a[10] && !open_bank[i]) error("precharge of a closed bank");
            if (open_bank[i] && cycle - last_activate[i] < T_RAS) error("precharge before tRAS");
            if (open_bank[i] && cycle - last_write[i] < T_WR) error("precharge before write recovery");
            if (burst != NO_BURST && burst_bank == 2'(i)) begin
              if (burst == WRITE_BURST) error("precharge inside a write burst");
              end_burst();
            end
            if (open_bank[i])
              last_precharge[i] = cycle;
            open_bank[i] = 1'b0;
          end
        if (init_step == 1 && a[10])
          init_step = 2;
      end

      4'b0001: begin
        for (int i = 0; i < 4; i++) begin
          if (open_bank[i]) error("refresh with a bank open");
          if (cycle - last_precharge[i] < T_RP) error("refresh before tRP");
          if (cycle - last_activate[i] < T_RC) error("refresh before tRC");
        end
        if (cycle - last_refresh < T_RFC) error("refresh before tRFC");
        if (init_step == 1) error("refresh before the precharge of initialization");
        if (init_step >= 2 && init_step < 4)
          init_step++;
        if (initialized) begin
          if (real'($realtime) - last_refresh_time > largest_refresh_gap)
            largest_refresh_gap = real'($realtime) - last_refresh_time;
          if (refresh_owed > REFRESH_PULL_IN)
            refresh_owed--;
        end
        last_refresh_time = $realtime;
        last_refresh = cycle;
        refreshes++;

      end

      4'b0000: begin
        for (int i = 0; i < 4; i++) begin
          if (open_bank[i]) error("mode register with a bank open");
          if (cycle - last_precharge[i] < T_RP) error("mode register before tRP");
        end
        if (cycle - last_refresh < T_RFC) error("mode register before tRFC");
        if (init_step != 4) error("mode register before two refreshes");
        if (a != MODE_EXPECTED || ba != 2'd0)
          error($sformatf("mode register 0x%04h, expected 0x%04h", a, MODE_EXPECTED));
        last_mode = cycle;
        if (init_step == 4) begin
          init_step = 5;
          initialized = 1'b1;
          init_sequences++;
          refresh_deadline = real'($realtime) + T_REFI;
          refresh_owed = 0;
          last_refresh_time = $realtime;
        end
      end

      default: ;
    endcase
  endtask

  // Step one clock edge
  always @(posedge clk) begin
    logic [3:0] command;
    logic [23:0] address;
    cycle++;
    command = cs_n ? 4'b0111 : {1'b0, ras_n, cas_n, we_n};

    // a clock-enable rise starts a new power-up
    if (!cke) begin
      if (powered) begin
        powered = 1'b0;
        initialized = 1'b0;
        init_step = 0;
        end_burst();
        read_due.delete();
      end
    end else begin
      if (!powered) begin
        powered = 1'b1;
        power_start = $realtime;
        init_step = 1;
      end

      // Every deadline of the distributed refresh must be met by a refresh issued since the
      // previous one, and up to eight refreshes issued early count ahead.
      if (initialized && real'($realtime) >= refresh_deadline) begin
        if (refresh_owed > 0) error("refresh starved past its deadline");
        refresh_owed++;
        refresh_deadline += T_REFI;
      end

      if (command != 4'b0111 && command != 4'b1111)
        command_at_edge(command);

      // move the burst on by one column
      if (burst == WRITE_BURST) begin
        if (burst_words == PAGE) error("write burst wrapped to column 0");
        address = address_of(burst_bank, burst_row, burst_column);
        for (int i = 0; i < 4; i++)
          if (!dqm[i])
            memory[address][i*8 +: 8] = dq_in[i*8 +: 8];
        last_write[burst_bank] = cycle;
        burst_words++;
        words_written++;
        burst_column++;
      end else if (burst == READ_BURST) begin
        if (burst_words == PAGE) error("read burst wrapped to column 0");
        address = address_of(burst_bank, burst_row, burst_column);
        read_due[cycle + CAS_LATENCY] = 1'b1;
        read_word[cycle + CAS_LATENCY] = memory[address];
        burst_words++;
        words_read++;
        burst_column++;
      end
    end

    // Drive the word sampled at the next edge, valid tAC after this one and held tOH
    // after the next. Between words the bus shows a poison value.
    if (read_due.exists(cycle + 1)) begin
      automatic logic [31:0] word = read_word[cycle + 1];
      fork
        begin
          #(T_LZ) device_drives = 1'b1;
        end
        begin
          #(T_OH) dq_out = POISON;
          #(T_AC - T_OH) dq_out = word;
        end
      join_none
    end else if (read_due.exists(cycle)) begin
      fork
        begin
          #(T_OH) dq_out = POISON;
          #(T_HZ - T_OH) device_drives = 1'b0;
        end
      join_none
    end
    read_due.delete(cycle);
    read_word.delete(cycle);
    in_write_burst = burst == WRITE_BURST;
    in_read_burst = burst == READ_BURST;
  end

  // the host must not drive while the device does
  always @(host_drives or device_drives)
    if (host_drives && device_drives) begin
      contention_cycles++;
      error("bus contention, host and device drive DQ");
    end

endmodule
