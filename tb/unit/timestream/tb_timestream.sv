// Timestream testbench

`timescale 1ns / 1ps

module tb_timestream #(parameter int N = 64);
  import readout_pkg::*;

  localparam int          WORDS      = 6 + 2 * N;
  localparam logic [31:0] BOARD_IP   = 32'hC0A8_0164;
  localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_0a;
  localparam logic [47:0] OTHER_MAC  = 48'h02_00_00_00_00_0b;

  // Two datagrams are lost to the eth reset during a FIFO write. In the stall, two go to
  // the packetizer's buffers and the FIFO takes as many whole datagrams as fit.
  localparam int          EXPECTED_DROPS = 2 + (3 * MODULES - 2 - 2048 / WORDS);

  string log_name = "timestream.log";
  int    log_file;
  int    passed = 0;
  int    failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // clocks
  logic clk_dsp = 1'b0;
  logic clk_eth = 1'b0;

  always #4.1667 clk_dsp = !clk_dsp;
  always #4.0003 clk_eth = !clk_eth;

  longint cycle = 0;

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  // resets
  logic power_up_reset = 1'b1;
  logic dsp_reset      = 1'b1;
  logic eth_reset      = 1'b1;
  logic eth_power_up_reset = 1'b1;

  // tap emulator and inputs
  logic              tap_valid = 1'b0;
  logic [2:0]        tap_module = '0;
  logic [6:0]        tap_detector = '0;
  logic [31:0]       tap_i = '0, tap_q = '0;
  logic [MODULES-1:0] tap_window_start = '0;
  logic [3:0]        frame_fault_flags = '0;
  logic              warm_up = 1'b1;
  logic              irig_time_valid = 1'b0;
  logic              irig_signal_lost = 1'b1;
  logic [24:0]       irig_seconds, irig_sample_count;

  // IRIG-B values follow the cycle count
  // Every stimulus changes on the falling edge, so no testbench process races the design's
  // rising edge, and a log entry gives the cycle in which a value is first seen.
  always @(negedge clk_dsp) begin
    irig_seconds      <= 25'(1000 + cycle / 120_000);
    irig_sample_count <= 25'((cycle / 6) % 20_000);
  end

  // table port
  logic        table_write_strobe = 1'b0, table_read_strobe = 1'b0;
  logic [15:0] table_address = '0;
  logic [31:0] table_write_data = '0;
  logic [31:0] table_read_data;
  logic        engine_write_strobe, engine_read_strobe;
  logic [15:0] engine_address;
  logic [31:0] engine_write_data;
  logic [31:0] engine_read_data;
  logic [31:0] engine_read_1;

  // answer engine reads two cycles after the strobe, as the engine's table does
  always @(posedge clk_dsp) begin
    engine_read_1    <= engine_read_strobe ? {16'h5a5a, engine_address} : engine_read_1;
    engine_read_data <= engine_read_1;
  end

  // units under test
  logic [47:0] frame_count;
  logic        frame_start;
  logic [3:0]  decimation_shift;
  logic        write_enable, write_commit, write_abort, write_open;
  logic [32:0] write_data;
  logic [11:0] write_free;
  logic [15:0] dropped_gray;
  logic        read_enable, read_valid, read_open;
  logic [32:0] read_data;
  logic [16:0] ramp_level = 17'd12_345;
  logic [3:0]  path_status = 4'b0101;

  dsp_registers registers (
    .clk                 (clk_dsp),
    .power_up_reset      (power_up_reset),
    .table_write_strobe  (table_write_strobe),
    .table_read_strobe   (table_read_strobe),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_data     (table_read_data),
    .engine_write_strobe (engine_write_strobe),
    .engine_read_strobe  (engine_read_strobe),
    .engine_address      (engine_address),
    .engine_write_data   (engine_write_data),
    .engine_read_data    (engine_read_data),
    .ramp_level          (ramp_level),
    .sample_path_status  (path_status),
    .frame_count         (frame_count),
    .irig_seconds        (irig_seconds),
    .irig_sample_count   (irig_sample_count),
    .irig_time_valid     (irig_time_valid),
    .irig_signal_lost    (irig_signal_lost),
    .decimation_shift    (decimation_shift)
  );

  frame_counter counter (
    .clk            (clk_dsp),
    .power_up_reset (power_up_reset),
    .window_start   (tap_window_start[0]),
    .frame_count    (frame_count),
    .frame_start    (frame_start)
  );

  timestream_decimator #(.DETECTORS_PER_MODULE(N)) decimator (
    .clk               (clk_dsp),
    .reset             (dsp_reset),
    .power_up_reset    (power_up_reset),
    .tap_valid         (tap_valid),
    .tap_module        (tap_module),
    .tap_detector      (tap_detector),
    .tap_i             (tap_i),
    .tap_q             (tap_q),
    .tap_window_start  (tap_window_start),
    .frame_count       (frame_count),
    .frame_start       (frame_start),
    .decimation_shift  (decimation_shift),
    .frame_fault_flags (frame_fault_flags),
    .warm_up           (warm_up),
    .irig_seconds      (irig_seconds),
    .irig_sample_count (irig_sample_count),
    .irig_time_valid   (irig_time_valid),
    .dropped_gray      (dropped_gray),
    .write_enable      (write_enable),
    .write_data        (write_data),
    .write_commit      (write_commit),
    .write_abort       (write_abort),
    .write_free        (write_free),
    .write_open        (write_open)
  );

  async_fifo #(.WIDTH(33), .ADDRESS_BITS(11)) fifo (
    .write_clock  (clk_dsp),
    .write_reset  (dsp_reset),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_commit (write_commit),
    .write_abort  (write_abort),
    .write_free   (write_free),
    .write_open   (write_open),
    .read_clock   (clk_eth),
    .read_reset   (eth_reset),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_valid   (read_valid),
    .read_open    (read_open)
  );

  logic        register_write = 1'b0;
  logic [15:0] register_address = '0;
  logic [31:0] register_data = '0;
  logic [47:0] register_host_mac = '0;
  logic [31:0] register_read_data;
  logic        stream_request, stream_grant = 1'b0, stream_done = 1'b0;
  logic [47:0] stream_destination_mac;
  logic [31:0] stream_destination_ip;
  logic [15:0] stream_source_port, stream_destination_port;
  logic [10:0] stream_length, stream_address = '0;
  logic [7:0]  stream_data;
  logic [15:0] status_stream_dropped;

  timestream_packetizer #(.DETECTORS_PER_MODULE(N)) packetizer (
    .clk_eth                   (clk_eth),
    .eth_reset                 (eth_reset),
    .eth_power_up_reset        (eth_power_up_reset),
    .board_ip                  (BOARD_IP),
    .read_enable               (read_enable),
    .read_data                 (read_data),
    .read_valid                (read_valid),
    .read_open                 (read_open),
    .stream_register_write     (register_write),
    .stream_register_address   (register_address),
    .stream_register_data      (register_data),
    .stream_register_host_mac  (register_host_mac),
    .stream_register_read_data (register_read_data),
    .stream_request            (stream_request),
    .stream_destination_mac    (stream_destination_mac),
    .stream_destination_ip     (stream_destination_ip),
    .stream_source_port        (stream_source_port),
    .stream_destination_port   (stream_destination_port),
    .stream_length             (stream_length),
    .stream_grant              (stream_grant),
    .stream_address            (stream_address),
    .stream_data               (stream_data),
    .stream_done               (stream_done),
    .dropped_gray              (dropped_gray),
    .status_stream_dropped     (status_stream_dropped)
  );

  // tap values, the same function as the checker's
  function automatic logic [31:0] mix(input longint count, input int module_number, input int detector,
                                      input int half);
    logic [31:0] x;
    if (detector == 0)
      return half == 0 ? 32'h7fff_ffff : 32'h8000_0000;
    if (detector == 1)
      return half == 0 ? 32'h8000_0000 : 32'h7fff_ffff;
    if (detector == 2)
      return count % 128 == 0 ? (half == 0 ? 32'd64 : -32'sd64) : 32'd0;
    if (detector == 3)
      return 32'd0;
    x = 32'(count) * 32'h9e37_79b1 + 32'(module_number) * 32'h85eb_ca77 + 32'(detector) * 32'hc2b2_ae3d
      + 32'(half) * 32'h27d4_eb2f;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  // run engine windows
  // Windows open every 192 cycles. After each dsp reset the order restarts at module 1,
  // because the new frame origin puts module 0's first frame last.
  longint tb_count = 0;
  int     next_module = 1;
  event   module0_window;

  initial begin
    @(negedge dsp_reset);
    forever begin
      repeat (40) @(negedge clk_dsp);
      next_module = 1;
      fork : windows
        begin
          @(posedge dsp_reset);
        end
        forever begin
          if (next_module == 0) begin
            tb_count++;
            -> module0_window;
          end
          $fwrite(log_file, "W %0d %0d %0d\n", cycle, next_module, tb_count);
          tap_window_start <= MODULES'(1) << next_module;
          @(negedge clk_dsp);
          tap_window_start <= '0;
          repeat (23) @(negedge clk_dsp);
          for (int d = 0; d < N; d++) begin
            tap_valid    <= 1'b1;
            tap_module   <= 3'(next_module);
            tap_detector <= 7'(d);
            tap_i        <= mix(tb_count, next_module, d, 0);
            tap_q        <= mix(tb_count, next_module, d, 1);
            @(negedge clk_dsp);
            tap_valid <= 1'b0;
            @(negedge clk_dsp);
          end
          repeat (192 - 24 - 2 * N) @(negedge clk_dsp);
          next_module = (next_module + 1) % MODULES;
        end
      join_any
      disable windows;
      tap_valid        <= 1'b0;
      tap_window_start <= '0;
      @(negedge dsp_reset);
    end
  end

  // wait for module 0's window of a hop, then an offset
  task automatic wait_hop(input longint hop, input int offset = 0);
    do
      @(module0_window);
    while (tb_count < hop);
    repeat (offset) @(negedge clk_dsp);
  endtask

  // log the conditions behind the flags
  task automatic set_conditions(input logic [3:0] faults, input logic warm, input logic time_valid);
    @(negedge clk_dsp);
    frame_fault_flags <= faults;
    warm_up           <= warm;
    irig_time_valid   <= time_valid;
    irig_signal_lost  <= !time_valid;
    $fwrite(log_file, "F %0d %0d\n", cycle, {!time_valid, warm, faults});
  endtask

  // drive module 0's warm-up status as the engine does, cleared at its frame 16
  int windows_since_reset = 0;

  always @(module0_window)
    if (warm_up) begin
      windows_since_reset = windows_since_reset + 1;
      if (windows_since_reset == 17)
        set_conditions(frame_fault_flags, 1'b0, irig_time_valid);
    end

  // dsp table port access
  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_dsp);
    table_write_strobe <= 1'b1;
    table_address      <= address;
    table_write_data   <= data;
    if (address == 16'h3010)
      $fwrite(log_file, "D %0d %0d\n", cycle, data);
    @(negedge clk_dsp);
    table_write_strobe <= 1'b0;
  endtask

  // read two cycles after the strobe, as the table port does
  task automatic table_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_dsp);
    table_read_strobe <= 1'b1;
    table_address     <= address;
    @(negedge clk_dsp);
    table_read_strobe <= 1'b0;
    @(negedge clk_dsp);
    data = table_read_data;
  endtask

  // eth register access
  task automatic register_set(input logic [15:0] address, input logic [31:0] data,
                              input logic [47:0] host_mac = HOST_MAC);
    @(negedge clk_eth);
    register_write    <= 1'b1;
    register_address  <= address;
    register_data     <= data;
    register_host_mac <= host_mac;
    $fwrite(log_file, "G %0d %0d %0d %0d\n", cycle, address, data, host_mac);
    @(negedge clk_eth);
    register_write <= 1'b0;
  endtask

  task automatic register_get(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_eth);
    register_address <= address;
    @(negedge clk_eth);
    data = register_read_data;
  endtask

  task automatic configure(input logic [7:0] enables, input logic [31:0] ip, input logic [15:0] port);
    register_set(16'h0001, ip);
    register_set(16'h0002, 32'(port));
    register_set(16'h0000, 32'(enables));
  endtask

  // MAC model
  // Requests are granted after a gap that sometimes stands for a full-length register reply
  // already on the wire. The payload is read one byte per cycle, data two cycles behind the
  // address, and done follows the frame's overhead.
  logic   mac_stalled = 1'b0;
  int unsigned mac_seed = 7;
  int     datagrams_seen = 0;
  int     protocol_errors = 0;

  initial begin
    byte unsigned payload [];
    logic [47:0]  mac;
    logic [31:0]  ip;
    logic [15:0]  source_port, port;
    logic [10:0]  length;
    longint       grant_cycle;
    string        text;
    forever begin
      @(negedge clk_eth);
      if (eth_reset || !stream_request || mac_stalled)
        continue;
      mac_seed = mac_seed * 1103515245 + 12345;
      repeat ((mac_seed >> 16) % 4 == 0 ? 1538 : 30 + (mac_seed >> 16) % 64) @(negedge clk_eth);
      if (eth_reset || !stream_request)
        continue;
      mac         = stream_destination_mac;
      ip          = stream_destination_ip;
      source_port = stream_source_port;
      port        = stream_destination_port;
      length      = stream_length;
      grant_cycle = cycle;
      stream_grant <= 1'b1;
      @(negedge clk_eth);
      stream_grant <= 1'b0;
      payload = new[length];
      for (int a = 0; a < length + 2; a++) begin
        if (a >= 2)
          payload[a - 2] = stream_data;
        if (a < length)
          stream_address <= 11'(a);
        if (!stream_request || stream_destination_mac != mac || stream_destination_ip != ip
            || stream_destination_port != port)
          protocol_errors++;
        @(negedge clk_eth);
        if (eth_reset)
          break;
      end
      if (eth_reset) begin
        $fwrite(log_file, "C %0d\n", cycle);
        continue;
      end
      repeat (66) @(negedge clk_eth);
      if (eth_reset) begin
        $fwrite(log_file, "C %0d\n", cycle);
        continue;
      end
      stream_done <= 1'b1;
      @(negedge clk_eth);
      stream_done <= 1'b0;
      text = "";
      foreach (payload[i])
        text = {text, $sformatf("%02x", payload[i])};
      $fwrite(log_file, "X %0d %0d %0d %0d %0d %0d %0d %s\n", cycle, grant_cycle, mac, ip,
              source_port, port, length, text);
      datagrams_seen++;
      if (datagrams_seen % 40 == 0)
        $display("tb: %0d datagrams received, hop %0d", datagrams_seen, tb_count);
    end
  end

  // check the frame counter against the windows
  int counter_errors = 0;
  int counter_checks = 0;

  always @(negedge clk_dsp)
    if (frame_start) begin
      counter_checks++;
      if (frame_count != 48'(tb_count))
        counter_errors++;
    end

  // scenario
  logic [31:0] value;
  logic [47:0] frame_before;
  longint      event_start;

  initial begin
    if ($value$plusargs("log=%s", log_name))
      ;
    log_file = $fopen(log_name, "w");
    $fwrite(log_file, "N %0d\n", N);
    $fwrite(log_file, "F 0 %0d\n", 6'b110000);
    $display("tb: power-up");
    repeat (20) @(negedge clk_dsp);
    power_up_reset <= 1'b0;
    repeat (10) @(negedge clk_dsp);
    $fwrite(log_file, "R 0 %0d\n", cycle);
    dsp_reset <= 1'b0;
    @(negedge clk_eth);
    eth_reset <= 1'b0;
    eth_power_up_reset <= 1'b0;
    $fwrite(log_file, "E 0 %0d\n", cycle);

    // register reset values and passes
    register_get(16'h0002, value);
    check(value == 32'd4951, "destination port resets to 4951");
    register_get(16'h0003, value);
    check(value == BOARD_IP, "board address reads the board_ip input");
    table_read(16'h3010, value);
    check(value == 32'd9, "decimation resets to 9");
    table_read(16'h3001, value);
    check(value == 32'h5, "sample-path status reads through");
    table_read(16'h3000, value);
    check(value == 32'd12_345, "ramp level reads through");
    table_read(16'h0123, value);
    check(value == 32'h5a5a_0123, "engine addresses read through the engine");
    table_write(16'h3010, 32'd3);
    table_read(16'h3010, value);
    check(value == 32'd7, "decimation 3 is stored as 7");
    table_write(16'h3010, 32'hffff_fff9);
    table_read(16'h3010, value);
    check(value == 32'd11, "decimation 0xfffffff9 is stored as 11");
    table_write(16'h3010, 32'd7);
    configure(8'b1101_1111, 32'hc0a8_010a, 16'd5000);
    register_get(16'h0004, value);
    check(value == 32'(HOST_MAC[47:32]), "destination write loads the host MAC, high half");
    register_get(16'h0005, value);
    check(value == HOST_MAC[31:0], "destination write loads the host MAC, low half");
    set_conditions(4'b1000, 1'b1, 1'b0);

    // run at D = 128 and set the time valid inside the first frame
    wait_hop(50, 100);
    set_conditions(4'b0000, warm_up, 1'b0);
    wait_hop(200, 100);
    set_conditions(4'b0000, warm_up, 1'b1);
    wait_hop(300, 100);
    $display("tb: D = 512 from hop %0d", tb_count);
    table_read(16'h3006, value);
    check(value == 32'd0, "IRIG-B status reads valid");
    table_read(16'h3004, value);
    check(value == 32'(irig_seconds), "IRIG-B seconds read through");
    table_write(16'h3010, 32'd9);

    // raise a fault for a short time inside the D = 512 frame
    wait_hop(600, 300);
    set_conditions(4'b0010, warm_up, 1'b1);
    wait_hop(601, 300);
    set_conditions(4'b0000, warm_up, 1'b1);

    // raise another for 20 cycles between two window openings
    wait_hop(650, 40);
    set_conditions(4'b0100, warm_up, 1'b1);
    repeat (20) @(negedge clk_dsp);
    set_conditions(4'b0000, warm_up, 1'b1);

    // read the frame counter in two halves
    table_read(16'h3002, value);
    frame_before = {16'd0, value};
    table_read(16'h3003, value);
    check(value == 32'd0 && frame_before[31:0] == 32'(tb_count), "frame counter reads in two halves");

    wait_hop(700, 300);
    $display("tb: D = 256 from hop %0d", tb_count);
    table_write(16'h3010, 32'd8);
    wait_hop(1100, 300);
    $display("tb: multicast destination from hop %0d", tb_count);
    register_set(16'h0001, 32'hef01_0203, OTHER_MAC);

    // dsp reset while module 3 writes its datagram
    wait_hop(1536, 3 * 192 + 60);
    $display("tb: dsp reset at hop %0d", tb_count);
    event_start = cycle;
    dsp_reset <= 1'b1;
    windows_since_reset = 0;
    set_conditions(frame_fault_flags, 1'b1, irig_time_valid);
    repeat (500) @(negedge clk_dsp);
    $fwrite(log_file, "R %0d %0d\n", event_start, cycle);
    dsp_reset <= 1'b0;
    check(frame_count == 48'(tb_count), "frame counter holds through a dsp reset");
    table_read(16'h3010, value);
    check(value == 32'd8, "decimation keeps its value through a dsp reset");

    wait_hop(2000, 300);
    $display("tb: D = 128 from hop %0d", tb_count);
    table_write(16'h3010, 32'd7);
    register_set(16'h0001, 32'hc0a8_010a);

    // eth reset while the MAC sends
    wait_hop(2049, 500);
    $display("tb: eth reset during a send at hop %0d", tb_count);
    @(negedge clk_eth);
    event_start = cycle;
    eth_reset <= 1'b1;
    repeat (100) @(negedge clk_eth);
    $fwrite(log_file, "E %0d %0d\n", event_start, cycle);
    eth_reset <= 1'b0;
    register_get(16'h0000, value);
    check(value == 32'h0000_00df, "module enable keeps its value through an eth reset");
    register_get(16'h0001, value);
    check(value == 32'hc0a8_010a, "destination keeps its value through an eth reset");
    register_get(16'h0002, value);
    check(value == 32'd5000, "port keeps its value through an eth reset");

    // eth reset while module 3 writes its datagram
    wait_hop(2176, 3 * 192 + 60);
    $display("tb: eth reset during a FIFO write at hop %0d", tb_count);
    @(negedge clk_eth);
    event_start = cycle;
    eth_reset <= 1'b1;
    repeat (240) @(negedge clk_eth);
    $fwrite(log_file, "E %0d %0d\n", event_start, cycle);
    eth_reset <= 1'b0;
    @(negedge clk_eth);
    check(status_stream_dropped == decimator.dropped && status_stream_dropped != 0,
          $sformatf("status_stream_dropped reads %0d in the first cycle after an eth reset, %0d counted",
                    status_stream_dropped, decimator.dropped));
    configure(8'b1111_1111, 32'hc0a8_010a, 16'd5000);

    // stall the MAC over two and a half frames
    wait_hop(2200, 300);
    $display("tb: MAC stalled at hop %0d", tb_count);
    event_start = cycle;
    mac_stalled = 1'b1;
    wait_hop(2600, 300);
    $fwrite(log_file, "S %0d %0d\n", event_start, cycle);
    mac_stalled = 1'b0;
    $display("tb: MAC resumed at hop %0d", tb_count);

    // dsp reset 16 hops before a frame start, which then holds module 0's last warm-up window
    wait_hop(2672, 2 * 192 + 100);
    $display("tb: dsp reset at hop %0d", tb_count);
    event_start = cycle;
    dsp_reset <= 1'b1;
    windows_since_reset = 0;
    set_conditions(frame_fault_flags, 1'b1, irig_time_valid);
    repeat (300) @(negedge clk_dsp);
    $fwrite(log_file, "R %0d %0d\n", event_start, cycle);
    dsp_reset <= 1'b0;

    wait_hop(2850, 0);
    check(status_stream_dropped == 16'(EXPECTED_DROPS),
          $sformatf("status_stream_dropped reads %0d, %0d expected", status_stream_dropped, EXPECTED_DROPS));
    check(counter_errors == 0 && counter_checks > 2000,
          $sformatf("frame counter follows module 0's windows (%0d checked)", counter_checks));
    check(protocol_errors == 0, "request and destination held from grant to done");
    $fwrite(log_file, "Z %0d\n", cycle);
    $fclose(log_file);
    $display("tb: %0d datagrams received", datagrams_seen);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
