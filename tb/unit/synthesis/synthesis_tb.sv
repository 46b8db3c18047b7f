// Synthesis bank testbench

module synthesis_tb;

  parameter bit    BANK            = 1'b0;
  parameter string PROTOTYPE_FILE  = "rtl/dsp/tables/prototype.hex";
  parameter string TWIDDLE256_FILE = "rtl/dsp/tables/twiddle256.hex";
  parameter string TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex";

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic [2:0]       slot = '0;
  logic             sample_valid = 1'b0;
  logic [7:0]       hop_position = '0;
  logic             contribution_valid = 1'b0;
  logic [2:0]       contribution_module = '0;
  logic [7:0]       contribution_bin = '0;
  logic [35:0]      contribution = '0;
  logic [3:0][15:0] words;

  synthesis_bank #(
    .BANK(BANK), .PROTOTYPE_FILE(PROTOTYPE_FILE),
    .TWIDDLE256_FILE(TWIDDLE256_FILE), .TWIDDLE512_FILE(TWIDDLE512_FILE)
  ) dut (.*);

  always #5 clk = ~clk;

  string  folder;
  string  case_name;
  int     stimulus_file, words_file, frames_file;
  longint cycle = -1;
  longint last_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // reset windows and contributions
  longint reset_start [$];
  longint reset_end [$];
  longint next_contribution = -1;
  int     next_module, next_bin, next_re, next_im;

  task automatic read_contribution();
    int items;
    items = $fscanf(stimulus_file, "C %d %d %d %d %d\n", next_contribution, next_module, next_bin, next_re, next_im);
    if (items != 5)
      next_contribution = -1;
  endtask

  function automatic bit in_reset(input longint at);
    foreach (reset_start[n])
      if (at >= reset_start[n] && at < reset_end[n])
        return 1'b1;
    return 1'b0;
  endfunction

  // check results
  int passed = 0;
  int failed = 0;

  task automatic report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("pass  %s %s: %s", case_name, name, detail);
    end else begin
      failed++;
      $display("FAIL  %s %s: %s", case_name, name, detail);
    end
  endtask

  // expected words, loaded at every slot 5
  int  expected [4];
  int  kind [4];
  bit  zeroed = 1'b0;
  int  word_checks [2];
  int  word_errors [2];
  int  first_error_shown = 0;

  task automatic load_words(input longint period);
    longint row;
    int items;
    items = $fscanf(words_file, "%d %d %d %d %d %d %d %d %d\n", row,
                    expected[0], expected[1], expected[2], expected[3], kind[0], kind[1], kind[2], kind[3]);
    if (items != 9 || row != period) begin
      $display("FAIL  %s words file out of step at period %0d", case_name, period);
      $finish;
    end
  endtask

  // drive the inputs and compare the words in the middle of each cycle
  longint hop_count = 0;
  bit     reset_before = 1'b1;

  always @(negedge clk) begin
    if (cycle >= 0) begin
      slot         = 3'(cycle % 6);
      reset        = in_reset(cycle);
      sample_valid = slot == 3'd5;
      if (reset)
        hop_count = 0;
      else if (slot == 3'd5) begin
        hop_position = 8'(hop_count);
        hop_count++;
      end

      contribution_valid = 1'b0;
      if (next_contribution == cycle) begin
        contribution_valid  = 1'b1;
        contribution_module = 3'(next_module);
        contribution_bin    = 8'(next_bin);
        contribution        = {18'(next_im), 18'(next_re)};
        read_contribution();
      end

      if (reset)
        zeroed = 1'b1;
      if (slot == 3'd5) begin
        load_words(cycle / 6);
        if (!reset)
          zeroed = 1'b0;
      end

      // the first cycle of a reset may still show the old words
      if (!(reset && !reset_before) && cycle >= 6)
        for (int m = 0; m < 4; m++) begin
          int want, got;
          want = zeroed ? 0 : expected[m];
          got  = int'(signed'(words[m]));
          word_checks[zeroed ? 0 : kind[m]]++;
          if (got != want) begin
            word_errors[zeroed ? 0 : kind[m]]++;
            if (first_error_shown < 5) begin
              first_error_shown++;
              $display("      cycle %0d period %0d slot %0d module %0d: word %0d, model %0d",
                       cycle, cycle / 6, slot, m, got, want);
            end
          end
        end
      reset_before = reset;
    end
  end

  // follow the merge output and the transform output against the model
  typedef struct {
    longint merge_cycle;
    int     module_number;
    int     zs_re [256];
    int     zs_im [256];
    int     z_re [256];
    int     z_im [256];
  } frame_t;

  frame_t pending [$];
  frame_t in_transform [$];
  bit     matched_stream [$];
  frame_t current;
  bit     current_matched = 1'b0;
  int     stream_position = -1;
  int     stream_errors = 0;
  int     streams_checked = 0;
  int     output_position = -1;
  int     output_errors = 0;
  int     outputs_checked = 0;
  int     frames_missed = 0;
  longint stream_delay = -1;
  longint output_delay = -1;

  task automatic read_frames();
    forever begin
      frame_t f;
      int items;
      items = $fscanf(frames_file, "F %d %d\n", f.merge_cycle, f.module_number);
      if (items != 2 || f.merge_cycle < 0)
        break;
      for (int n = 0; n < 256; n++)
        items = $fscanf(frames_file, "%d %d\n", f.zs_re[n], f.zs_im[n]);
      for (int n = 0; n < 256; n++)
        items = $fscanf(frames_file, "%d %d\n", f.z_re[n], f.z_im[n]);
      pending.push_back(f);
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= 0 && in_reset(cycle)) begin
      stream_position = -1;
      output_position = -1;
      in_transform.delete();
      matched_stream.delete();
    end else if (cycle >= 0) begin
      // merge stream, natural order
      if (dut.merge.stream_valid && dut.merge.stream_first) begin
        current_matched = 1'b0;
        while (pending.size() > 0 && pending[0].merge_cycle < cycle - 64) begin
          frames_missed++;
          void'(pending.pop_front());
        end
        if (pending.size() > 0 && pending[0].merge_cycle <= cycle) begin
          current = pending.pop_front();
          current_matched = 1'b1;
          if (stream_delay < 0)
            stream_delay = cycle - current.merge_cycle;
        end
        stream_position = 0;
      end
      if (stream_position >= 0 && dut.merge.stream_valid) begin
        if (current_matched) begin
          logic signed [17:0] re, im;
          {im, re} = dut.merge.stream_data;
          if (int'(re) != current.zs_re[stream_position] || int'(im) != current.zs_im[stream_position]) begin
            if (stream_errors < 3)
              $display("      merge of module %0d at cycle %0d: Zs[%0d] = (%0d, %0d), model (%0d, %0d)",
                       current.module_number, current.merge_cycle, stream_position, re, im,
                       current.zs_re[stream_position], current.zs_im[stream_position]);
            stream_errors++;
          end
        end
        stream_position++;
        if (stream_position == 256) begin
          stream_position = -1;
          in_transform.push_back(current);
          matched_stream.push_back(current_matched);
          if (current_matched)
            streams_checked++;
        end
      end

      // transform output, bit-reversed order
      if (dut.transform.out_valid && output_position < 0 && in_transform.size() > 0)
        output_position = 0;
      if (output_position >= 0 && dut.transform.out_valid) begin
        if (matched_stream[0]) begin
          logic signed [17:0] re, im;
          {im, re} = dut.transform.out_data;
          if (output_delay < 0)
            output_delay = cycle - in_transform[0].merge_cycle;
          if (int'(re) != in_transform[0].z_re[output_position] || int'(im) != in_transform[0].z_im[output_position]) begin
            if (output_errors < 3)
              $display("      transform of module %0d at cycle %0d: position %0d = (%0d, %0d), model (%0d, %0d)",
                       in_transform[0].module_number, in_transform[0].merge_cycle, output_position, re, im,
                       in_transform[0].z_re[output_position], in_transform[0].z_im[output_position]);
            output_errors++;
          end
        end
        output_position++;
        if (output_position == 256) begin
          output_position = -1;
          if (matched_stream[0])
            outputs_checked++;
          void'(in_transform.pop_front());
          void'(matched_stream.pop_front());
        end
      end
    end
  end

  // Record the write cycle of every frame word and the first later read of it. A
  // read of a word that a started burst has not yet written is a violation.
  longint write_cycle [6][3][512];
  bit     read_since  [6][3][512];
  longint burst_start [6][3][2];
  longint last_write  [6][3][2];
  longint margin = 1 << 30;
  int     margin_word = -1;
  int     margins_measured = 0;
  int     early_reads = 0;

  initial
    foreach (write_cycle[k, e, a]) begin
      write_cycle[k][e][a] = -1;
      read_since[k][e][a]  = 1'b1;
    end
  initial
    foreach (burst_start[k, e, h]) begin
      burst_start[k][e][h] = -1;
      last_write[k][e][h]  = -10;
    end

  for (genvar k = 0; k < 6; k++) begin : watch_k
    for (genvar e = 0; e < 3; e++) begin : watch_e
      always @(negedge clk) begin
        // a reset may cut a burst short, and the slots it leaves are only read in warm-up
        if (cycle >= 0 && reset) begin
          burst_start[k][e] = '{-1, -1};
          last_write[k][e]  = '{-10, -10};
        end else if (cycle >= 0) begin
          // the word is written at the end of this cycle
          if (dut.filter.cell_write[k][e]) begin
            int a, h;
            a = int'(dut.filter.cell_address);
            h = a / 256;
            if (last_write[k][e][h] != cycle - 1)
              burst_start[k][e][h] = cycle;
            last_write[k][e][h] = cycle;
            write_cycle[k][e][a] = cycle;
            read_since[k][e][a]  = 1'b0;
          end
          // the address loaded now is read at the end of the next cycle
          if (int'(dut.filter.part_now) == e && !dut.filter.idle_now[k] && !reset) begin
            int a, h;
            a = int'(dut.filter.frame_read[k]);
            h = a / 256;
            if (burst_start[k][e][h] >= 0 && write_cycle[k][e][a] < burst_start[k][e][h]) begin
              if (early_reads < 3)
                $display("      cycle %0d: multiplier %0d memory %0d reads word %0d before its write",
                         cycle, k, e, a);
              early_reads++;
            end else if (!read_since[k][e][a]) begin
              if (cycle + 1 - write_cycle[k][e][a] < margin) begin
                margin      = cycle + 1 - write_cycle[k][e][a];
                margin_word = a % 256;
              end
              margins_measured++;
              read_since[k][e][a] = 1'b1;
            end
          end
        end
      end
    end
  end

  // run the case
  initial begin
    int items;
    longint start, stop;
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL  no +case=<folder>");
      $display("0 passed, 1 failed");
      $finish;
    end
    if (!$value$plusargs("name=%s", case_name))
      case_name = folder;
    stimulus_file = $fopen({folder, "/stimulus.txt"}, "r");
    words_file    = $fopen({folder, "/words.txt"}, "r");
    frames_file   = $fopen({folder, "/frames.txt"}, "r");
    if (stimulus_file == 0 || words_file == 0 || frames_file == 0) begin
      $display("FAIL  %s: case files missing in %s", case_name, folder);
      $display("0 passed, 1 failed");
      $finish;
    end
    forever begin
      items = $fscanf(stimulus_file, "R %d %d\n", start, stop);
      if (items != 2)
        break;
      reset_start.push_back(start);
      reset_end.push_back(stop);
    end
    items = $fscanf(stimulus_file, "E %d\n", last_cycle);
    read_contribution();
    read_frames();
    $display("run   %s: %0d cycles, %0d resets, %0d frames to compare", case_name, last_cycle,
             reset_start.size(), pending.size());

    wait (cycle == last_cycle);
    @(negedge clk);
    frames_missed += pending.size();

    report("merge", streams_checked > 0 && stream_errors == 0 && frames_missed == 0,
           $sformatf("%0d frames of Zs against bank.merge, %0d points differ, %0d frames not seen",
                     streams_checked, stream_errors, frames_missed));
    report("transform", outputs_checked > 0 && output_errors == 0,
           $sformatf("%0d frames against fft.ifft256_bitrev, %0d points differ",
                     outputs_checked, output_errors));
    report("words", word_checks[1] > 0 && word_errors[1] == 0,
           $sformatf("%0d words against bank.synthesis_hop, %0d differ", word_checks[1], word_errors[1]));
    report("warm-up", word_checks[0] > 0 && word_errors[0] == 0,
           $sformatf("%0d words in warm-up or reset, %0d not zero", word_checks[0], word_errors[0]));
    report("write before read", margins_measured > 0 && early_reads == 0 && margin > 0,
           $sformatf("%0d first reads, %0d early, least margin %0d cycles (word %0d)",
                     margins_measured, early_reads, margin, margin_word));
    $display("info  %s: Zs[0] enters the transform %0d cycles after the merge start, its first point leaves %0d cycles after",
             case_name, stream_delay, output_delay);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
