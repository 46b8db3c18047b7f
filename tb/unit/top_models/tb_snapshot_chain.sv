// Snapshot unit into the SDRAM model

`timescale 1ps/1ps

module tb_snapshot_chain;
  localparam int DSP_PS = 8334;
  localparam int PAGES = 3;
  localparam logic [7:0] SELECT = 8'h24;

  logic clk25 = 1'b0;
  logic clk_dsp = 1'b0;
  always #20000 clk25 = ~clk25;
  always #(DSP_PS / 2) clk_dsp = ~clk_dsp;

  // local clocks
  logic clk_eth, clk_eth90, clk_sdram, clk_sdram_pin, locked;

  local_pll u_pll (
    .clk25           (clk25),
    .eth_clock       (clk_eth),
    .eth90_clock     (clk_eth90),
    .sdram_clock     (clk_sdram),
    .sdram_pin_clock (clk_sdram_pin),
    .locked          (locked)
  );

  // resets released a few cycles after lock
  logic sdram_reset = 1'b1;
  logic eth_reset = 1'b1;
  logic dsp_reset = 1'b1;
  always @(posedge clk_sdram) sdram_reset <= !locked;
  always @(posedge clk_eth) eth_reset <= !locked;
  logic eth_power_up_reset = 1'b1;
  always @(posedge clk_eth) if (locked) eth_power_up_reset <= 1'b0;
  initial begin
    repeat (20) @(posedge clk_dsp);
    dsp_reset <= 1'b0;
  end

  // samples, six dsp cycles each, frame start in slot 1 every 256 samples
  logic             sample_valid = 1'b0;
  logic [7:0][13:0] samples = '0;
  logic             frame_start = 1'b0;
  logic [47:0]      frame_count = '0;
  longint           sample_index = 0;
  int               slot = 0;
  longint           first_after_start [longint];

  function automatic logic [13:0] code(longint index, int module_number);
    logic [63:0] value;
    value = index * 64'd2654435761 ^ module_number * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'd1099087573;
    return value[40:27];
  endfunction

  always @(posedge clk_dsp) begin
    slot <= slot == 5 ? 0 : slot + 1;
    frame_start <= slot == 0 && sample_index % 256 == 100;
    if (slot == 0 && sample_index % 256 == 100) begin
      frame_count <= frame_count + 1;
      first_after_start[frame_count + 1] = sample_index;
    end
    sample_valid <= slot == 4;
    if (slot == 4) begin
      for (int m = 0; m < 8; m++) samples[m] <= code(sample_index, m);
      sample_index <= sample_index + 1;
    end
  end

  // snapshot unit and the SDRAM
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic        block = 1'b0;
  logic [8:0]  count = 9'd1;
  logic [23:0] address = '0;
  logic [31:0] data = '0;
  logic        acknowledge;
  logic [2:0]  status;
  logic [31:0] read_data;
  logic [31:0] readback_data;
  logic        readback_valid, readback_open, ready_status;
  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_out;
  logic [31:0] dq_release;
  logic        sdram_clk;
  wire  [31:0] dq;

  for (genvar pin = 0; pin < 32; pin++)
    assign dq[pin] = dq_release[pin] ? 1'bz : dq_out[pin];

  snapshot_memory u_snapshot (
    .clk_sdram            (clk_sdram),
    .sdram_reset          (sdram_reset),
    .clk_dsp              (clk_dsp),
    .dsp_reset            (dsp_reset),
    .sample_valid         (sample_valid),
    .samples              (samples),
    .frame_start          (frame_start),
    .frame_count          (frame_count),
    .clk_eth              (clk_eth),
    .eth_reset            (eth_reset),
    .eth_power_up_reset   (eth_power_up_reset),
    .snapshot_request     (request),
    .snapshot_write       (write),
    .snapshot_block       (block),
    .snapshot_address     (address),
    .snapshot_data        (data),
    .snapshot_count       (count),
    .snapshot_acknowledge (acknowledge),
    .snapshot_status      (status),
    .snapshot_read_data   (read_data),
    .readback_data        (readback_data),
    .readback_valid       (readback_valid),
    .readback_pop         (readback_valid),
    .readback_open        (readback_open),
    .sdram_cke            (cke),
    .sdram_cs_n           (cs_n),
    .sdram_ras_n          (ras_n),
    .sdram_cas_n          (cas_n),
    .sdram_we_n           (we_n),
    .sdram_ba             (ba),
    .sdram_a              (a),
    .sdram_dqm            (dqm),
    .sdram_dq_out         (dq_out),
    .sdram_dq_release     (dq_release),
    .sdram_dq_in          (dq),
    .sdram_ready_status   (ready_status)
  );

  clock_forward u_forward (
    .clock (clk_sdram_pin),
    .pin   (sdram_clk)
  );

  int     file = 0;
  int     violations;
  longint words_written;
  longint refreshes;
  logic   initialized;

  sdram_device u_device (
    .clk           (sdram_clk),
    .cke           (cke),
    .cs_n          (cs_n),
    .ras_n         (ras_n),
    .cas_n         (cas_n),
    .we_n          (we_n),
    .ba            (ba),
    .a             (a),
    .dqm           (dqm),
    .dq            (dq),
    .reset         (sdram_reset),
    .file          (file),
    .violations    (violations),
    .words_written (words_written),
    .refreshes     (refreshes),
    .initialized   (initialized)
  );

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

  // words read back
  logic [31:0] returned [$];

  always @(posedge clk_eth)
    if (readback_valid) returned.push_back(readback_data);

  // one register access over the four-phase port
  task automatic access(logic is_write, logic [23:0] offset, logic [31:0] value, output logic [2:0] result,
                        output logic [31:0] answer);
    @(posedge clk_eth);
    write <= is_write;
    address <= offset;
    data <= value;
    @(posedge clk_eth);
    request <= 1'b1;
    do @(posedge clk_eth); while (!acknowledge);
    result = status;
    answer = read_data;
    request <= 1'b0;
    do @(posedge clk_eth); while (acknowledge);
  endtask

  initial begin
    logic [2:0]  result;
    logic [31:0] answer;
    longint      start_frame;
    int          codes;
    file = $fopen("chain_record.txt", "w");

    // wait for the power-up sequence
    $display("waiting for the SDRAM power-up sequence");
    wait (ready_status === 1'b1);
    check(initialized === 1'b1, $sformatf("model initialized when the controller is ready (%0d violations)",
                                          violations));

    // capture three pages of modules 2 and 5
    access(1'b1, 24'd1, 32'(SELECT), result, answer);
    access(1'b1, 24'd2, PAGES, result, answer);
    access(1'b1, 24'd0, 32'd1, result, answer);
    check(result == 3'd0, $sformatf("arm accepted (status %0d)", result));
    $display("capture armed at %0.0f ps", $realtime);
    do begin
      #(64'd2_000_000);
      access(1'b0, 24'd3, 32'd0, result, answer);
    end while (answer[2:0] == 3'd1 || answer[2:0] == 3'd2);
    check(answer[2:0] == 3'd3, $sformatf("capture done (status %0d)", answer[2:0]));
    access(1'b0, 24'd5, 32'd0, result, answer);
    start_frame = answer;
    check(first_after_start.exists(start_frame), $sformatf("start frame %0d seen", start_frame));

    // read 256 words back across a page boundary
    @(posedge clk_eth);
    block <= 1'b1;
    count <= 9'd256;
    access(1'b0, 24'd400, 32'd0, result, answer);
    block <= 1'b0;
    check(result == 3'd0, $sformatf("block read accepted (status %0d)", result));
    #(64'd10_000_000);
    begin
      int wrong;
      wrong = 0;
      for (int index = 0; index < returned.size(); index++)
        if (returned[index] !== u_device.memory[400 + index]) wrong++;
      check(returned.size() == 256 && wrong == 0,
            $sformatf("%0d words read back through CAS latency 3 and the pin delays, %0d wrong",
                      returned.size(), wrong));
    end

    // leave time for refreshes, then write the codes for the check
    #(64'd20_000_000);
    $fclose(file);
    codes = $fopen("chain_codes.hex", "w");
    for (longint index = 0; index < sample_index; index++)
      for (int m = 0; m < 8; m++) $fdisplay(codes, "%04h", code(index, m));
    $fclose(codes);
    $display("first sample %0d", first_after_start.exists(start_frame) ? first_after_start[start_frame] : -1);
    check(violations == 0, $sformatf("%0d SDRAM timing violations, %0d refreshes", violations, refreshes));
    check(words_written == PAGES * 512, $sformatf("%0d words written", words_written));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
