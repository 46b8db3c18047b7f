// Readout top-level testbench

`timescale 1ps/1ps

`include "probes.svh"

module tb_top #(
  parameter int DETECTORS = 68,  // readout_pkg::DETECTORS, set with -G for the 64-detector build
  // A second of the confirmation timer lasts 5 us, so its 600 s run out in 3 ms. A case whose
  // host needs the CRC of a full slot before the confirm sets a longer second with -G.
  parameter int FLASH_SECOND_CYCLES = 625
);
  localparam int FRAME_PS = 50008;          // 20 MHz less 160 ppm, a multiple of 28 ps
  localparam int REFERENCE_PS = 2 * FRAME_PS;
  localparam int IRIG_SAMPLES_PER_BIT = 200;   // a 1 ms IRIG-B frame, the decoder built to match
  localparam int IRIG_START_SECONDS = 17_280_000;

  // case settings
  longint samples = 8000;
  int     pass = 1;
  string  vector_folder = "";
  string  record_path = "record.txt";
  string  capture_path = "capture.txt";
  int     dco_phase_ps = 0;
  int     lane_skew_ps [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint reset_dsp_at = -1;
  longint reset_adc_bit_at = -1;
  longint clock_stop_at = -1;
  longint clock_stop_samples = 2000;
  longint reference_loss_at = -1;
  longint reference_loss_samples = 20000;
  longint progress_every = 4000;
  longint local_ppm = 25;
  longint reset_dac_at = -1;
  longint reset_dsp_samples = 4;
  longint reset_eth_samples = 20;
  longint reset_sdram_samples = 200;
  longint reset_eth_at = -1;
  longint reset_sdram_at = -1;

  // board clocks
  logic clk25 = 1'b0;
  logic reference = 1'b0;
  logic reference_running = 1'b1;

  always #(REFERENCE_PS / 2) reference = reference_running ? ~reference : 1'b0;

  // Step the local oscillator on a femtosecond count, so an offset of a few ppm is exact. A
  // stopped oscillator finishes its high half and then stays low, and it starts again on its
  // own grid with a rising edge, so no pulse is ever shorter than a half period.
  logic local_running = 1'b1;

  initial begin
    longint edge_fs;
    void'($value$plusargs("local_ppm=%d", local_ppm));
    edge_fs = 0;
    forever begin
      edge_fs += (40_000_000 + 40 * local_ppm) / 2;
      #(edge_fs / 1000 - $time) clk25 = local_running ? ~clk25 : 1'b0;
    end
  end

  // board wires
  wire  [7:0]        adc_data;
  wire               adc_dco;
  wire               adc_fco;
  wire               adc_csb, adc_sclk;
  wire               adc_sdio;
  wire               synth_csb, synth_sclk, synth_sdi, synth_sdo, synth_lock;
  wire  [7:0][15:0]  dac_data;
  wire  [7:0]        dac_clk;
  wire               sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]        sdram_ba;
  wire  [12:0]       sdram_a;
  wire  [3:0]        sdram_dqm;
  wire  [31:0]       sdram_dq;
  wire               rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]        rgmii_txd;
  wire               rgmii_rxc, rgmii_rx_ctl;
  wire  [3:0]        rgmii_rxd;
  wire               mdc, mdio, phy_reset_n;
  wire  [3:0]        led;
  wire               flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  tri1               reload_n;

  logic clock_stopped = 1'b0;
  logic clock_running;
  logic test_pattern, twos_complement;
  longint adc_index;

  pullup (adc_sdio);
  pullup (mdio);

  synth_device u_synth (
    .csb               (synth_csb),
    .sclk              (synth_sclk),
    .sdi               (synth_sdi),
    .sdo               (synth_sdo),
    .reference_running (reference_running),
    .force_stop        (clock_stopped),
    .lock              (synth_lock),
    .clock_running     (clock_running)
  );

  adc_spi_device u_adc_spi (
    .csb             (adc_csb),
    .sclk            (adc_sclk),
    .sdio            (adc_sdio),
    .test_pattern    (test_pattern),
    .twos_complement (twos_complement)
  );

  adc_device #(.FRAME_PS(FRAME_PS), .MAX_SAMPLES(2_097_152)) u_adc (
    .running         (clock_running),
    .test_pattern    (test_pattern),
    .twos_complement (twos_complement),
    .dco_phase_ps    (dco_phase_ps),
    .lane_skew_ps    (lane_skew_ps),
    .data            (adc_data),
    .dco             (adc_dco),
    .fco             (adc_fco),
    .frame_index     (adc_index)
  );

  readout_top #(
    .DETECTORS        (DETECTORS),
    .GOOD_CYCLES      (2500),
    .SAMPLES_PER_BIT  (IRIG_SAMPLES_PER_BIT),
    .PHY_RESET_CYCLES (1250),
    // the build word that the flash cases' update files carry
    .BUILD_COMMIT     (32'h1234_5678)
    ,
    // The save retries for 2 ms, longer than a restart of the sample path with its lane training.
    .FLASH_CONFIRM_SECONDS     (600),
    .FLASH_SECOND_CYCLES       (FLASH_SECOND_CYCLES),
    .FLASH_BUSY_TIMEOUT_CYCLES (125_000),
    .FLASH_RETRY_CYCLES        (250_000),
    .FLASH_RAMP_WAIT_CYCLES    (250_000),
    .FLASH_REPLY_WAIT_CYCLES   (125_000)
  ) dut (
    .adc_data     (adc_data),
    .adc_dco      (adc_dco),
    .adc_fco      (adc_fco),
    .adc_csb      (adc_csb),
    .adc_sclk     (adc_sclk),
    .adc_sdio     (adc_sdio),
    .ref_10mhz    (reference),
    .clk25        (clk25),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .synth_csb    (synth_csb),
    .synth_sclk   (synth_sclk),
    .synth_sdi    (synth_sdi),
    .synth_sdo    (synth_sdo),
    .synth_lock   (synth_lock),
    .irig_b       (irig_b),
    .led          (led),
    .dac_data     (dac_data),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .reload_n     (reload_n),
    .dac_clk      (dac_clk)
  );

  // PHY and host, the host waiting for the sequencer to reach step 8 as it would by polling
  wire sample_path_ready = `SEQUENCER_STATE == 4'd8;

  rgmii_phy u_phy (
    .phy_reset_n  (phy_reset_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .sample_index (adc_index),
    .triggers     ({7'b0, sample_path_ready}),
    .host_events  (host_events)
  );

  wire [7:0] host_events;

  // Configuration flash, with the FPGA reload on PROGRAMN
  logic flash_clock;
  logic reload_seen = 1'b0;

  assign flash_clock = `FLASH_CLOCK;

  pullup (flash_miso);

  spi_flash u_flash (
    .cs_n   (flash_cs_n),
    .sclk   (flash_clock),
    .mosi   (flash_mosi),
    .miso   (flash_miso),
    .wp_n   (flash_wp_n),
    .hold_n (flash_hold_n),
    .reload (reload_seen)
  );

  // PROGRAMN against the ramp and the chip select
  longint ramp_zero_since = -1;
  longint first_ramp = -1;
  longint eth_released_at = -1;

  always @(`RAMP_LEVEL) begin
    if (`RAMP_LEVEL != 0 && ramp_zero_since >= 0 && adc_index > 0 && first_ramp < 0) begin
      first_ramp = adc_index;
      $display("tb_top: first ramp at sample %0d, %0.1f us after power-up", adc_index, $realtime / 1.0e6);
    end
    if (`RAMP_LEVEL == 0 && ramp_zero_since < 0) ramp_zero_since = adc_index;
    if (`RAMP_LEVEL != 0) ramp_zero_since = -1;
  end

  always @(negedge reload_n) begin
    if ($time > 0 && !reload_seen) begin
      reload_seen = 1'b1;
      $display("tb_top: PROGRAMN fell at %0d ps, sample %0d, ramp level %0d, zero since sample %0d, flash chip select %b",
               $time, adc_index, `RAMP_LEVEL, ramp_zero_since, flash_cs_n);
    end
  end

  always @(reload_n)
    if ($time > 0 && reload_n !== 1'b0 && reload_n !== 1'b1)
      $display("tb_top: error: PROGRAMN driven to %b at sample %0d", reload_n, adc_index);

  // Resets that the host asks for in the middle of its requests
  always @(host_events[0]) if ($time > 100) begin
    $display("tb_top: resetting eth alone at sample %0d, from the host", adc_index);
    fork pulse_eth_reset(); join_none
  end

  always @(host_events[1]) if ($time > 100) begin
    $display("tb_top: resetting sdram alone at sample %0d, from the host", adc_index);
    fork pulse_sdram_reset(); join_none
  end

  always @(host_events[2]) if ($time > 100) begin
    $display("tb_top: resetting dsp alone at sample %0d, from the host", adc_index);
    fork pulse_dsp_reset(); join_none
  end

  // SDRAM and IRIG-B source
  string  sdram_path = "";
  int     sdram_file = 0;
  int     sdram_violations;
  longint sdram_words_written;
  longint sdram_refreshes;
  logic   sdram_initialized;

  sdram_device u_sdram (
    .clk           (sdram_clk),
    .cke           (sdram_cke),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .a             (sdram_a),
    .dqm           (sdram_dqm),
    .dq            (sdram_dq),
    .reset         (`SDRAM_RESET === 1'b1),
    .file          (sdram_file),
    .violations    (sdram_violations),
    .words_written (sdram_words_written),
    .refreshes     (sdram_refreshes),
    .initialized   (sdram_initialized)
  );

  string  irig_path = "";
  int     irig_file = 0;
  logic   irig_enable = 1'b1;
  logic [1:0] irig_fault = 2'd0;
  longint irig_stop_at = -1;
  longint irig_stop_samples = 0;
  longint irig_marks, irig_mark_ps;
  int     irig_mark_seconds;
  logic   irig_mark_good;
  logic   irig_b;

  irig_source #(
    .SAMPLES_PER_BIT (IRIG_SAMPLES_PER_BIT),
    .SAMPLE_PS       (FRAME_PS),
    .START_SECONDS   (IRIG_START_SECONDS)
  ) u_irig (
    .enable       (irig_enable),
    .fault        (irig_fault),
    .file         (irig_file),
    .irig_b       (irig_b),
    .marks        (irig_marks),
    .mark_ps      (irig_mark_ps),
    .mark_seconds (irig_mark_seconds),
    .mark_good    (irig_mark_good)
  );

  int capture_file = 0;
  int record_file = 0;

  dac_monitor #(.FRAME_PS(FRAME_PS)) u_dac_monitor (
    .data  (dac_data),
    .clock (dac_clk),
    .file  (capture_file)
  );

  // sample-path observation in the dsp domain
  longint presented = 0;
  realtime first_presented_at = 0;
  longint origin = -1;
  longint epoch = 0;
  logic   dsp_in_reset = 1'b1;
  logic   allowed_seen = 1'b0;
  logic [13:0] first_samples [8][8];

  // timestream flag conditions: time invalid in bit 5, fault flags in bits 3 to 0
  logic [3:0] decimation_seen = 4'd9;
  logic [5:0] conditions_seen = 6'h20;
  logic       frame_start_seen = 1'b0;

  function automatic logic [5:0] conditions();
    return {~`IRIG_TIME_VALID, 1'b0, `FRAME_FAULT_FLAGS};
  endfunction

  function automatic longint current_index();
    return origin < 0 ? -1 : origin + presented - 1;
  endfunction

  // find the ADC index of the first sample after a reset from samples 8 to 15 of the
  // epoch, since the first few can still carry the training pattern
  function automatic longint find_origin();
    for (longint candidate = adc_index; candidate > adc_index - 24 && candidate >= 8; candidate--) begin
      logic match;
      match = 1'b1;
      for (int offset = 0; offset < 8; offset++)
        for (int lane = 0; lane < 8; lane++)
          if (u_adc.sample_code(candidate + offset, lane) != first_samples[offset][lane]) match = 1'b0;
      if (match) return candidate - 8;
    end
    return -1;
  endfunction

  always @(posedge `DSP_CLOCK) begin
    if (`DSP_RESET) begin
      if (!dsp_in_reset && record_file != 0)
        $fdisplay(record_file, "reset %0d %0d", adc_index, `SLOT);
      dsp_in_reset <= 1'b1;
      presented <= 0;
      origin <= -1;
    end else begin
      dsp_in_reset <= 1'b0;
      if (`SAMPLE_VALID) begin
        if (presented == 0) first_presented_at = $realtime;
        if (presented >= 8 && presented < 16)
          for (int lane = 0; lane < 8; lane++) first_samples[presented - 8][lane] = `SAMPLES[lane];
        presented <= presented + 1;
        if (presented == 15) begin
          origin <= find_origin();
          epoch <= epoch + 1;
          if (record_file != 0) $fdisplay(record_file, "origin %0d", find_origin());
          if (record_file != 0) $fdisplay(record_file, "counter %0d", `FRAME_COUNT);
          if (find_origin() >= 0)
            $display("tb_top: epoch %0d: sample %0d reached the sample path %0.3f periods after its FCO edge",
                     epoch, find_origin(), (first_presented_at - real'(find_origin() + 1) * FRAME_PS) / FRAME_PS);
          if (find_origin() < 0) begin
            $display("tb_top: error: origin of epoch %0d not found near sample %0d", epoch, adc_index);
            for (int offset = 0; offset < 8; offset++)
              $display("tb_top:   presented %0d: %04h %04h, codes at %0d: %04h %04h", offset,
                       first_samples[offset][0], first_samples[offset][1], adc_index - 12 + offset,
                       u_adc.sample_code(adc_index - 12 + offset, 0), u_adc.sample_code(adc_index - 12 + offset, 1));
          end
        end
      end
      if (`OUTPUTS_ALLOWED_DSP !== allowed_seen) begin
        allowed_seen <= `OUTPUTS_ALLOWED_DSP;
        note("allowed", $sformatf("%0d %0d", `SLOT, `OUTPUTS_ALLOWED_DSP));
      end
      if (`TABLE_WRITE_STROBE)
        note("table", $sformatf("%0d %04h %08h", `SLOT, `TABLE_ADDRESS, `TABLE_WRITE_DATA));
      if (`DECIMATION !== decimation_seen) begin
        decimation_seen <= `DECIMATION;
        note("ratio", $sformatf("%0d %0d %0d", `SLOT, `FRAME_COUNT, `DECIMATION));
      end
      frame_start_seen <= `FRAME_START;
      if (frame_start_seen && record_file != 0)
        $fdisplay(record_file, "hop %0d %0d", `FRAME_COUNT, $time);
      if (conditions() !== conditions_seen) begin
        conditions_seen <= conditions();
        note("condition", $sformatf("%0d %0d", `SLOT, conditions()));
      end
      if (`SAMPLE_VALID && presented == 15) flush_notes();
    end
  end

  // events are numbered by the last sample presented, so those seen before the origin is
  // known wait in a queue with their count
  string  pending_kind [$];
  string  pending_text [$];
  longint pending_count [$];

  function automatic void note(string kind, string text);
    if (origin >= 0) begin
      if (record_file != 0) $fdisplay(record_file, "%s %0d %s", kind, current_index(), text);
    end else begin
      pending_kind.push_back(kind);
      pending_text.push_back(text);
      pending_count.push_back(presented);
    end
  endfunction

  // Follow each dsp-space access for the order checks. An access is strobed three dsp cycles
  // after its request is first sampled high, and a read held behind queued table writes that
  // much later. The engine reads a module's table entries for 2 + 2 x DETECTORS cycles from
  // the cycle that marks its window.
  localparam int WINDOW_READ_CYCLES = 2 + 2 * DETECTORS;

  longint      dsp_cycle = 0;
  longint      request_rise = 0;
  logic        request_previous = 1'b0;
  longint      window_age [8] = '{default: 1 << 20};
  longint      write_check_at = -1;
  string       write_text;

  always @(posedge `DSP_CLOCK) begin
    logic [2:0] module_index;
    longint     age;
    dsp_cycle <= dsp_cycle + 1;
    request_previous <= `TABLE_REQUEST;
    if (`TABLE_REQUEST && !request_previous) request_rise <= dsp_cycle;
    for (int m = 0; m < 8; m++) window_age[m] <= `WINDOW_START[m] ? 1 : window_age[m] + 1;

    // a write is queued if the hold flag is still up three cycles after it
    if (`TABLE_WRITE_STROBE) begin
      module_index = `TABLE_ADDRESS[12:10];
      age = `WINDOW_START[module_index] ? 0 : window_age[module_index];
      write_text = $sformatf("%04h %08h %0d", `TABLE_ADDRESS, `TABLE_WRITE_DATA,
                             `TABLE_ADDRESS < 16'h2000 && `TABLE_ADDRESS[2:0] <= 3'd4 && age < WINDOW_READ_CYCLES);
      write_check_at <= dsp_cycle + 3;
    end
    if (dsp_cycle == write_check_at) note("write", $sformatf("%s %0d", write_text, `TABLE_READ_HOLD));
    if (`TABLE_READ_STROBE) note("read", $sformatf("%04h %0d", `TABLE_ADDRESS, dsp_cycle - request_rise - 3));
  end

  function automatic void flush_notes();
    longint found;
    found = find_origin();
    while (pending_text.size() > 0) begin
      string kind, text;
      longint count;
      kind = pending_kind.pop_front();
      text = pending_text.pop_front();
      count = pending_count.pop_front();
      if (record_file != 0) $fdisplay(record_file, "%s %0d %s", kind, found < 0 ? -1 : found + count - 1, text);
    end
  endfunction

  // scenario
  initial begin
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("pass=%d", pass));
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("record=%s", record_path));
    void'($value$plusargs("capture=%s", capture_path));
    void'($value$plusargs("dco_phase=%d", dco_phase_ps));
    void'($value$plusargs("reset_dsp_at=%d", reset_dsp_at));
    void'($value$plusargs("reset_adc_bit_at=%d", reset_adc_bit_at));
    void'($value$plusargs("clock_stop_at=%d", clock_stop_at));
    void'($value$plusargs("clock_stop_samples=%d", clock_stop_samples));
    void'($value$plusargs("reference_loss_at=%d", reference_loss_at));
    void'($value$plusargs("reference_loss_samples=%d", reference_loss_samples));
    void'($value$plusargs("progress=%d", progress_every));
    void'($value$plusargs("reset_dac_at=%d", reset_dac_at));
    void'($value$plusargs("reset_dsp_samples=%d", reset_dsp_samples));
    void'($value$plusargs("reset_eth_samples=%d", reset_eth_samples));
    void'($value$plusargs("reset_sdram_samples=%d", reset_sdram_samples));
    void'($value$plusargs("reset_eth_at=%d", reset_eth_at));
    void'($value$plusargs("reset_sdram_at=%d", reset_sdram_at));
    for (int lane = 0; lane < 8; lane++) begin
      string name;
      name = $sformatf("skew%0d=%%d", lane);
      void'($value$plusargs(name, lane_skew_ps[lane]));
    end

    // A single pass has no vectors and keeps the first pass's hashed codes, because its run
    // can outlast the code memory.
    if (pass == 2 && vector_folder != "") u_adc.load_codes({vector_folder, "/adc.hex"}, samples);
    void'($value$plusargs("sdram_record=%s", sdram_path));
    void'($value$plusargs("irig_record=%s", irig_path));
    void'($value$plusargs("irig_stop_at=%d", irig_stop_at));
    void'($value$plusargs("irig_stop_samples=%d", irig_stop_samples));
    if (sdram_path != "") sdram_file = $fopen(sdram_path, "w");
    if (irig_path != "") irig_file = $fopen(irig_path, "w");
    record_file = $fopen(record_path, "w");
    if (!$test$plusargs("no_capture")) capture_file = $fopen(capture_path, "w");
    $display("tb_top: pass %0d, %0d samples, DCO phase %0d ps", pass, samples, dco_phase_ps);

  end

  // First host-port access after each release of the dsp domain, in eth cycles
  realtime dsp_ready_at = -1;
  logic    dsp_access_seen = 1'b1;
  longint  dsp_reset_ended_at = 0;

  always @(posedge `DSP_READY) begin
    dsp_ready_at = $realtime;
    dsp_access_seen = 1'b0;
    dsp_reset_ended_at = adc_index;
  end

  always @(posedge `HOST_REQUEST) begin
    if (!dsp_access_seen && dsp_ready_at >= 0) begin
      dsp_access_seen = 1'b1;
      $display("tb_top: first dsp access %0d eth cycles after the reset ended at sample %0d",
               longint'(($realtime - dsp_ready_at) / 8000.0), dsp_reset_ended_at);
    end
  end

  // First snapshot access after each sdram reset, and the eth_rx and eth releases
  realtime sdram_ready_at = -1;
  logic    sdram_access_seen = 1'b1;
  longint  sdram_reset_ended_at = 0;

  always @(negedge `SDRAM_RESET) begin
    sdram_ready_at = $realtime;
    sdram_access_seen = 1'b0;
    sdram_reset_ended_at = adc_index;
  end

  always @(posedge `SNAPSHOT_REQUEST) begin
    if (!sdram_access_seen && sdram_ready_at >= 0) begin
      sdram_access_seen = 1'b1;
      $display("tb_top: first sdram access %0d eth cycles after the reset ended at sample %0d",
               longint'(($realtime - sdram_ready_at) / 8000.0), sdram_reset_ended_at);
    end
  end

  // Log each arm that the snapshot port takes
  always @(posedge `SNAPSHOT_ACKNOWLEDGE)
    if (`SNAPSHOT_WRITE && !`SNAPSHOT_BLOCK && `SNAPSHOT_ADDRESS == 24'd0 && `SNAPSHOT_DATA == 32'd1)
      $display("tb_top: snapshot arm acknowledged with status %0d at sample %0d", `SNAPSHOT_STATUS, adc_index);

  always @(`ETH_RX_READY)
    if (`ETH_RX_READY) $display("tb_top: eth_rx ready at sample %0d", adc_index);
    else $display("tb_top: eth_rx in reset at sample %0d", adc_index);

  always @(`ETH_RESET)
    if (`ETH_RESET) $display("tb_top: eth in reset at sample %0d", adc_index);
    else $display("tb_top: eth released at sample %0d", adc_index);

  // LED 0 against step 8 of the sequencer one eth cycle earlier, once the eth domain runs
  longint led_mismatches = 0;
  logic   step_8_seen = 1'b0;

  always @(posedge `ETH_CLOCK) begin
    if (`ETH_RESET === 1'b0 && led[0] !== step_8_seen) led_mismatches++;
    step_8_seen <= sample_path_ready;
  end

  // training outcome
  always @(posedge `TRAIN_ACKNOWLEDGE)
    $display("tb_top: lane training done at sample %0d, lanes good %b", adc_index, `LANE_OK);

  // time from a stopped sample clock to midscale on every bus
  realtime stopped_at = 0;
  logic    midscale_reported = 1'b0;

  always @(posedge clk25) begin
    if (clock_stopped && !midscale_reported) begin
      logic all_midscale;
      if (stopped_at == 0) stopped_at = $realtime;
      all_midscale = 1'b1;
      for (int bus = 0; bus < 8; bus++)
        if (dac_data[bus] !== 16'h8000) all_midscale = 1'b0;
      if (all_midscale) begin
        midscale_reported = 1'b1;
        $display("tb_top: midscale on every bus %0.2f us after the sample clock stopped",
                 ($realtime - stopped_at) / 1.0e6);
      end
    end
  end

  // Pulse a domain's reset request 20 ns into the period, between slots 2 and 3, so the
  // carrier word of that period is still sent and its nuller word is already cleared. The
  // request is a register in the sequencer, which keeps a forced value after release, so
  // its previous value is written back afterwards. The case short resets dsp through the
  // reset request register instead, which also reaches a netlist.
  task automatic pulse_dsp_reset();
    logic previous;
    #20000;
    previous = `DSP_RESET_REQUEST;
    force `DSP_RESET_REQUEST = 1'b1;
    #(FRAME_PS * reset_dsp_samples);
    release `DSP_RESET_REQUEST;
    `DSP_RESET_REQUEST = previous;
  endtask

  task automatic pulse_adc_bit_reset();
    logic previous;
    #20000;
    previous = `ADC_BIT_RESET_REQUEST;
    force `ADC_BIT_RESET_REQUEST = 1'b1;
    #(FRAME_PS * 4);
    release `ADC_BIT_RESET_REQUEST;
    `ADC_BIT_RESET_REQUEST = previous;
  endtask

  task automatic pulse_dac_reset();
    logic previous;
    #20000;
    previous = `DAC_RESET_REQUEST;
    force `DAC_RESET_REQUEST = 1'b1;
    #(FRAME_PS * 4);
    release `DAC_RESET_REQUEST;
    `DAC_RESET_REQUEST = previous;
  endtask

  // The eth and sdram resets come from the local PLL lock and power-on, so each is pulsed
  // alone at its synchronizers' inputs. The control block makes its own eth reset from the
  // same source, so both are pulsed for an eth reset.
  task automatic pulse_eth_reset();
    #20000;
    force `ETH_RESET_SOURCE = 1'b1;
    force `CONTROL_ETH_RESET_SOURCE = 1'b1;
    #(FRAME_PS * reset_eth_samples);
    release `ETH_RESET_SOURCE;
    release `CONTROL_ETH_RESET_SOURCE;
  endtask

  task automatic pulse_sdram_reset();
    #20000;
    force `SDRAM_RESET_SOURCE = 1'b1;
    #(FRAME_PS * reset_sdram_samples);
    release `SDRAM_RESET_SOURCE;
  endtask

  // sdram reset aimed into a burst
  // After the given sample the reset waits for a burst of the given kind in the SDRAM model
  // and lands some words into it, at a set time after a pin clock edge. The read reset falls
  // inside the part's hold window and the write reset inside its setup window, where pins
  // that a reset clears between clock edges break the part's timing.
  longint reset_sdram_read_after = -1;
  longint reset_sdram_write_after = -1;
  int     reset_sdram_words = 100;
  int     reset_sdram_read_phase_ps = 500;
  int     reset_sdram_write_phase_ps = 9000;

  task automatic aim_sdram_reset(logic write, int phase_ps);
    string kind;
    kind = "read";
    if (write) kind = "write";

    // wait for a burst of that kind, then let it run
    do begin
      @(posedge sdram_clk);
      #1;
    end while (!(u_sdram.burst && u_sdram.burst_write == write));
    repeat (reset_sdram_words) @(posedge sdram_clk);

    // force the reset at its phase
    #(phase_ps);
    $display("tb_top: resetting sdram alone at sample %0d, %0d words into a %s burst", adc_index,
             reset_sdram_words, kind);
    force `SDRAM_RESET_SOURCE = 1'b1;
    #(FRAME_PS * reset_sdram_samples);
    release `SDRAM_RESET_SOURCE;
  endtask

  initial begin
    void'($value$plusargs("reset_sdram_read_after=%d", reset_sdram_read_after));
    void'($value$plusargs("reset_sdram_words=%d", reset_sdram_words));
    void'($value$plusargs("reset_sdram_read_phase=%d", reset_sdram_read_phase_ps));

    // Each event waits for its setting before it reads the ADC index, so an event that the
    // case leaves unset never wakes at a sample.
    wait (reset_sdram_read_after >= 0);
    wait (adc_index >= reset_sdram_read_after);
    aim_sdram_reset(1'b0, reset_sdram_read_phase_ps);
  end

  initial begin
    void'($value$plusargs("reset_sdram_write_after=%d", reset_sdram_write_after));
    void'($value$plusargs("reset_sdram_write_phase=%d", reset_sdram_write_phase_ps));
    wait (reset_sdram_write_after >= 0);
    wait (adc_index >= reset_sdram_write_after);
    aim_sdram_reset(1'b1, reset_sdram_write_phase_ps);
  end

  // events and progress on the ADC index
  always @(adc_index) begin
    if (reset_dsp_at >= 0 && adc_index == reset_dsp_at) begin
      $display("tb_top: resetting dsp alone at sample %0d", adc_index);
      fork pulse_dsp_reset(); join_none
    end
    if (reset_adc_bit_at >= 0 && adc_index == reset_adc_bit_at) begin
      $display("tb_top: resetting adc_bit alone at sample %0d", adc_index);
      fork pulse_adc_bit_reset(); join_none
    end
    if (reset_dac_at >= 0 && adc_index == reset_dac_at) begin
      $display("tb_top: resetting dac alone at sample %0d", adc_index);
      fork pulse_dac_reset(); join_none
    end
    if (reset_eth_at >= 0 && adc_index == reset_eth_at) begin
      $display("tb_top: resetting eth alone at sample %0d", adc_index);
      fork pulse_eth_reset(); join_none
    end
    if (reset_sdram_at >= 0 && adc_index == reset_sdram_at) begin
      $display("tb_top: resetting sdram alone at sample %0d", adc_index);
      fork pulse_sdram_reset(); join_none
    end
    if (reference_loss_at >= 0 && adc_index == reference_loss_at) begin
      $display("tb_top: reference lost at sample %0d", adc_index);
      fork
        begin
          reference_running = 1'b0;
          #(longint'(FRAME_PS) * reference_loss_samples) reference_running = 1'b1;
          $display("tb_top: reference back");
        end
      join_none
    end
    if (progress_every > 0 && adc_index > 0 && adc_index % progress_every == 0)
      $display("tb_top: sample %0d, sequencer %0d, dsp reset %0d, presented %0d, origin %0d, ramp %0d",
               adc_index, `SEQUENCER_STATE, `DSP_RESET, presented, origin, `RAMP_LEVEL);
  end

  // IRIG-B loss
  initial begin
    wait (irig_stop_at >= 0);
    wait (adc_index == irig_stop_at);
    $display("tb_top: IRIG-B stopped at sample %0d", adc_index);
    irig_enable = 1'b0;
    #(longint'(FRAME_PS) * irig_stop_samples) irig_enable = 1'b1;
    $display("tb_top: IRIG-B back at sample %0d", adc_index);
  end

  // Hold the timestream at the MAC
  // The packetizer's request is forced low, as if the MAC never granted the stream, so the
  // FIFO fills and the decimator drops datagrams. Start the hold between frame ends, because
  // a request that falls during a send offers the same datagram again.
  longint stream_hold_at = -1;
  longint stream_hold_samples = 0;

  initial begin
    void'($value$plusargs("stream_hold_at=%d", stream_hold_at));
    void'($value$plusargs("stream_hold_samples=%d", stream_hold_samples));
    wait (stream_hold_at >= 0);
    wait (adc_index == stream_hold_at);
    $display("tb_top: timestream held at the MAC from sample %0d", adc_index);
    // The packetizer keeps its request twice, as the output and as a complement for its own
    // logic, so the hold forces both into the idle state that the logic can reach.
    force `STREAM_REQUEST = 1'b0;
    force `STREAM_REQUEST_IDLE = 1'b1;
    #(longint'(FRAME_PS) * stream_hold_samples);
    release `STREAM_REQUEST;
    release `STREAM_REQUEST_IDLE;
    $display("tb_top: timestream released at sample %0d", adc_index);
  end

  // Record the dac resets and the forced midscale, whose words the model does not know
  wire dac_cleared = `DAC_RESET | `DAC_FORCE_MIDSCALE;

  always @(dac_cleared)
    if (record_file != 0 && adc_index > 0) $fdisplay(record_file, "dac %0d %0d", adc_index, dac_cleared);

  // Report the sequencer steps and the alignment and phase flags
  always @(`SEQUENCER_STATE)
    $display("tb_top: sequencer at step %0d at sample %0d", `SEQUENCER_STATE, adc_index);

  always @(`SLOT_ALIGNMENT_FAULT)
    $display("tb_top: slot alignment fault %0d at sample %0d", `SLOT_ALIGNMENT_FAULT, adc_index);

  always @(`DAC_PHASE_FAULT)
    $display("tb_top: DAC phase fault %0d at sample %0d", `DAC_PHASE_FAULT, adc_index);

  // Late sample-phase captures
  // Each fault holds one capture register of the sample phase over the edge at which it would
  // take the next step, so the step arrives one cycle late, as after a clock edge that came
  // late at that register. The force lasts from one falling edge to the next. Verilator shows
  // the register's own value again at the release, so the step is seen from then on.
  longint     slot_slip_at = -1;
  longint     dac_slip_at = -1;
  logic [1:0] slot_held;
  logic [1:0] dac_held;

  initial begin
    void'($value$plusargs("slot_slip_at=%d", slot_slip_at));
    wait (slot_slip_at >= 0);
    wait (adc_index == slot_slip_at);

    // wait for a step between the falling and the rising capture
    do begin
      @(negedge `DSP_CLOCK);
      #1;
    end while (`SLOT_CAPTURED_FALL == `SLOT_CAPTURED);

    slot_held = `SLOT_CAPTURED;
    force `SLOT_CAPTURED = slot_held;
    @(negedge `DSP_CLOCK);
    release `SLOT_CAPTURED;
    $display("tb_top: slot counter took the phase step one dsp cycle late at sample %0d", adc_index);
  end

  initial begin
    void'($value$plusargs("dac_slip_at=%d", dac_slip_at));
    wait (dac_slip_at >= 0);
    wait (adc_index == dac_slip_at);

    // wait for a step between the falling and the rising capture
    do begin
      @(negedge `DAC_CLOCK);
      #1;
    end while (`DAC_PHASE_FALLING == `DAC_PHASE_CAPTURED);

    dac_held = `DAC_PHASE_CAPTURED;
    force `DAC_PHASE_CAPTURED = dac_held;
    @(negedge `DAC_CLOCK);
    release `DAC_PHASE_CAPTURED;
    $display("tb_top: DAC parity took the phase step one dac cycle late at sample %0d", adc_index);
  end

  // Record every stop of the sample clock, also those of a restart that reprograms the synthesizer
  always @(negedge clock_running)
    if (record_file != 0 && adc_index > 0) $fdisplay(record_file, "stop %0d", adc_index);

  // sample-clock stop, timed in local time since the ADC index stops with it
  initial begin
    wait (clock_stop_at >= 0);
    wait (adc_index == clock_stop_at);
    $display("tb_top: sample clock stopped at sample %0d", adc_index);
    clock_stopped = 1'b1;
    #(longint'(FRAME_PS) * clock_stop_samples) clock_stopped = 1'b0;
    $display("tb_top: sample clock back");
  end

  // Local oscillator stop, timed in time since the local PLL and the eth side stop with it
  longint oscillator_stop_at = -1;
  longint oscillator_stop_samples = 100;

  initial begin
    void'($value$plusargs("oscillator_stop_at=%d", oscillator_stop_at));
    void'($value$plusargs("oscillator_stop_samples=%d", oscillator_stop_samples));
    wait (oscillator_stop_at >= 0);
    wait (adc_index == oscillator_stop_at);
    $display("tb_top: local oscillator stopped at sample %0d for %0.2f us", adc_index,
             oscillator_stop_samples * FRAME_PS / 1.0e6);
    local_running = 1'b0;
    #(longint'(FRAME_PS) * oscillator_stop_samples) local_running = 1'b1;
    $display("tb_top: local oscillator back at sample %0d", adc_index);
  end

  always @(posedge `LOCAL_PLL_LOCK or negedge `LOCAL_PLL_LOCK)
    if ($time > 0) $display("tb_top: local PLL lock %0d at sample %0d", `LOCAL_PLL_LOCK, adc_index);

  // end of run, on the FCO grid so a stopped clock cannot hold it
  initial begin
    #(longint'(FRAME_PS) * (samples + 2));
    finish_run();
  end

  // end a run early once its host has closed the schedule, where the case asks for it
  initial begin
    longint finish_after_ps;
    if ($value$plusargs("finish_after_schedule=%d", finish_after_ps)) begin
      wait (u_phy.schedule_done);
      #(finish_after_ps);
      $display("tb_top: run ended %0d ps after the host closed the schedule", finish_after_ps);
      finish_run();
    end
  end

  task automatic finish_run();
    if (capture_file != 0) $fclose(capture_file);
    $fclose(record_file);
    $display("tb_top: sdram: %0d violations, %0d words written, %0d refreshes, initialized %0d", sdram_violations,
             sdram_words_written, sdram_refreshes, sdram_initialized);
    if (sdram_file != 0) $fclose(sdram_file);
    if (irig_file != 0) $fclose(irig_file);
    $display("tb_top: led[0] differed from sequencer step 8 in %0d eth cycles", led_mismatches);
    $display("tb_top: flash: %0d violations, %0d programs, %0d sector erases, %0d block erases, %0d bytes read",
             u_flash.violations, u_flash.programs, u_flash.sector_erases, u_flash.block_erases, u_flash.reads);
    $display("tb_top: finished at sample %0d", adc_index);
    $finish;
  endtask
endmodule
