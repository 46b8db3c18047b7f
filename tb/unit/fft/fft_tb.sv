// FFT unit testbench

module fft_tb;

  parameter bit    INVERSE      = 1'b0;
  parameter string TWIDDLE_FILE = "rtl/dsp/tables/twiddle256.hex";
  parameter string VECTORS      = "build/analysis/fft/forward";

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [35:0] in_data = '0;
  logic        out_valid;
  logic [7:0]  out_index;
  logic [35:0] out_data;

  fft_r22sdf #(.INVERSE(INVERSE), .TWIDDLE_FILE(TWIDDLE_FILE)) dut (.*);

  always #4 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // read the next expected frame
  int          expected_file;
  string       frame_name = "";
  string       frame_mode = "";
  int          frame_count = 0;
  int          position = 0;
  int          mismatches = 0;
  int          expected_index [256];
  int          expected_re [256];
  int          expected_im [256];

  task automatic next_frame();
    int items;
    items = $fscanf(expected_file, "frame %s %s\n", frame_name, frame_mode);
    if (items != 2) begin
      items = $fscanf(expected_file, "end %s %s\n", frame_name, frame_mode);
      frame_name = "";
      return;
    end
    for (int p = 0; p < 256; p++)
      items = $fscanf(expected_file, "%d %d %d\n", expected_index[p], expected_re[p], expected_im[p]);
    position   = 0;
    mismatches = 0;
  endtask

  function automatic int signed_value(input logic [17:0] bits);
    return int'(signed'(bits));
  endfunction

  // close a frame as pass or fail
  task automatic close_frame(input string outcome);
    if (outcome == "pass")
      passed++;
    else
      failed++;
    $display("%s  frame %0d %s (%s, %0d points)", outcome, frame_count, frame_name, frame_mode, position);
    frame_count++;
    next_frame();
  endtask

  // compare every output point
  longint first_input_cycle = -1;
  longint latency = -1;

  always @(posedge clk) begin
    if (reset && frame_mode == "cut")
      close_frame(mismatches == 0 ? "pass" : "FAIL");
    else if (reset && position > 0) begin
      $display("FAIL  frame %0d %s stopped by reset after %0d points", frame_count, frame_name, position);
      close_frame("FAIL");
    end else if (out_valid) begin
      if (frame_name == "") begin
        $display("FAIL  output with no frame expected at cycle %0d", cycle);
        failed++;
      end else begin
        if (latency < 0)
          latency = cycle - first_input_cycle;
        if (out_index != 8'(expected_index[position]) ||
            signed_value(out_data[17:0]) != expected_re[position] ||
            signed_value(out_data[35:18]) != expected_im[position]) begin
          if (mismatches == 0)
            $display("      frame %s point %0d: index %0d (%0d, %0d), expected %0d (%0d, %0d)",
                     frame_name, position, out_index, signed_value(out_data[17:0]),
                     signed_value(out_data[35:18]), expected_index[position],
                     expected_re[position], expected_im[position]);
          mismatches++;
        end
        position++;
        if (position == 256 && frame_mode == "cut") begin
          $display("FAIL  frame %0d %s ran on through its reset", frame_count, frame_name);
          close_frame("FAIL");
        end else if (position == 256)
          close_frame(mismatches == 0 ? "pass" : "FAIL");
      end
    end
  end

  // Planted faults, each of which some check must catch:
  // +plant_data flips one input bit, +plant_reset drops the resets,
  // +plant_stop ends the stimulus early, +plant_cut resets while the first
  // frame leaves, +plant_extra sends one frame more than expected.
  bit plant_data, plant_reset, plant_stop, plant_cut, plant_extra;

  // drive the stimulus, one line per cycle
  initial begin
    int stimulus_file;
    int items;
    int line = 0;
    int reset_bit, valid_bit, first_bit, re, im;

    plant_data  = $test$plusargs("plant_data");
    plant_reset = $test$plusargs("plant_reset");
    plant_stop  = $test$plusargs("plant_stop");
    plant_cut   = $test$plusargs("plant_cut");
    plant_extra = $test$plusargs("plant_extra");

    expected_file = $fopen({VECTORS, "/expected.txt"}, "r");
    stimulus_file = $fopen({VECTORS, "/stimulus.txt"}, "r");
    if (expected_file == 0 || stimulus_file == 0) begin
      $display("FAIL  cannot open vectors in %s", VECTORS);
      $display("0 passed, 1 failed");
      $finish;
    end
    next_frame();
    $display("fft_tb: INVERSE=%0d vectors %s", INVERSE, VECTORS);

    repeat (4) @(negedge clk);
    while (!$feof(stimulus_file)) begin
      items = $fscanf(stimulus_file, "%d %d %d %d %d\n", reset_bit, valid_bit, first_bit, re, im);
      if (items != 5 || (plant_stop && line == 6000))
        break;
      if (plant_data && line == 500)
        re = re ^ 1;
      if (plant_reset)
        reset_bit = 0;
      if (plant_cut && line == 450)
        reset_bit = 1;
      line++;
      @(negedge clk);
      reset    = reset_bit != 0;
      in_valid = valid_bit != 0;
      in_first = first_bit != 0;
      in_data  = {18'(im), 18'(re)};
      if (first_bit != 0 && first_input_cycle < 0)
        first_input_cycle = cycle;
    end
    @(negedge clk);
    reset = 1'b0;
    for (int n = 0; n < (plant_extra ? 256 : 0); n++) begin
      in_valid = 1'b1;
      in_first = n == 0;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (600) @(negedge clk);

    if (frame_name != "") begin
      $display("FAIL  frame %s and later never came out", frame_name);
      failed++;
    end
    $display("latency in_first to first output: %0d cycles", latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
