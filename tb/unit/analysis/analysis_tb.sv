// Analysis bank testbench

module analysis_tb;

  parameter string PROTOTYPE_FILE  = "rtl/dsp/tables/prototype.hex";
  parameter string TWIDDLE256_FILE = "rtl/dsp/tables/twiddle256.hex";
  parameter string TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex";
  parameter string VECTORS         = "build/analysis/bank/vectors";

  localparam int ENGINE_START = 104;
  localparam int WINDOW       = 30;
  localparam int READS        = 6 * WINDOW;
  localparam int BUDGET       = 600;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic [2:0]      slot = 3'd0;
  logic            sample_valid = 1'b0;
  logic [7:0][13:0] samples = '0;
  logic [7:0]      hop_position = '0;
  logic [2:0]      bin_module = '0;
  logic [7:0]      bin_address = '0;
  logic [35:0]     bin_data_a, bin_data_b;

  analysis_bank #(.BANK(1'b0), .PROTOTYPE_FILE(PROTOTYPE_FILE), .TWIDDLE256_FILE(TWIDDLE256_FILE),
                  .TWIDDLE512_FILE(TWIDDLE512_FILE)) bank_a (
    .clk, .reset, .slot, .sample_valid, .samples, .hop_position,
    .bin_module, .bin_address, .bin_data(bin_data_a)
  );

  analysis_bank #(.BANK(1'b1), .PROTOTYPE_FILE(PROTOTYPE_FILE), .TWIDDLE256_FILE(TWIDDLE256_FILE),
                  .TWIDDLE512_FILE(TWIDDLE512_FILE)) bank_b (
    .clk, .reset, .slot, .sample_valid, .samples, .hop_position,
    .bin_module, .bin_address, .bin_data(bin_data_b)
  );

  always #4 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;
  longint period = 0;

  // read the next expected frame
  int expected_file;
  int frame_module = -1;
  int frame_end = 0;
  int frame_count = 0;
  int expected_re [256];
  int expected_im [256];

  task automatic next_frame();
    int items;
    string word;
    items = $fscanf(expected_file, "%s %d %d\n", word, frame_module, frame_end);
    if (items != 3 || word != "frame") begin
      frame_module = -1;
      return;
    end
    for (int k = 0; k < 256; k++)
      items = $fscanf(expected_file, "%d %d\n", expected_re[k], expected_im[k]);
  endtask

  function automatic int signed_value(input logic [17:0] bits);
    return int'(signed'(bits));
  endfunction

  // measure analysis start to last bin written, per bank
  longint starts [2][$];
  longint worst = 0;
  longint best = 1 << 30;
  int     late = 0;

  always @(posedge clk) begin
    if (reset) begin
      starts[0].delete();
      starts[1].delete();
    end else begin
      if (sample_valid && hop_position[4:0] == 5'd31 && !(plant_start && !hop_position[5]))
        starts[!hop_position[5]].push_back(cycle + 1);
      for (int b = 0; b < 2; b++)
        if (b == 0 ? bank_a.split.control[11].valid && bank_a.split.control[11].last
                   : bank_b.split.control[11].valid && bank_b.split.control[11].last) begin
          longint start, spent;
          if (starts[b].size() == 0) begin
            $display("FAIL  bank %0d finished a frame it never started at cycle %0d", b, cycle);
            failed++;
          end else begin
            start = starts[b].pop_front();
            // the last write lands at the end of the next cycle
            spent = cycle + 1 - start;
            if (spent > worst)
              worst = spent;
            if (spent < best)
              best = spent;
            if (spent >= BUDGET) begin
              $display("FAIL  bank %0d last bin written %0d cycles after analysis start", b, spent);
              late++;
            end
          end
        end
    end
  end

  // read the window of each checked frame, starting the reads at a rotating bin
  int     window_cycle = -1;
  int     base = 0;
  int     mismatches = 0;
  int     compared = 0;

  always @(posedge clk) begin
    logic [35:0] word;
    int k;

    // compare the word read two cycles earlier
    if (window_cycle >= 2 && window_cycle < READS + 2) begin
      k = (base + window_cycle - 2) % 256;
      word = frame_module[0] ? bin_data_b : bin_data_a;
      compared++;
      if (signed_value(word[17:0]) != expected_re[k] || signed_value(word[35:18]) != expected_im[k]) begin
        if (mismatches == 0)
          $display("      module %0d frame %0d bin %0d: (%0d, %0d), expected (%0d, %0d)",
                   frame_module, frame_end, k, signed_value(word[17:0]), signed_value(word[35:18]),
                   expected_re[k], expected_im[k]);
        mismatches++;
      end
    end

    if (window_cycle == READS + 2) begin
      if (mismatches == 0)
        passed++;
      else
        failed++;
      $display("%s  module %0d frame ending %0d, %0d bins from %0d", mismatches == 0 ? "pass" : "FAIL",
               frame_module, frame_end, compared, base);
      frame_count++;
      next_frame();
      window_cycle = -1;
    end else if (window_cycle >= 0)
      window_cycle++;

    // open the window at slot 0 of period e + 104
    if (frame_module >= 0 && window_cycle < 0 && slot == 3'd5 && !reset &&
        period + 1 == longint'(frame_end) + ENGINE_START) begin
      window_cycle = 0;
      base = (frame_count * 76) % 256;
      mismatches = 0;
      compared = 0;
    end
  end

  // Planted faults, each of which some check must catch:
  // +plant_sample flips one sample bit, +plant_reset drops the reset,
  // +plant_buffer reads the other bin buffer, +plant_stop ends the run early,
  // +plant_start loses the analysis starts of bank B.
  bit plant_sample, plant_reset, plant_buffer, plant_stop, plant_start;

  initial begin
    plant_sample = $test$plusargs("plant_sample");
    plant_reset  = $test$plusargs("plant_reset");
    plant_buffer = $test$plusargs("plant_buffer");
    plant_stop   = $test$plusargs("plant_stop");
    plant_start  = $test$plusargs("plant_start");
  end

  // drive the bin address during the window
  always @(negedge clk)
    if (window_cycle >= 0 && window_cycle < READS) begin
      bin_module  = 3'(frame_module) ^ (plant_buffer ? 3'b010 : 3'b000);
      bin_address = 8'((base + window_cycle) % 256);
    end

  // drive one sample period per line
  initial begin
    int periods_file;
    int items;
    int reset_flag;
    int values [8];
    logic [7:0] hop;

    expected_file = $fopen({VECTORS, "/expected.txt"}, "r");
    periods_file  = $fopen({VECTORS, "/periods.txt"}, "r");
    if (expected_file == 0 || periods_file == 0) begin
      $display("FAIL  cannot open vectors in %s", VECTORS);
      $display("0 passed, 1 failed");
      $finish;
    end
    next_frame();
    $display("analysis_tb: vectors %s", VECTORS);

    repeat (5) @(negedge clk);
    hop = '0;
    while (!$feof(periods_file)) begin
      items = $fscanf(periods_file, "%d %d %d %d %d %d %d %d %d\n", reset_flag,
                      values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
      if (items != 9 || (plant_stop && period == 7000))
        break;
      if (plant_sample && period == 2500)
        values[2] = values[2] ^ 1;
      if (plant_reset)
        reset_flag = 0;
      if (period % 1000 == 0)
        $display("analysis_tb: period %0d, %0d passed, %0d failed", period, passed, failed);
      for (int s = 0; s < 6; s++) begin
        slot  = 3'(s);
        reset = reset_flag != 0;
        if (reset)
          hop = '0;
        sample_valid = 1'b0;
        if (s == 5 && !reset && period >= 3) begin
          sample_valid = 1'b1;
          hop_position = hop;
          for (int m = 0; m < 8; m++)
            samples[m] = 14'(values[m]);
          hop++;
        end
        @(negedge clk);
      end
      period++;
    end
    sample_valid = 1'b0;
    repeat (200) @(negedge clk);

    if (frame_module >= 0) begin
      $display("FAIL  module %0d frame ending %0d and later were never read", frame_module, frame_end);
      failed++;
    end
    // the latency must also be the same in every frame
    if (late == 0 && best == worst)
      passed++;
    else
      failed++;
    $display("%s  latency: last bin written %0d to %0d cycles after analysis start (budget %0d)",
             late == 0 && best == worst ? "pass" : "FAIL", best, worst, BUDGET - 1);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
