`timescale 1ns / 1ps

// Snapshot memory testbench

module tb_snapshot_memory;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // Pin timing of the nominal board: clock-to-out of the I/O registers, a slower enable,
  // the trace delay and the phase of the SDRAM clock pin behind clk_sdram.
  localparam real T_CO = 4.0;
  localparam real T_CO_ENABLE = 5.0;
  localparam real T_BOARD = 0.45;
  localparam real PIN_PHASE = 6.0;

  localparam logic [47:0] FRAME_OFFSET = 48'h1234_5678_0000;
  localparam int PERIODS_PER_FRAME = 256;
  localparam int PAGE = 512;

  // Clocks
  logic clk_sdram = 1'b0;
  logic clk_dsp = 1'b0;
  logic clk_eth = 1'b0;
  logic device_clock = 1'b0;

  always #5.0 clk_sdram = ~clk_sdram;
  always #4.0 clk_eth = ~clk_eth;
  always #(25.0 / 6.0) clk_dsp = ~clk_dsp;

  initial begin
    #(PIN_PHASE + T_CO + T_BOARD);
    forever #5.0 device_clock = ~device_clock;
  end

  // Resets, asserted at once and released through a synchronizer as in the top level
  logic sdram_reset_request = 1'b1;
  logic dsp_reset_request = 1'b1;
  logic eth_reset_request = 1'b1;
  logic sdram_reset, dsp_reset, eth_reset;
  logic sdram_ready, dsp_ready, eth_ready;

  reset_sync u_sdram_reset (.clk(clk_sdram), .async_reset(sdram_reset_request), .reset(sdram_reset), .ready(sdram_ready));
  reset_sync #(.ON_EDGE(1'b1)) u_dsp_reset (.clk(clk_dsp), .async_reset(dsp_reset_request), .reset(dsp_reset), .ready(dsp_ready));
  reset_sync #(.ON_EDGE(1'b1)) u_eth_reset (.clk(clk_eth), .async_reset(eth_reset_request), .reset(eth_reset), .ready(eth_ready));

  // power-up reset of the eth side, released once
  logic eth_power_up_request = 1'b1;
  logic eth_power_up_reset;
  logic eth_power_up_ready;

  reset_sync u_eth_power_up_reset (.clk(clk_eth), .async_reset(eth_power_up_request), .reset(eth_power_up_reset),
                                   .ready(eth_power_up_ready));

  // Sample source: one period every six dsp cycles, a module-0 frame every 256 periods.
  // As in the image, sample_valid comes at slot 5 and frame_start two cycles later at slot
  // 1, ahead of the first period of its frame.
  logic             sample_valid = 1'b0;
  logic [7:0][13:0] samples = '0;
  logic             frame_start = 1'b0;
  logic [47:0]      frame_count = '0;
  longint           period = 0;
  int               slot = 0;
  longint           frame_start_period [$];
  realtime          frame_start_time [$];

  function automatic logic [13:0] sample_of(input int module_index, input longint n);
    longint value;
    value = (n * 37 + module_index * 1013) ^ (n >> 3) ^ (longint'(module_index) << 9);
    return 14'(value);
  endfunction

  always @(posedge clk_dsp) begin
    sample_valid <= 1'b0;
    frame_start <= 1'b0;
    slot <= slot == 5 ? 0 : slot + 1;
    if (slot == 5) begin
      sample_valid <= 1'b1;
      for (int m = 0; m < 8; m++)
        samples[m] <= sample_of(m, period + 1);
      period <= period + 1;
    end
    if (slot == 1 && (period + 1) % PERIODS_PER_FRAME == 0) begin
      frame_start <= 1'b1;
      frame_count <= FRAME_OFFSET + 48'((period + 1) / PERIODS_PER_FRAME);
      frame_start_period.push_back(period + 1);
      frame_start_time.push_back($realtime);
    end
  end

  // Register bridge side
  logic        snapshot_request = 1'b0;
  logic        snapshot_write = 1'b0;
  logic        snapshot_block = 1'b0;
  logic [23:0] snapshot_address = '0;
  logic [31:0] snapshot_data = '0;
  logic [8:0]  snapshot_count = '0;
  logic        snapshot_acknowledge;
  logic [2:0]  snapshot_status;
  logic [31:0] snapshot_read_data;
  logic [31:0] readback_data;
  logic        readback_valid;
  logic        readback_pop;
  logic        readback_open;

  // Pins
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_release;
  wire         sdram_dq_enable = sdram_dq_release == '0;
  logic [31:0] sdram_dq_in;
  logic        sdram_ready_status;

  snapshot_memory dut (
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
    .snapshot_request     (snapshot_request),
    .snapshot_write       (snapshot_write),
    .snapshot_block       (snapshot_block),
    .snapshot_address     (snapshot_address),
    .snapshot_data        (snapshot_data),
    .snapshot_count       (snapshot_count),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_status      (snapshot_status),
    .snapshot_read_data   (snapshot_read_data),
    .readback_data        (readback_data),
    .readback_valid       (readback_valid),
    .readback_pop         (readback_pop),
    .readback_open        (readback_open),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq_out         (sdram_dq_out),
    .sdram_dq_release     (sdram_dq_release),
    .sdram_dq_in          (sdram_dq_in),
    .sdram_ready_status   (sdram_ready_status)
  );

  // Board: delay every pin by its clock-to-out and the trace
  logic        pin_cke = 1'b0, pin_cs_n = 1'b1, pin_ras_n = 1'b1, pin_cas_n = 1'b1, pin_we_n = 1'b1;
  logic [1:0]  pin_ba = '0;
  logic [12:0] pin_a = '0;
  logic [3:0]  pin_dqm = '1;
  logic [31:0] pin_dq_host = '0;
  logic        pin_host_drives = 1'b0;
  logic [31:0] device_dq;
  logic        device_drives;
  logic [31:0] board_dq_device = '0;
  logic        board_device_drives = 1'b0;

  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq_out) begin
    pin_cke     <= #(T_CO + T_BOARD) sdram_cke;
    pin_cs_n    <= #(T_CO + T_BOARD) sdram_cs_n;
    pin_ras_n   <= #(T_CO + T_BOARD) sdram_ras_n;
    pin_cas_n   <= #(T_CO + T_BOARD) sdram_cas_n;
    pin_we_n    <= #(T_CO + T_BOARD) sdram_we_n;
    pin_ba      <= #(T_CO + T_BOARD) sdram_ba;
    pin_a       <= #(T_CO + T_BOARD) sdram_a;
    pin_dqm     <= #(T_CO + T_BOARD) sdram_dqm;
    pin_dq_host <= #(T_CO + T_BOARD) sdram_dq_out;
  end

  always @(sdram_dq_enable)
    pin_host_drives <= #(T_CO_ENABLE + T_BOARD) sdram_dq_enable;

  always @(device_dq, device_drives) begin
    board_dq_device     <= #(T_BOARD) device_dq;
    board_device_drives <= #(T_BOARD) device_drives;
  end

  assign sdram_dq_in = board_device_drives ? board_dq_device : 32'hB0B0_B0B0;

  sdram_device u_device (
    .clk           (device_clock),
    .cke           (pin_cke),
    .cs_n          (pin_cs_n),
    .ras_n         (pin_ras_n),
    .cas_n         (pin_cas_n),
    .we_n          (pin_we_n),
    .ba            (pin_ba),
    .a             (pin_a),
    .dqm           (pin_dqm),
    .dq_in         (pin_dq_host),
    .host_drives   (pin_host_drives),
    .dq_out        (device_dq),
    .device_drives (device_drives)
  );

  // Readback reader with a settable pace
  logic [31:0] readback_words [$];
  int          pop_interval = 1;
  bit          pop_paused = 1'b0;
  int          pop_wait = 0;

  assign readback_pop = readback_valid && !pop_paused && pop_wait == 0;

  always @(posedge clk_eth) begin
    if (readback_pop) begin
      readback_words.push_back(readback_data);
      pop_wait <= pop_interval - 1;
    end else if (pop_wait > 0)
      pop_wait <= pop_wait - 1;
  end

  // Four-phase access from the bridge side
  task automatic access(input bit write, input bit block, input logic [23:0] address,
                        input logic [31:0] data, input int count,
                        output logic [2:0] status, output logic [31:0] read_data,
                        input int timeout_cycles = 200_000);
    int waited;
    @(posedge clk_eth);
    snapshot_write <= write;
    snapshot_block <= block;
    snapshot_address <= address;
    snapshot_data <= data;
    snapshot_count <= 9'(count);
    snapshot_request <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_eth);
      waited++;
    end while (!snapshot_acknowledge && waited < timeout_cycles);
    status = snapshot_acknowledge ? snapshot_status : 3'd7;
    read_data = snapshot_read_data;
    snapshot_request <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_eth);
      waited++;
    end while (snapshot_acknowledge && waited < 1000);
  endtask

  task automatic write_register(input int offset, input logic [31:0] data, output logic [2:0] status);
    logic [31:0] ignored;
    access(1'b1, 1'b0, 24'(offset), data, 1, status, ignored);
  endtask

  task automatic read_register(input int offset, output logic [31:0] data, output logic [2:0] status);
    access(1'b0, 1'b0, 24'(offset), '0, 1, status, data);
  endtask

  function automatic logic [31:0] fill_of(input logic [23:0] address);
    return {8'hA5, address} ^ {address[15:0], 16'h0000};
  endfunction

  // Fill device memory directly, for reads of known data
  task automatic fill(input int first, input int words);
    for (int i = 0; i < words; i++)
      u_device.memory[24'(first + i)] = fill_of(24'(first + i));
  endtask

  // Read a block and wait for its words
  task automatic block_read(input logic [23:0] address, input int count,
                            output logic [2:0] status, output logic [31:0] words [$],
                            input int timeout_cycles = 200_000);
    logic [31:0] ignored;
    int start;
    int waited;
    words.delete();
    start = readback_words.size();
    access(1'b0, 1'b1, address, '0, count, status, ignored, timeout_cycles);
    if (status != 3'd0)
      return;
    waited = 0;
    while (readback_words.size() < start + count && waited < timeout_cycles) begin
      @(posedge clk_eth);
      waited++;
    end
    for (int i = start; i < readback_words.size() && i < start + count; i++)
      words.push_back(readback_words[i]);
  endtask

  function automatic int compare_fill(input logic [23:0] address, input logic [31:0] words [$], input int count);
    int wrong;
    wrong = words.size() == count ? 0 : count;
    for (int i = 0; i < words.size() && i < count; i++)
      if (words[i] !== fill_of(24'(address + i)))
        wrong++;
    return wrong;
  endfunction

  // Expected capture stream from its first sample period
  task automatic expected_stream(input logic [7:0] modules, input longint first_period,
                                 input int words, output logic [31:0] stream [$]);
    logic [15:0] low;
    bit half;
    longint n;
    stream.delete();
    half = 1'b0;
    n = first_period;
    while (stream.size() < words) begin
      for (int m = 0; m < 8; m++)
        if (modules[m]) begin
          logic [15:0] value;
          value = 16'(signed'(sample_of(m, n)));
          if (!half)
            low = value;
          else if (stream.size() < words)
            stream.push_back({value, low});
          half = !half;
        end
      n++;
    end
  endtask

  task automatic read_progress(output logic [47:0] start_frame, output int pages_written);
    logic [2:0] status;
    logic [31:0] value;
    read_register(5, value, status);
    start_frame[31:0] = value;
    read_register(6, value, status);
    start_frame[47:32] = value[15:0];
    read_register(4, value, status);
    pages_written = int'(value);
  endtask

  // Run one capture and return its start frame and pages
  task automatic capture(input logic [7:0] modules, input int pages, input bit wait_end,
                         output logic [2:0] final_state, output logic [47:0] start_frame,
                         output int pages_written, input realtime timeout = 50_000_000.0);
    logic [2:0] status;
    logic [31:0] value;
    realtime started;
    write_register(1, {24'd0, modules}, status);
    write_register(2, pages, status);
    write_register(0, 1, status);
    check(status == 3'd0, "arm accepted", $sformatf("status %0d", status));
    started = $realtime;
    final_state = 3'd1;
    if (wait_end)
      while ($realtime - started < timeout) begin
        #5000;
        read_register(3, value, status);
        final_state = value[2:0];
        if (final_state == 3'd3 || final_state == 3'd4)
          break;
      end
    read_progress(start_frame, pages_written);
  endtask

  // Read back a capture and compare it with the samples fed in
  task automatic check_capture(input string name, input logic [7:0] modules, input logic [47:0] start_frame,
                               input int pages, input int first_page = 0);
    logic [31:0] expected [$];
    logic [31:0] words [$];
    logic [2:0] status;
    longint first_period;
    int wrong;
    int words_total;
    first_period = longint'(start_frame - FRAME_OFFSET) * PERIODS_PER_FRAME;
    words_total = pages * PAGE;
    expected_stream(modules, first_period, words_total, expected);
    wrong = 0;
    for (int block = 0; block < words_total / 256; block++) begin
      block_read(24'(first_page * PAGE + block * 256), 256, status, words);
      if (status != 0 || words.size() != 256)
        wrong += 256;
      else
        for (int i = 0; i < 256; i++)
          if (words[i] !== expected[block * 256 + i]) begin
            if (wrong < 3)
              $display("  %s: word %0d is %08h, expected %08h", name, block * 256 + i, words[i], expected[block * 256 + i]);
            wrong++;
          end
    end
    check(wrong == 0, name, $sformatf("(%0d words read back, %0d wrong)", words_total, wrong));
  endtask

  // first frame start after a time, as the expected start frame
  function automatic logic [47:0] frame_after(input realtime moment);
    foreach (frame_start_time[i])
      if (frame_start_time[i] > moment)
        return FRAME_OFFSET + 48'(frame_start_period[i] / PERIODS_PER_FRAME);
    return '0;
  endfunction

  task automatic wait_initialized(input realtime timeout = 400_000.0);
    realtime started;
    started = $realtime;
    while (!sdram_ready_status && $realtime - started < timeout)
      @(posedge clk_sdram);
  endtask

  // Record the fullest the capture FIFO gets while it is open
  int capture_peak = 0;

  always @(posedge clk_dsp)
    if (dut.capture_write_open && 1024 - int'(dut.capture_free) > capture_peak)
      capture_peak <= 1024 - int'(dut.capture_free);

  // Count pin changes that do not fall on a clk_sdram edge. The board delay above would
  // carry such a change into the SDRAM's hold window.
  realtime clock_edge_at = 0.0;
  int      changes_between_edges = 0;

  always @(posedge clk_sdram)
    clock_edge_at = $realtime;

  always @(sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
           sdram_dqm, sdram_dq_out, sdram_dq_release)
    if ($realtime > 0.0 && $realtime != clock_edge_at) begin
      if (changes_between_edges < 5)
        $display("  sdram pins changed %.3f ns after a clk_sdram edge", $realtime - clock_edge_at);
      changes_between_edges++;
    end

  // Sample the pins at each edge of a reset, from the third edge after it rises
  task automatic pins_in_reset(input string name, input int edges, output bit quiet);
    quiet = 1'b1;
    repeat (2) @(posedge clk_sdram);
    repeat (edges) begin
      @(posedge clk_sdram);
      #0.1;
      if (sdram_cs_n !== 1'b1 || sdram_cke !== 1'b0 || sdram_dq_release !== '1 || sdram_dqm !== 4'hF)
        quiet = 1'b0;
    end
  endtask

  // Count activates that close again with no column command, because a block read was
  // cancelled or the capture FIFO emptied during tRCD
  int activates_closed_unused = 0;

  always @(posedge clk_sdram)
    if (!sdram_reset && dut.u_controller.control == 3'd2 && dut.u_controller.wait_count == '0 &&
        !(dut.u_controller.for_capture ? dut.u_controller.capture_word_valid : dut.u_controller.readback_waiting))
      activates_closed_unused++;

  int device_errors;

  task automatic device_clean(input string name);
    check(u_device.errors == device_errors, {name, " device rules"},
          $sformatf("(%0d violations)", u_device.errors - device_errors));
    device_errors = u_device.errors;
  endtask

  // Cases
  initial begin
    logic [2:0] status;
    logic [31:0] value;
    logic [31:0] words [$];
    logic [47:0] start_frame;
    logic [2:0] final_state;
    int pages_written;
    int refreshes_before;
    int bursts_before;
    realtime armed_at;
    string mode;

    if (!$value$plusargs("mode=%s", mode))
      mode = "short";
    device_errors = 0;

    // release eth and dsp first and keep sdram in reset
    #200;
    eth_power_up_request = 1'b0;
    eth_reset_request = 1'b0;
    dsp_reset_request = 1'b0;
    #500;

    if (mode == "long") begin
      $display("case long_capture: four modules fill all 64 MB at 160 MB/s, refresh included, no word lost");
      sdram_reset_request = 1'b0;
      wait_initialized();
      u_device.quiet = 1'b1;
      refreshes_before = u_device.refreshes;
      armed_at = $realtime;
      capture(8'h0F, 32768, 1'b1, final_state, start_frame, pages_written, 600_000_000.0);
      check(final_state == 3'd3, "long_capture done", $sformatf("(state %0d)", final_state));
      check(pages_written == 32768, "long_capture pages", $sformatf("(%0d pages)", pages_written));
      check(start_frame == frame_after(armed_at), "long_capture start frame", $sformatf("(%012h)", start_frame));
      begin
        logic [31:0] expected [$];
        int wrong;
        int total;
        total = 1 << 24;
        expected_stream(8'h0F, longint'(start_frame - FRAME_OFFSET) * PERIODS_PER_FRAME, total, expected);
        wrong = 0;
        for (int i = 0; i < total; i++)
          if (u_device.memory[24'(i)] !== expected[i]) begin
            if (wrong < 3)
              $display("  long_capture: word %0d is %08h, expected %08h", i, u_device.memory[24'(i)], expected[i]);
            wrong++;
          end
        check(wrong == 0, "long_capture contents", $sformatf("(%0d words compared, %0d wrong)", total, wrong));
      end
      $display("  %0d refreshes, largest gap %.1f ns, %0d full-page bursts, capture FIFO peak %0d words, capture took %.1f ms",
               u_device.refreshes - refreshes_before, u_device.largest_refresh_gap,
               u_device.full_page_bursts, capture_peak, ($realtime - armed_at) / 1e6);
      check(capture_peak <= 1020, "long_capture FIFO never full", $sformatf("(peak %0d of 1,024)", capture_peak));
      device_clean("long_capture");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      wait (1'b0);
    end

    $display("case reset_access: accesses while the sdram domain is in reset or initializing");
    read_register(3, value, status);
    check(status == 3'd1, "status read in reset refused", $sformatf("(status %0d)", status));
    write_register(1, 32'h3, status);
    check(status == 3'd1, "settings write in reset refused", $sformatf("(status %0d)", status));
    @(posedge clk_sdram);
    sdram_reset_request = 1'b0;
    @(posedge clk_eth);
    read_register(3, value, status);
    check(status == 3'd1 || (status == 3'd0 && value == 32'd5), "access in the first cycle after the release",
          $sformatf("(status %0d, value %0d)", status, value));
    #2000;
    read_register(3, value, status);
    check(status == 3'd0 && value == 32'd5, "status initializing", $sformatf("(status %0d, value %0d)", status, value));
    write_register(0, 1, status);
    check(status == 3'd1, "arm while initializing refused", $sformatf("(status %0d)", status));
    block_read(24'd0, 4, status, words);
    check(status == 3'd1, "block read while initializing refused", $sformatf("(status %0d)", status));

    $display("case timing: power-up sequence and command timing against the device rules");
    wait_initialized();
    check(sdram_ready_status, "initialized", $sformatf("(at %.1f us)", $realtime / 1000.0));
    check(u_device.init_sequences == 1, "one power-up sequence", $sformatf("(%0d)", u_device.init_sequences));
    read_register(3, value, status);
    check(status == 3'd0 && value == 32'd0, "status idle", $sformatf("(value %0d)", value));
    device_clean("timing");

    $display("case settings: module select and length limits, read-only registers");
    write_register(1, 32'h0, status);
    read_register(1, value, status);
    check(value == 32'h1, "module select without a bit ignored", $sformatf("(0x%02h)", value));
    write_register(1, 32'h1F, status);
    read_register(1, value, status);
    check(value == 32'h1, "module select with five bits ignored", $sformatf("(0x%02h)", value));
    write_register(1, 32'hF0, status);
    read_register(1, value, status);
    check(value == 32'hF0, "module select with four bits stored", $sformatf("(0x%02h)", value));
    write_register(2, 0, status);
    read_register(2, value, status);
    check(value == 32'd1, "length 0 stored as 1", $sformatf("(%0d)", value));
    write_register(2, 40000, status);
    read_register(2, value, status);
    check(value == 32'd32768, "length 40,000 stored as 32,768", $sformatf("(%0d)", value));
    write_register(4, 7, status);
    check(status == 3'd2, "pages written is read-only", $sformatf("(status %0d)", status));
    read_register(0, value, status);
    check(status == 3'd0 && value == 0, "command reads as 0", $sformatf("(status %0d)", status));

    $display("case short_read: block reads of one and two words hold the row until tRAS");
    fill(0, 65536);
    fill((1 << 24) - 512, 512);
    begin
      int wrong;
      logic [23:0] addresses [6] = '{24'd0, 24'd1, 24'd511, 24'd1024, 24'd4097, 24'd33791};
      wrong = 0;
      foreach (addresses[i]) begin
        logic [23:0] address;
        address = addresses[i];
        block_read(address, 1, status, words);
        wrong += compare_fill(address, words, 1);
        block_read(address, 2, status, words);
        wrong += compare_fill(address, words, 2);
      end
      check(wrong == 0, "short_read data", $sformatf("(%0d wrong)", wrong));
    end
    device_clean("short_read");

    $display("case page_cross_read: a block read across a page boundary is split in two bursts");
    begin
      int wrong;
      wrong = 0;
      bursts_before = u_device.read_bursts;
      block_read(24'd510, 4, status, words);
      wrong += compare_fill(24'd510, words, 4);
      check(u_device.read_bursts - bursts_before == 2, "page_cross_read bursts",
            $sformatf("(%0d bursts)", u_device.read_bursts - bursts_before));
      block_read(24'd2000, 256, status, words);
      wrong += compare_fill(24'd2000, words, 256);
      block_read(24'hFFFFFE, 4, status, words);
      for (int i = 0; i < 4; i++)
        if (i >= words.size() || words[i] !== fill_of(24'(24'hFFFFFE + i)))
          wrong++;
      check(wrong == 0, "page_cross_read data", $sformatf("(%0d wrong, wrap at the top included)", wrong));
    end
    device_clean("page_cross_read");

    $display("case refresh_under_readback: back-to-back 256-word block reads for 100 us");
    begin
      int wrong;
      int reads;
      realtime started;
      wrong = 0;
      reads = 0;
      refreshes_before = u_device.refreshes;
      started = $realtime;
      while ($realtime - started < 100_000.0) begin
        logic [23:0] address;
        address = 24'((reads * 777) % (65536 - 256));
        block_read(address, 256, status, words);
        wrong += compare_fill(address, words, 256);
        reads++;
      end
      check(wrong == 0, "refresh_under_readback data", $sformatf("(%0d reads, %0d wrong)", reads, wrong));
      check(u_device.refreshes - refreshes_before >= 12, "refresh_under_readback refreshes",
            $sformatf("(%0d refreshes, largest gap %.1f ns)", u_device.refreshes - refreshes_before,
                      u_device.largest_refresh_gap));
    end
    device_clean("refresh_under_readback");

    $display("case readback_full: the eth side stops, the readback FIFO fills and a second read waits");
    begin
      int wrong;
      realtime started;
      logic [31:0] first [$];
      pop_paused = 1'b1;
      refreshes_before = u_device.refreshes;
      readback_words.delete();
      access(1'b0, 1'b1, 24'd4096, '0, 256, status, value);
      check(status == 3'd0, "first block read accepted", $sformatf("(status %0d)", status));
      #20000;
      fork
        access(1'b0, 1'b1, 24'd8192, '0, 256, status, value);
        begin
          #30000;
          check(!snapshot_acknowledge, "second block read held while the FIFO is full");
          pop_interval = 16;
          pop_paused = 1'b0;
        end
      join
      check(status == 3'd0, "second block read accepted after the FIFO drained", $sformatf("(status %0d)", status));
      started = $realtime;
      while (readback_words.size() < 512 && $realtime - started < 200_000.0)
        #1000;
      for (int i = 0; i < 256; i++)
        first.push_back(i < readback_words.size() ? readback_words[i] : 32'h0);
      wrong = compare_fill(24'd4096, first, 256);
      first.delete();
      for (int i = 256; i < 512; i++)
        first.push_back(i < readback_words.size() ? readback_words[i] : 32'h0);
      wrong += compare_fill(24'd8192, first, 256);
      check(wrong == 0 && readback_words.size() == 512, "readback_full data",
            $sformatf("(%0d words, %0d wrong)", readback_words.size(), wrong));
      check(u_device.refreshes - refreshes_before >= 8, "readback_full refresh kept",
            $sformatf("(%0d refreshes)", u_device.refreshes - refreshes_before));
      pop_interval = 1;
    end
    device_clean("readback_full");

    $display("case capture_four: four modules captured and compared word for word, page bursts stopped");
    fill(0, 65536);
    bursts_before = u_device.write_bursts;
    begin
      int full_before;
      full_before = u_device.full_page_bursts;
      #3000;
      armed_at = $realtime;
      capture(8'hA5, 8, 1'b1, final_state, start_frame, pages_written);
      check(final_state == 3'd3 && pages_written == 8, "capture_four done",
            $sformatf("(state %0d, %0d pages)", final_state, pages_written));
      check(start_frame == frame_after(armed_at), "capture_four start frame",
            $sformatf("(%012h, expected %012h)", start_frame, frame_after(armed_at)));
      check_capture("capture_four data", 8'hA5, start_frame, 8);
      $display("  capture FIFO peak so far %0d words", capture_peak);
      check(u_device.write_bursts - bursts_before == 8 && u_device.full_page_bursts - full_before == 8,
            "page_burst_stop every burst exactly one page",
            $sformatf("(%0d bursts, %0d of 512 words)", u_device.write_bursts - bursts_before,
                      u_device.full_page_bursts - full_before));
      check(u_device.memory[24'(8 * PAGE)] === fill_of(24'(8 * PAGE)), "page_burst_stop page after the capture untouched");
    end
    device_clean("capture_four");

    $display("case capture_three: three modules, words straddle sample periods");
    armed_at = $realtime;
    capture(8'h52, 3, 1'b1, final_state, start_frame, pages_written);
    check(final_state == 3'd3 && pages_written == 3, "capture_three done", $sformatf("(state %0d)", final_state));
    check_capture("capture_three data", 8'h52, start_frame, 3);
    device_clean("capture_three");

    $display("case capture_across_refresh: one module over 12 pages, refresh while pages wait");
    refreshes_before = u_device.refreshes;
    capture(8'h08, 12, 1'b1, final_state, start_frame, pages_written);
    check(final_state == 3'd3 && pages_written == 12, "capture_across_refresh done", $sformatf("(state %0d)", final_state));
    check(u_device.refreshes - refreshes_before >= 70, "capture_across_refresh refreshes",
          $sformatf("(%0d)", u_device.refreshes - refreshes_before));
    check_capture("capture_across_refresh data", 8'h08, start_frame, 12);
    device_clean("capture_across_refresh");

    $display("case busy: block read refused and arm ignored during a capture, abort at a page boundary");
    capture(8'h0F, 32768, 1'b0, final_state, start_frame, pages_written);
    block_read(24'd0, 4, status, words);
    check(status == 3'd3, "block read during a capture refused", $sformatf("(status %0d)", status));
    write_register(0, 1, status);
    read_register(3, value, status);
    check(value == 32'd1 || value == 32'd2, "arm during a capture ignored", $sformatf("(state %0d)", value));
    #60000;
    write_register(0, 2, status);
    #20000;
    read_register(3, value, status);
    read_progress(start_frame, pages_written);
    check(value == 32'd4 && pages_written >= 1, "abort ends the capture", $sformatf("(state %0d, %0d pages)", value, pages_written));
    check_capture("abort data", 8'h0F, start_frame, pages_written);
    device_clean("busy");

    $display("case overflow: page writes held back until the capture FIFO overflows");
    capture(8'h0F, 100, 1'b0, final_state, start_frame, pages_written);
    #20000;
    force dut.u_control.capture_page_ready = 1'b0;
    #40000;
    release dut.u_control.capture_page_ready;
    #40000;
    read_register(3, value, status);
    read_progress(start_frame, pages_written);
    check(value == 32'hC && pages_written >= 1, "overflow ends the capture with samples lost",
          $sformatf("(status 0x%0h, %0d pages)", value, pages_written));
    check_capture("overflow pages whole", 8'h0F, start_frame, pages_written);
    device_clean("overflow");

    $display("case abort_before_start: an abort before the first frame start ends the capture with no page");
    while (frame_start_time.size() == 0 || $realtime - frame_start_time[$] > 2000.0 ||
           $realtime - frame_start_time[$] < 1000.0)
      #100;
    capture(8'h0F, 4, 1'b0, final_state, start_frame, pages_written);
    write_register(0, 2, status);
    #5000;
    read_register(3, value, status);
    read_progress(start_frame, pages_written);
    check(value == 32'd4 && pages_written == 0 && start_frame == 0, "abort_before_start aborted",
          $sformatf("(state %0d, %0d pages, start frame %0h)", value, pages_written, start_frame));
    capture(8'h0F, 2, 1'b1, final_state, start_frame, pages_written);
    check(final_state == 3'd3 && pages_written == 2, "capture after the early abort done", $sformatf("(state %0d)", final_state));
    check_capture("capture after the early abort data", 8'h0F, start_frame, 2);
    device_clean("abort_before_start");

    $display("case arm_during_readback: a capture armed while a block read runs");
    begin
      int wrong;
      logic [31:0] first [$];
      fill(0, 4096);
      pop_paused = 1'b1;
      readback_words.delete();
      access(1'b0, 1'b1, 24'd1000, '0, 256, status, value);
      armed_at = $realtime;
      capture(8'h33, 2, 1'b0, final_state, start_frame, pages_written);
      pop_paused = 1'b0;
      #200000;
      for (int i = 0; i < 256; i++)
        first.push_back(i < readback_words.size() ? readback_words[i] : 32'h0);
      wrong = compare_fill(24'd1000, first, 256);
      check(wrong == 0, "arm_during_readback readback", $sformatf("(%0d wrong)", wrong));
      read_register(3, value, status);
      read_progress(start_frame, pages_written);
      check(value == 32'd3, "arm_during_readback capture done", $sformatf("(state %0d)", value));
      check_capture("arm_during_readback capture", 8'h33, start_frame, 2);
    end
    device_clean("arm_during_readback");

    $display("case dsp_reset: a dsp reset in mid-capture aborts it, and the next capture is whole");
    capture(8'h0F, 100, 1'b0, final_state, start_frame, pages_written);
    #80000;
    write_register(2, 4, status);
    dsp_reset_request = 1'b1;
    #300;
    read_register(3, value, status);
    check(value == 32'd4, "dsp_reset aborts the capture", $sformatf("(state %0d)", value));
    dsp_reset_request = 1'b0;
    @(negedge dsp_reset);
    @(posedge clk_eth);
    write_register(0, 1, status);
    check(status == 3'd0 || status == 3'd1, "arm in the first cycle after the dsp reset ends",
          $sformatf("(status %0d)", status));
    if (status != 3'd0) begin
      #2000;
      write_register(0, 1, status);
    end
    begin
      realtime started;
      started = $realtime;
      do begin
        #5000;
        read_register(3, value, status);
      end while (value != 32'd3 && value != 32'd4 && $realtime - started < 1_000_000.0);
    end
    read_progress(start_frame, pages_written);
    check(value == 32'd3 && pages_written == 4, "capture after the dsp reset done", $sformatf("(state %0d)", value));
    check_capture("capture after the dsp reset data", 8'h0F, start_frame, 4);
    device_clean("dsp_reset");

    $display("case sdram_reset: an sdram reset stops a capture in mid-burst and reruns the power-up");
    capture(8'h0F, 100, 1'b0, final_state, start_frame, pages_written);
    #40000;
    wait (u_device.in_write_burst);
    #1000;
    changes_between_edges = 0;
    sdram_reset_request = 1'b1;
    begin
      bit quiet;
      pins_in_reset("sdram_reset", 40, quiet);
      check(quiet, "sdram_reset pins at deselect, CKE low, DQM high and DQ released from the third edge");
    end
    read_register(3, value, status);
    check(status == 3'd1, "status read in reset refused", $sformatf("(status %0d)", status));
    sdram_reset_request = 1'b0;
    @(posedge clk_eth);
    read_register(3, value, status);
    check(status == 3'd1 || (status == 3'd0 && value == 32'd5), "access in the first cycle after the release",
          $sformatf("(status %0d, value %0d)", status, value));
    wait_initialized();
    check(changes_between_edges == 0, "sdram_reset pins change only on clk_sdram edges",
          $sformatf("(%0d changes between edges)", changes_between_edges));
    check(u_device.init_sequences == 2, "power-up sequence rerun", $sformatf("(%0d)", u_device.init_sequences));
    read_register(3, value, status);
    check(value == 32'd0, "idle after the reset", $sformatf("(state %0d)", value));
    capture(8'h0F, 4, 1'b1, final_state, start_frame, pages_written);
    check(final_state == 3'd3 && pages_written == 4, "capture after the sdram reset done", $sformatf("(state %0d)", final_state));
    check_capture("capture after the sdram reset data", 8'h0F, start_frame, 4);
    device_clean("sdram_reset");

    $display("case sdram_reset_read: an sdram reset in the middle of a read burst");
    fill(0, 4096);
    readback_words.delete();
    access(1'b0, 1'b1, 24'd0, '0, 256, status, value);
    check(status == 3'd0, "block read before the reset accepted", $sformatf("(status %0d)", status));
    wait (u_device.in_read_burst);
    #1000;
    changes_between_edges = 0;
    sdram_reset_request = 1'b1;
    begin
      bit quiet;
      pins_in_reset("sdram_reset_read", 40, quiet);
      check(quiet, "sdram_reset_read pins at deselect, CKE low, DQM high and DQ released from the third edge");
    end
    sdram_reset_request = 1'b0;
    wait_initialized();
    check(changes_between_edges == 0, "sdram_reset_read pins change only on clk_sdram edges",
          $sformatf("(%0d changes between edges)", changes_between_edges));
    check(u_device.init_sequences == 3, "sdram_reset_read power-up sequence rerun", $sformatf("(%0d)", u_device.init_sequences));
    fill(0, 4096);
    block_read(24'd100, 256, status, words);
    check(status == 3'd0 && compare_fill(24'd100, words, 256) == 0,
          "block read after the sdram reset whole", $sformatf("(status %0d, %0d words)", status, words.size()));
    device_clean("sdram_reset_read");

    $display("case eth_reset: an eth reset in mid-readback flushes the readback FIFO");
    fill(0, 4096);
    pop_paused = 1'b1;
    access(1'b0, 1'b1, 24'd0, '0, 256, status, value);
    #5000;
    eth_reset_request = 1'b1;
    #300;
    check(!readback_open, "readback closed in the eth reset");
    eth_reset_request = 1'b0;
    pop_paused = 1'b0;
    @(posedge clk_eth);
    read_register(3, value, status);
    check(status == 3'd1 || status == 3'd0, "access in the first cycle after the release", $sformatf("(status %0d)", status));
    #2000;
    readback_words.delete();
    block_read(24'd300, 256, status, words);
    check(status == 3'd0 && compare_fill(24'd300, words, 256) == 0 && readback_words.size() == 256,
          "block read after the eth reset whole", $sformatf("(%0d words)", readback_words.size()));
    device_clean("eth_reset");

    $display("case cancel_at_activate: an eth reset closes the readback FIFO between the activate and the read");
    begin
      int hit_delay;
      int closed_before;
      hit_delay = -1;
      fill(0, 4096);
      for (int delay = 0; delay <= 30 && hit_delay < 0; delay++) begin
        closed_before = activates_closed_unused;
        fork
          access(1'b0, 1'b1, 24'd512, '0, 64, status, value, 2000);
          begin
            @(posedge dut.u_control.request_seen);
            #(real'(delay));
            eth_reset_request = 1'b1;
            #300;
            eth_reset_request = 1'b0;
          end
        join
        #3000;
        if (activates_closed_unused > closed_before)
          hit_delay = delay;
      end
      $display("  activate closed unused with the eth reset %0d ns after the request reached the sdram side", hit_delay);
      check(hit_delay >= 0, "cancel_at_activate reached", $sformatf("(%0d activates closed unused)", activates_closed_unused));
      readback_words.delete();
      block_read(24'd700, 256, status, words);
      check(status == 3'd0 && compare_fill(24'd700, words, 256) == 0,
            "block read after the cancelled activate whole", $sformatf("(status %0d, %0d words)", status, words.size()));
    end
    device_clean("cancel_at_activate");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hung run
  initial begin
    #3_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
