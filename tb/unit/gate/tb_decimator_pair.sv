// Decimator RTL against its netlist

`timescale 1ns / 1ps

module tb_decimator_pair #(parameter int N = 64, parameter int HOPS = 400);
  import readout_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic clk = 1'b0;
  always #4.1667 clk = !clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // shared inputs
  logic               reset = 1'b1;
  logic               power_up_reset = 1'b1;
  logic               tap_valid = 1'b0;
  logic [2:0]         tap_module = '0;
  logic [6:0]         tap_detector = '0;
  logic [31:0]        tap_i = '0, tap_q = '0;
  logic [MODULES-1:0] tap_window_start = '0;
  logic [47:0]        frame_count = '0;
  logic               frame_start = 1'b0;
  logic [3:0]         decimation_shift = 4'd7;
  logic [3:0]         frame_fault_flags = '0;
  logic               warm_up;
  logic [24:0]        irig_seconds = 25'd1000, irig_sample_count = '0;
  logic               irig_time_valid = 1'b1;
  logic [11:0]        write_free = 12'd2048;
  logic               write_open = 1'b1;

  // outputs of each side
  logic        rtl_enable, rtl_commit, rtl_abort, gate_enable, gate_commit, gate_abort;
  logic [32:0] rtl_data, gate_data;

  timestream_decimator #(.DETECTORS_PER_MODULE(N)) rtl (
    .clk (clk), .reset (reset), .power_up_reset (power_up_reset),
    .tap_valid (tap_valid), .tap_module (tap_module), .tap_detector (tap_detector),
    .tap_i (tap_i), .tap_q (tap_q), .tap_window_start (tap_window_start),
    .frame_count (frame_count), .frame_start (frame_start), .decimation_shift (decimation_shift),
    .frame_fault_flags (frame_fault_flags), .warm_up (warm_up), .irig_seconds (irig_seconds),
    .irig_sample_count (irig_sample_count), .irig_time_valid (irig_time_valid),
    .write_enable (rtl_enable), .write_data (rtl_data), .write_commit (rtl_commit),
    .write_abort (rtl_abort), .write_free (write_free), .write_open (write_open)
  );

  timestream_decimator_gate #(.DETECTORS_PER_MODULE(N)) gate (
    .clk (clk), .reset (reset), .power_up_reset (power_up_reset),
    .tap_valid (tap_valid), .tap_module (tap_module), .tap_detector (tap_detector),
    .tap_i (tap_i), .tap_q (tap_q), .tap_window_start (tap_window_start),
    .frame_count (frame_count), .frame_start (frame_start), .decimation_shift (decimation_shift),
    .frame_fault_flags (frame_fault_flags), .warm_up (warm_up), .irig_seconds (irig_seconds),
    .irig_sample_count (irig_sample_count), .irig_time_valid (irig_time_valid),
    .write_enable (gate_enable), .write_data (gate_data), .write_commit (gate_commit),
    .write_abort (gate_abort), .write_free (write_free), .write_open (write_open)
  );

  // Give both sides the engine's warm-up status, which follows module 0's own window count
  assign warm_up = rtl.warming[0];

  // compare every cycle
  // The netlist keeps the names of the registers around the memory's read port, so the
  // first internal difference can be named. A sum is compared only where it is added to,
  // because the first window of a frame reads words that were never written.
  longint first_read = -1, first_output = -1;
  int     read_differences = 0, output_differences = 0, reads_checked = 0, words = 0;

  always @(negedge clk)
    if (!reset) begin
      if (rtl.valid_3 && rtl.window_add) begin
        reads_checked++;
        if (rtl.sum_old !== gate.sum_old) begin
          read_differences++;
          if (first_read < 0) begin
            first_read = cycle;
            $display("tb: cycle %0d: sum_old differs at address %0d: RTL %h, netlist %h (sum_read one cycle earlier)",
                     cycle, rtl.address_3, rtl.sum_old, gate.sum_old);
          end
        end
      end
      if (rtl_enable)
        words++;
      if (rtl_enable !== gate_enable || rtl_commit !== gate_commit || rtl_abort !== gate_abort
          || (rtl_enable && rtl_data !== gate_data)) begin
        output_differences++;
        if (first_output < 0) begin
          first_output = cycle;
          $display("tb: cycle %0d: FIFO write differs: RTL %b %h, netlist %b %h", cycle,
                   rtl_enable, rtl_data, gate_enable, gate_data);
        end
      end
    end

  // drive engine windows
  function automatic logic [31:0] mix(input longint count, input int module_number, input int detector,
                                      input int half);
    logic [31:0] x;
    x = 32'(count) * 32'h9e37_79b1 + 32'(module_number) * 32'h85eb_ca77 + 32'(detector) * 32'hc2b2_ae3d
      + 32'(half) * 32'h27d4_eb2f;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    return x ^ (x >> 12);
  endfunction

  longint hop = 0;

  initial begin
    repeat (10) @(negedge clk);
    power_up_reset <= 1'b0;
    repeat (10) @(negedge clk);
    reset <= 1'b0;
    repeat (40) @(negedge clk);
    $display("tb: %0d detectors, %0d hops, D = 128 then 256", N, HOPS);
    for (int window = 1; window <= 8 * HOPS; window++) begin
      automatic int module_number = window % MODULES;
      if (module_number == 0)
        hop++;
      if (hop == HOPS / 2 && module_number == 4)
        decimation_shift <= 4'd8;
      tap_window_start <= MODULES'(1) << module_number;
      @(negedge clk);
      tap_window_start <= '0;
      if (module_number == 0) begin
        frame_count <= 48'(hop);
        frame_start <= 1'b1;
      end
      @(negedge clk);
      frame_start <= 1'b0;
      repeat (22) @(negedge clk);
      for (int d = 0; d < N; d++) begin
        tap_valid    <= 1'b1;
        tap_module   <= 3'(module_number);
        tap_detector <= 7'(d);
        tap_i        <= mix(hop, module_number, d, 0);
        tap_q        <= mix(hop, module_number, d, 1);
        @(negedge clk);
        tap_valid <= 1'b0;
        @(negedge clk);
      end
      repeat (192 - 24 - 2 * N) @(negedge clk);
      if (window % 800 == 0)
        $display("tb: hop %0d, %0d words written, %0d read differences, %0d output differences",
                 hop, words, read_differences, output_differences);
    end

    check(words > 0, $sformatf("the RTL wrote %0d FIFO words", words));
    check(reads_checked > 0 && read_differences == 0,
          $sformatf("sum_old equal in %0d of %0d reads", reads_checked - read_differences, reads_checked));
    check(output_differences == 0,
          $sformatf("FIFO writes equal in every cycle (%0d differences)", output_differences));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
