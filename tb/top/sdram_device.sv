// SDR SDRAM model, 16M x 32

`timescale 1ps/1ps

module sdram_device #(
  // command timing in clock cycles
  parameter longint T_RCD = 2,
  parameter longint T_RP = 2,
  parameter longint T_RAS = 5,
  parameter longint T_RC = 7,
  parameter longint T_RFC = 7,
  parameter longint T_WR = 2,
  parameter longint T_RRD = 2,
  parameter longint T_MRD = 2,
  parameter longint CAS_LATENCY = 3,

  // refresh and power-up
  parameter longint REFRESH_PS = 64'd7_812_500,
  parameter longint POSTPONED_REFRESHES = 1,
  parameter longint POWER_UP_PS = 64'd200_000_000,
  parameter int     INIT_REFRESHES = 2,

  // pin timing
  parameter int     SETUP_PS = 1500,
  parameter int     HOLD_PS = 1000,
  parameter int     ACCESS_PS = 6000,
  parameter int     OUTPUT_HOLD_PS = 2500,
  parameter int     HIGH_Z_PS = 5400,
  parameter int     BOARD_DELAY_PS = 4900,   // read data at the FPGA: clock out 4.0 ns and two traces
  parameter int     MAX_MESSAGES = 100
) (
  input  logic        clk,             // sdram_clk pin
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        reset,           // controller reset, contents lost, or 1'b0
  input  int          file,            // record of writes and refreshes, or 0
  output int          violations,
  output longint      words_written,
  output longint      refreshes,
  output logic        initialized
);
  localparam int BANKS = 4;
  localparam longint NEVER = -64'd1_000_000;

  // command codes {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] MODE = 4'b0000;

  // full page, sequential, CAS latency 3, programmed write bursts
  localparam logic [12:0] MODE_VALUE = 13'h037;

  logic [31:0] memory [longint];

  // bank and bus state
  logic        bank_open [BANKS];
  logic [12:0] bank_row [BANKS];
  longint      activated_at [BANKS];
  longint      precharged_at [BANKS];
  longint      written_at [BANKS];
  longint      any_activate_at = NEVER;
  longint      refreshed_at = NEVER;
  longint      mode_at = NEVER;
  longint      cycle = 0;
  realtime     edge_at = -1.0e9;

  logic        burst = 1'b0;
  logic        burst_write = 1'b0;
  logic [1:0]  burst_bank = '0;
  logic [8:0]  burst_column = '0;

  // read words in flight, indexed by the edge at which they are due
  logic        read_due [longint];
  logic [31:0] read_word [longint];
  logic [3:0]  read_mask [longint];

  // initialization
  realtime     wait_from = 0;
  logic        in_reset = 1'b0;
  int          reset_edges = 0;
  logic        precharged_all = 1'b0;
  int          init_refreshes = 0;
  logic        mode_loaded = 1'b0;
  realtime     refresh_origin = 0;
  longint      refreshes_since_origin = 0;
  longint      refresh_deadlines = 0;

  // output driver, one enable per byte lane
  logic [3:0]  drive = 4'h0;
  logic [31:0] drive_value = '0;
  int          messages = 0;

  // Read data timing at the FPGA pins. A case can move it to either end of the part's and the
  // board's ranges with plusargs.
  int access_ps = ACCESS_PS;
  int output_hold_ps = OUTPUT_HOLD_PS;
  int board_delay_ps = BOARD_DELAY_PS;

  initial begin
    logic moved;
    moved = 1'b0;
    if ($value$plusargs("sdram_access_ps=%d", access_ps)) moved = 1'b1;
    if ($value$plusargs("sdram_output_hold_ps=%d", output_hold_ps)) moved = 1'b1;
    if ($value$plusargs("sdram_board_delay_ps=%d", board_delay_ps)) moved = 1'b1;
    if (moved)
      $display("sdram_device: read word valid at the FPGA from %0d ps after a clock edge to %0d ps after the next",
               board_delay_ps + access_ps, board_delay_ps + output_hold_ps);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[lane*8 +: 8] = drive[lane] ? drive_value[lane*8 +: 8] : 8'hzz;
  end

  initial begin
    violations = 0;
    words_written = 0;
    refreshes = 0;
    initialized = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = 1'b0;
      bank_row[bank] = '0;
      activated_at[bank] = NEVER;
      precharged_at[bank] = NEVER;
      written_at[bank] = NEVER;
    end
  end

  function automatic void violation(string text);
    violations++;
    if (messages < MAX_MESSAGES)
      $display("sdram_device: error: %0.0f ps, cycle %0d: %s", $realtime, cycle, text);
    else if (messages == MAX_MESSAGES)
      $display("sdram_device: error: further violations are counted only");
    messages++;
  endfunction

  function automatic void require(logic condition, string text);
    if (!condition) violation(text);
  endfunction

  function automatic void record(string text);
    if (file != 0) $fdisplay(file, "%s", text);
  endfunction

  function automatic longint key(logic [1:0] bank, logic [12:0] row, logic [8:0] column);
    return longint'({row, bank, column});
  endfunction

  // Drop the contents at a controller reset, because the specification loses them, and
  // expect the whole power-up sequence again from the release.
  function automatic void follow_reset();
    if (reset === 1'b1 && !in_reset) begin
      logic  burst_kept;
      string kind;
      burst_kept = burst;
      reset_edges = 0;
      kind = "read";
      if (burst_write) kind = "write";
      in_reset = 1'b1;
      initialized = 1'b0;
      memory.delete();
      read_due.delete();
      read_word.delete();
      read_mask.delete();
      burst = 1'b0;
      record($sformatf("reset %0.0f", $realtime));

      // report where the reset found the bus
      if (burst_kept)
        $display("sdram_device: controller reset at %0.0f ps, %0.0f ps after the clock edge, contents dropped, %s",
                 $realtime, $realtime - edge_at, $sformatf("inside a %s burst at bank %0d column %0d", kind,
                 burst_bank, burst_column));
      else
        $display("sdram_device: controller reset at %0.0f ps, contents dropped, outside a burst", $realtime);
    end else if (reset !== 1'b1 && in_reset) begin
      in_reset = 1'b0;
      wait_from = $realtime;
      precharged_all = 1'b0;
      init_refreshes = 0;
      mode_loaded = 1'b0;
      record($sformatf("release %0.0f", $realtime));
    end
  endfunction

  always @(reset) follow_reset();

  // input setup and hold
  realtime input_changed_at = 0;
  realtime data_changed_at = 0;
  logic    data_edge = 1'b0;

  realtime cke_changed_at = 0;

  always @(posedge cke or negedge cke) cke_changed_at = $realtime;

  // Keep the hold check through a controller reset, because the part has no reset and
  // samples its pins at every edge. A reset that clears the pins between edges shows here.
  always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    input_changed_at = $realtime;
    if ($realtime - edge_at < HOLD_PS && $realtime > 0)
      violation($sformatf("command input changed %0.0f ps after the clock edge, hold %0d ps",
                          $realtime - edge_at, HOLD_PS));
  end

  // Compare the bus with the model's own word while it drives, so that a controller that
  // drives DQ at the same time shows up even in a two-state simulator.
  always @(dq) begin
    logic [31:0] lanes;
    lanes = {{8{drive[3]}}, {8{drive[2]}}, {8{drive[1]}}, {8{drive[0]}}};
    if (drive != 4'h0 && !$isunknown(drive_value) && ((dq ^ drive_value) & lanes) != 32'h0)
      violation("the controller drives DQ while the SDRAM does");
    if (drive == 4'h0) begin
      data_changed_at = $realtime;
      if (data_edge && $realtime - edge_at < HOLD_PS)
        violation($sformatf("write data changed %0.0f ps after the clock edge, hold %0d ps",
                            $realtime - edge_at, HOLD_PS));
    end
  end

  // refresh deadline
  always @(posedge clk) begin
    if (initialized && !in_reset) begin
      longint due;
      due = longint'($floor(($realtime - refresh_origin) / REFRESH_PS));
      if (due > refresh_deadlines) begin
        refresh_deadlines = due;
        if (refreshes_since_origin < due - POSTPONED_REFRESHES)
          violation($sformatf("%0d refreshes in %0.3f us, %0d due (64 ms / 8,192 each)",
                              refreshes_since_origin, ($realtime - refresh_origin) / 1.0e6, due));
      end
    end
  end

  // commands
  always @(posedge clk) begin
    logic [3:0] command;
    logic       selected;
    logic [1:0] bank;
    longint     since_wait;

    follow_reset();
    cycle++;
    edge_at = $realtime;
    data_edge = 1'b0;
    command = {cs_n, ras_n, cas_n, we_n};
    selected = !cs_n && command != NOP;
    bank = ba;
    since_wait = longint'($realtime - wait_from);

    // check the setup of this edge, for CKE at every edge since the part samples it at each
    if (!in_reset && selected && $realtime - input_changed_at < SETUP_PS)
      violation($sformatf("command input changed %0.0f ps before the clock edge, setup %0d ps",
                          $realtime - input_changed_at, SETUP_PS));
    if ($realtime - cke_changed_at < SETUP_PS && cke_changed_at > 0)
      violation($sformatf("CKE changed %0.0f ps before the clock edge, setup %0d ps",
                          $realtime - cke_changed_at, SETUP_PS));

    // Ignore the bus while the controller is in reset, apart from its idle state. The
    // controller may run for three clk_sdram edges after the reset rises, so from the fourth
    // pin clock edge on the pins must show deselect with CKE low and DQM high.
    if (in_reset) begin
      burst = 1'b0;
      reset_edges++;
      if (reset_edges >= 4 && (cs_n !== 1'b1 || cke !== 1'b0 || dqm !== 4'hF))
        violation($sformatf("CS_n %b, CKE %b and DQM %b while the controller is in reset, deselect with CKE low and DQM high expected",
                            cs_n, cke, dqm));
    end else if (cke !== 1'b1) begin
      if (selected) violation($sformatf("command %b with CKE low", command));
      if (burst) violation("CKE low during a burst");
    end else if (selected && since_wait < POWER_UP_PS) begin
      violation($sformatf("command %b %0.3f us into the power-up wait of %0.3f us",
                          command, since_wait / 1.0e6, POWER_UP_PS / 1.0e6));
    end else if (selected) begin
      if (cycle - mode_at < T_MRD)
        violation($sformatf("command %b %0d cycles after the mode register, tMRD %0d",
                            command, cycle - mode_at, T_MRD));
      case (command)
        ACTIVE: begin
          require(initialized, "activate before initialization");
          require(!bank_open[bank], $sformatf("activate to open bank %0d", bank));
          require(cycle - precharged_at[bank] >= T_RP,
                  $sformatf("activate of bank %0d %0d cycles after its precharge, tRP %0d",
                            bank, cycle - precharged_at[bank], T_RP));
          require(cycle - activated_at[bank] >= T_RC,
                  $sformatf("activate of bank %0d %0d cycles after its last activate, tRC %0d",
                            bank, cycle - activated_at[bank], T_RC));
          require(cycle - any_activate_at >= T_RRD,
                  $sformatf("activate %0d cycles after another bank's, tRRD %0d",
                            cycle - any_activate_at, T_RRD));
          require(cycle - refreshed_at >= T_RFC,
                  $sformatf("activate %0d cycles after a refresh, tRFC %0d", cycle - refreshed_at, T_RFC));
          bank_open[bank] = 1'b1;
          bank_row[bank] = a;
          activated_at[bank] = cycle;
          any_activate_at = cycle;
        end

        READ, WRITE: begin
          require(bank_open[bank], $sformatf("column command to closed bank %0d", bank));
          require(cycle - activated_at[bank] >= T_RCD,
                  $sformatf("column command to bank %0d %0d cycles after its activate, tRCD %0d",
                            bank, cycle - activated_at[bank], T_RCD));
          require(!a[10], "auto precharge with a full-page burst");
          require(!burst, "column command inside a burst");
          burst = 1'b1;
          burst_write = command == WRITE;
          burst_bank = bank;
          burst_column = a[8:0];
        end

        TERMINATE: begin
          require(burst, "burst terminate without a burst");
          burst = 1'b0;
        end

        PRECHARGE: begin
          for (int index = 0; index < BANKS; index++) begin
            if ((a[10] || index == int'(bank)) && bank_open[index]) begin
              require(cycle - activated_at[index] >= T_RAS,
                      $sformatf("precharge of bank %0d %0d cycles after its activate, tRAS %0d",
                                index, cycle - activated_at[index], T_RAS));
              require(cycle - written_at[index] >= T_WR,
                      $sformatf("precharge of bank %0d %0d cycles after its last write word, tWR %0d",
                                index, cycle - written_at[index], T_WR));
              bank_open[index] = 1'b0;
              precharged_at[index] = cycle;
              if (burst && burst_bank == 2'(index)) burst = 1'b0;
            end
          end
          if (a[10]) precharged_all = 1'b1;
        end

        REFRESH: begin
          for (int index = 0; index < BANKS; index++) begin
            require(!bank_open[index], $sformatf("refresh with bank %0d open", index));
            require(cycle - precharged_at[index] >= T_RP,
                    $sformatf("refresh %0d cycles after the precharge of bank %0d, tRP %0d",
                              cycle - precharged_at[index], index, T_RP));
            require(cycle - activated_at[index] >= T_RC,
                    $sformatf("refresh %0d cycles after the activate of bank %0d, tRC %0d",
                              cycle - activated_at[index], index, T_RC));
          end
          require(cycle - refreshed_at >= T_RFC,
                  $sformatf("refresh %0d cycles after the last, tRFC %0d", cycle - refreshed_at, T_RFC));
          require(precharged_all || initialized, "refresh before the first precharge all");
          refreshed_at = cycle;
          refreshes++;
          if (initialized) refreshes_since_origin++;
          else init_refreshes++;
          record($sformatf("refresh %0.0f %0d", $realtime, cycle));
        end

        MODE: begin
          for (int index = 0; index < BANKS; index++)
            require(!bank_open[index], $sformatf("mode register load with bank %0d open", index));
          require(cycle - refreshed_at >= T_RFC,
                  $sformatf("mode register load %0d cycles after a refresh, tRFC %0d", cycle - refreshed_at, T_RFC));
          require(ba == 2'b00 && a == MODE_VALUE,
                  $sformatf("mode register %h on bank address %0d, expected %h (full page, sequential, CAS latency %0d)",
                            a, ba, MODE_VALUE, CAS_LATENCY));
          mode_at = cycle;
          mode_loaded = 1'b1;
          record($sformatf("mode %0.0f %0d %h", $realtime, cycle, a));
        end

        default: violation($sformatf("unknown command %b", command));
      endcase
    end

    // finish initialization
    if (!in_reset && !initialized && precharged_all && mode_loaded && init_refreshes >= INIT_REFRESHES) begin
      initialized = 1'b1;
      refresh_origin = $realtime;
      refreshes_since_origin = 0;
      refresh_deadlines = 0;
      $display("sdram_device: initialized at %0.0f ps after %0d refreshes", $realtime, init_refreshes);
    end

    // move the burst by one word
    if (burst && !in_reset && cke === 1'b1) begin
      longint address;
      address = key(burst_bank, bank_row[burst_bank], burst_column);
      if (burst_write) begin
        logic [31:0] word;
        data_edge = 1'b1;
        require(drive == 4'h0, "write data against read data on the bus");
        if ($realtime - data_changed_at < SETUP_PS)
          violation($sformatf("write data changed %0.0f ps before the clock edge, setup %0d ps",
                              $realtime - data_changed_at, SETUP_PS));
        word = memory.exists(address) ? memory[address] : 32'h0;
        for (int lane = 0; lane < 4; lane++)
          if (!dqm[lane]) word[lane*8 +: 8] = dq[lane*8 +: 8];
        memory[address] = word;
        written_at[burst_bank] = cycle;
        words_written++;
        record($sformatf("write %0.0f %0d %0d %0d %0d %h %h", $realtime, cycle, burst_bank,
                         bank_row[burst_bank], burst_column, word, dqm));
      end else begin
        read_due[cycle + CAS_LATENCY] = 1'b1;
        read_word[cycle + CAS_LATENCY] = memory.exists(address) ? memory[address] : 32'h0;
      end
      burst_column = burst_column + 9'd1;
    end

    // read mask with a latency of two
    read_mask[cycle + 2] = dqm;

    // drive the word due at the next edge
    begin
      logic [3:0]  next_lanes;
      logic [31:0] next_word;
      next_lanes = 4'h0;
      if (read_due.exists(cycle + 1))
        next_lanes = read_mask.exists(cycle + 1) ? ~read_mask[cycle + 1] : 4'hF;
      next_word = read_word.exists(cycle + 1) ? read_word[cycle + 1] : 32'h0;
      if (read_due.exists(cycle)) begin
        read_due.delete(cycle);
        read_word.delete(cycle);
      end
      if (read_mask.exists(cycle)) read_mask.delete(cycle);
      // Delay the read data by the board's round trip, because the testbench connects the
      // pins without delay and the controller samples them where the real board puts them.
      // Hold the bus until tHZ after the last word, the latest the part may let go, so that
      // a write too close behind a read is caught.
      // Copy the word into the thread, which outlives the next edge.
      if (next_lanes != 4'h0) begin
        fork
          automatic logic [3:0]  lanes = next_lanes;
          automatic logic [31:0] word = next_word;
          begin
            #(board_delay_ps + output_hold_ps);
            drive = lanes;
            drive_value = 'x;
            #(access_ps - output_hold_ps);
            drive_value = word;
          end
        join_none
      end else if (drive != 4'h0) begin
        fork
          begin
            #(board_delay_ps + HIGH_Z_PS);
            drive = 4'h0;
          end
        join_none
      end
    end
  end
endmodule
