// SDRAM model self-test

`timescale 1ps/1ps

module tb_sdram_device;
  localparam int CLOCK_PS = 10000;
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] MODE = 4'b0000;
  localparam logic [12:0] ALL = 13'h0400;
  localparam int REFRESH_CYCLES = 780;

  logic clk = 1'b0;
  always #(CLOCK_PS / 2) clk = ~clk;

  logic        cke = 1'b0;
  logic [3:0]  command = NOP;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  logic        reset = 1'b0;
  int          file = 0;
  wire  [31:0] dq;
  int          violations;
  longint      words_written;
  longint      refreshes;
  logic        initialized;

  assign dq = dq_enable ? dq_out : 'z;

  sdram_device #(.BOARD_DELAY_PS(0)) u_device (
    .clk           (clk),
    .cke           (cke),
    .cs_n          (command[3]),
    .ras_n         (command[2]),
    .cas_n         (command[1]),
    .we_n          (command[0]),
    .ba            (ba),
    .a             (a),
    .dqm           (dqm),
    .dq            (dq),
    .reset         (reset),
    .file          (file),
    .violations    (violations),
    .words_written (words_written),
    .refreshes     (refreshes),
    .initialized   (initialized)
  );

  // planted faults in the legal sequences
  logic plant_starve = 1'b0;
  logic plant_cas2 = 1'b0;
  logic plant_trcd = 1'b0;

  int passed = 0;
  int failed = 0;

  function automatic void check(logic condition, string text);
    if (condition) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endfunction

  // sample the bus at every edge
  longint      tick = 0;
  logic [31:0] sampled [longint];
  logic [3:0]  driven [longint];

  always @(posedge clk) begin
    tick <= tick + 1;
    sampled[tick] = dq;
    driven[tick] = u_device.drive;
  end

  // one command per cycle, set at the falling edge
  longint issued_at;

  task automatic step(logic [3:0] code, logic [1:0] bank = 2'd0, logic [12:0] address = 13'd0);
    @(negedge clk);
    command = code;
    ba = bank;
    a = address;
    @(posedge clk);
    issued_at = tick;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(NOP);
  endtask

  function automatic logic [31:0] pattern(int bank, int row, int column);
    return {4'hA, 2'(bank), 13'(row), 4'h0, 9'(column)} ^ 32'h1357_9BDF;
  endfunction

  // Write words from a column. Words past the end of the page wrap to column 0 and are
  // sent inverted, so the wrap shows in the data. A recovery of one cycle precharges in
  // place of the burst terminate.
  task automatic write_burst(int bank, int row, int column, int words, int recovery = 2);
    step(ACTIVE, 2'(bank), 13'(row));
    idle(plant_trcd ? 0 : 1);
    for (int index = 0; index < words; index++) begin
      @(negedge clk);
      command = index == 0 ? WRITE : NOP;
      ba = 2'(bank);
      a = index == 0 ? 13'(column) : 13'd0;
      dq_enable = 1'b1;
      dq_out = pattern(bank, row, (column + index) % 512) ^ (index >= 512 ? 32'hFFFF_FFFF : 32'h0);
      @(posedge clk);
    end
    @(negedge clk);
    dq_enable = 1'b0;
    if (recovery > 1) begin
      command = TERMINATE;
      @(posedge clk);
      idle(recovery - 2);
    end
    step(PRECHARGE, 2'(bank));
    idle(1);
  endtask

  // read words from a column and compare them at the CAS latency
  longint read_first;

  task automatic read_burst(int bank, int row, int column, int words, output int wrong,
                            input logic [31:0] expected [$]);
    longint first;
    step(ACTIVE, 2'(bank), 13'(row));
    idle(1);
    step(READ, 2'(bank), 13'(column));
    first = issued_at;
    read_first = first;
    idle(words - 1);
    step(TERMINATE);
    if (words < 4) idle(4 - words);
    step(PRECHARGE, 2'(bank));
    idle(4);
    wrong = 0;
    for (int index = 0; index < words; index++)
      if (sampled[first + (plant_cas2 ? 2 : 3) + index] !== expected[index]) wrong++;
  endtask

  task automatic refresh();
    step(REFRESH);
    idle(6);
  endtask

  task automatic expect_violations(int baseline, int count, string text);
    #1;
    check(violations - baseline == count, $sformatf("%s: %0d violations flagged, expected %0d",
                                                   text, violations - baseline, count));
  endtask

  initial begin
    int baseline;
    int wrong;
    logic [31:0] expected [$];

    void'($value$plusargs("plant_starve=%d", plant_starve));
    void'($value$plusargs("plant_cas2=%d", plant_cas2));
    void'($value$plusargs("plant_trcd=%d", plant_trcd));
    if (plant_starve || plant_cas2 || plant_trcd)
      $display("planted fault: starve %0d, cas2 %0d, trcd %0d", plant_starve, plant_cas2, plant_trcd);
    file = $fopen("sdram_record.txt", "w");

    // power-up wait
    $display("power-up wait");
    #(CLOCK_PS * 20);
    cke = 1'b1;
    baseline = violations;
    step(PRECHARGE, 2'd0, ALL);
    idle(1);
    expect_violations(baseline, 1, "precharge inside the power-up wait");
    #(64'd200_000_000);

    // activate baseline the mode register
    baseline = violations;
    step(ACTIVE, 2'd0, 13'd1);
    idle(7);
    expect_violations(baseline, 1, "activate before initialization");

    // legal initialization
    $display("initialization");
    baseline = violations;
    step(PRECHARGE, 2'd0, ALL);
    idle(1);
    refresh();
    refresh();
    step(MODE, 2'd0, 13'h037);
    idle(1);
    expect_violations(baseline, 0, "legal initialization");
    check(initialized === 1'b1, "initialized after precharge, two refreshes and the mode register");

    // full page written and read back
    $display("page write and read");
    baseline = violations;
    write_burst(1, 5, 0, 512);
    expected = {};
    for (int column = 0; column < 512; column++) expected.push_back(pattern(1, 5, column));
    read_burst(1, 5, 0, 512, wrong, expected);
    refresh();
    expect_violations(baseline, 0, "legal page write and read");
    check(wrong == 0, $sformatf("page read back at CAS latency 3, %0d of 512 words wrong", wrong));
    check(words_written == 512, $sformatf("%0d words written", words_written));

    // short reads stopped after one and two words
    baseline = violations;
    expected = {pattern(1, 5, 7)};
    read_burst(1, 5, 7, 1, wrong, expected);
    check(wrong == 0 && driven[read_first + 3] == 4'hF && driven[read_first + 4] == 4'h0,
          "one-word read drives exactly one word");
    expected = {pattern(1, 5, 510), pattern(1, 5, 511)};
    read_burst(1, 5, 510, 2, wrong, expected);
    check(wrong == 0, "two-word read at the end of the page");
    expect_violations(baseline, 0, "legal short reads");

    // full-page burst wraps to column 0
    baseline = violations;
    write_burst(2, 9, 0, 513);
    expected = {~pattern(2, 9, 0), pattern(2, 9, 1)};
    read_burst(2, 9, 0, 2, wrong, expected);
    check(wrong == 0, "a burst run past its page wraps to column 0");
    refresh();
    expect_violations(baseline, 0, "burst of 513 words");

    // write mask keeps masked bytes
    step(ACTIVE, 2'd1, 13'd5);
    idle(1);
    @(negedge clk);
    command = WRITE;
    a = 13'd3;
    ba = 2'd1;
    dqm = 4'b0101;
    dq_enable = 1'b1;
    dq_out = 32'hFFFF_FFFF;
    @(posedge clk);
    @(negedge clk);
    command = TERMINATE;
    dqm = 4'b0000;
    dq_enable = 1'b0;
    @(posedge clk);
    idle(2);
    step(PRECHARGE, 2'd1);
    idle(1);
    expected = {(pattern(1, 5, 3) & 32'h00FF_00FF) | 32'hFF00_FF00};
    read_burst(1, 5, 3, 1, wrong, expected);
    check(wrong == 0, "write mask keeps bytes 0 and 2");

    // read mask releases the lanes two cycles later
    step(ACTIVE, 2'd1, 13'd5);
    idle(1);
    step(READ, 2'd1, 13'd0);
    begin
      longint first;
      first = issued_at;
      @(negedge clk);
      command = NOP;
      dqm = 4'b0011;
      @(posedge clk);
      @(negedge clk);
      dqm = 4'b0000;
      command = TERMINATE;
      @(posedge clk);
      idle(4);
      step(PRECHARGE, 2'd1);
      idle(3);
      check(driven[first + 3] == 4'b1100 && driven[first + 2] == 4'b0000,
            $sformatf("read mask releases lanes 0 and 1 of the word due two cycles later (%b)",
                      driven[first + 3]));
    end

    // refresh every 780 cycles with page writes between
    $display("regular refresh");
    baseline = violations;
    for (int interval = 0; interval < 24; interval++) begin
      if (!(plant_starve && interval >= 8 && interval < 14)) refresh();
      else idle(7);
      if (interval % 4 == 0) begin
        write_burst(0, interval, 0, 512);
        idle(REFRESH_CYCLES - 7 - 520);
      end else begin
        idle(REFRESH_CYCLES - 7);
      end
    end
    expect_violations(baseline, 0, "refresh every 780 cycles for 24 intervals");

    // starved refresh
    baseline = violations;
    idle(4 * REFRESH_CYCLES);
    check(violations - baseline >= 1,
          $sformatf("four intervals without refresh flagged (%0d violations)", violations - baseline));
    repeat (5) refresh();

    // illegal command timing
    $display("illegal sequences");
    baseline = violations;
    step(ACTIVE, 2'd0, 13'd3);
    step(READ, 2'd0, 13'd0);
    step(TERMINATE);
    idle(4);
    step(PRECHARGE, 2'd0);
    idle(4);
    expect_violations(baseline, 1, "read one cycle after activate (tRCD)");

    baseline = violations;
    step(ACTIVE, 2'd0, 13'd3);
    idle(2);
    step(PRECHARGE, 2'd0);
    idle(6);
    expect_violations(baseline, 1, "precharge three cycles after activate (tRAS)");

    baseline = violations;
    step(ACTIVE, 2'd0, 13'd3);
    idle(4);
    step(PRECHARGE, 2'd0);
    step(ACTIVE, 2'd0, 13'd3);
    idle(4);
    step(PRECHARGE, 2'd0);
    idle(6);
    expect_violations(baseline, 2, "activate one cycle after precharge (tRP and tRC)");

    baseline = violations;
    step(ACTIVE, 2'd0, 13'd3);
    step(ACTIVE, 2'd1, 13'd3);
    idle(4);
    step(PRECHARGE, 2'd0, ALL);
    idle(6);
    expect_violations(baseline, 1, "activates of two banks in consecutive cycles (tRRD)");

    baseline = violations;
    step(REFRESH);
    idle(2);
    step(REFRESH);
    idle(2);
    step(ACTIVE, 2'd0, 13'd3);
    idle(4);
    step(PRECHARGE, 2'd0);
    idle(6);
    expect_violations(baseline, 2, "refresh and activate three cycles after a refresh (tRFC)");

    baseline = violations;
    write_burst(3, 1, 0, 8, 1);
    expect_violations(baseline, 1, "precharge one cycle after the last write word (tWR)");

    baseline = violations;
    step(ACTIVE, 2'd0, 13'd3);
    idle(1);
    step(READ, 2'd0, 13'd0);
    step(TERMINATE);
    idle(1);
    @(negedge clk);
    command = WRITE;
    dq_enable = 1'b1;
    @(posedge clk);
    @(negedge clk);
    command = TERMINATE;
    dq_enable = 1'b0;
    @(posedge clk);
    idle(4);
    step(PRECHARGE, 2'd0);
    idle(6);
    expect_violations(baseline, 2, "write while read data is on the bus (CAS latency 3), both ends driving");

    baseline = violations;
    step(MODE, 2'd0, 13'h027);
    idle(1);
    expect_violations(baseline, 1, "mode register with CAS latency 2");
    step(MODE, 2'd0, 13'h037);
    idle(1);

    baseline = violations;
    step(READ, 2'd2, 13'd0);
    step(TERMINATE);
    step(ACTIVE, 2'd2, 13'd3);
    idle(6);
    step(ACTIVE, 2'd2, 13'd3);
    idle(1);
    step(READ, 2'd2, 13'h400);
    step(WRITE, 2'd2, 13'd0);
    step(TERMINATE);
    idle(2);
    step(PRECHARGE, 2'd2);
    idle(6);
    expect_violations(baseline, 4, "read of a closed bank, activate of an open bank, auto precharge, write inside a burst");

    // setup and hold at the pins
    baseline = violations;
    @(negedge clk);
    #(CLOCK_PS / 2 - 500) command = ACTIVE;
    ba = 2'd0;
    a = 13'd3;
    @(posedge clk);
    #200 command = NOP;
    idle(5);
    step(PRECHARGE, 2'd0);
    idle(6);
    expect_violations(baseline, 2, "command 500 ps before the edge and released 200 ps after it");

    // reset drops the contents and needs a new power-up sequence
    $display("controller reset");
    baseline = violations;
    @(posedge clk);
    #(CLOCK_PS - 1000);
    reset = 1'b1;
    command = 4'b1111;
    cke = 1'b0;
    dqm = 4'hF;
    repeat (20) @(posedge clk);
    expect_violations(baseline, 1, "pins cleared 1 ns before an edge as the reset begins");

    // the part keeps sampling its pins through a controller reset
    baseline = violations;
    @(posedge clk);
    #500 a = 13'd5;
    repeat (4) @(posedge clk);
    expect_violations(baseline, 1, "address changed 500 ps after an edge during the reset");
    baseline = violations;
    @(negedge clk);
    command = ACTIVE;
    @(negedge clk);
    command = 4'b1111;
    cke = 1'b1;
    @(negedge clk);
    cke = 1'b0;
    repeat (4) @(posedge clk);
    expect_violations(baseline, 2, "an activate and CKE high during the reset");

    baseline = violations;
    @(negedge clk);
    reset = 1'b0;
    command = NOP;
    cke = 1'b1;
    dqm = 4'h0;
    check(initialized === 1'b0, "uninitialized after a controller reset");
    step(PRECHARGE, 2'd0, ALL);
    idle(1);
    expect_violations(baseline, 1, "precharge inside the power-up wait after a reset");
    #(64'd200_000_000);
    step(PRECHARGE, 2'd0, ALL);
    idle(1);
    refresh();
    refresh();
    step(MODE, 2'd0, 13'h037);
    idle(1);
    expected = {32'h0};
    read_burst(1, 5, 0, 1, wrong, expected);
    check(wrong == 0, "contents dropped by the reset");

    // record
    $fclose(file);
    begin
      int record;
      int writes;
      int refresh_lines;
      string kind;
      string rest;
      record = $fopen("sdram_record.txt", "r");
      writes = 0;
      refresh_lines = 0;
      while ($fscanf(record, "%s", kind) == 1) begin
        if (kind == "write") writes++;
        if (kind == "refresh") refresh_lines++;
        void'($fgets(rest, record));
      end
      $fclose(record);
      check(writes == words_written && refresh_lines == refreshes,
            $sformatf("record holds %0d writes and %0d refreshes (%0d and %0d counted)",
                      writes, refresh_lines, words_written, refreshes));
    end

    $display("%0d violations flagged in all", violations);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
