// Readout top-level testbench

`timescale 1ps/1ps

`include "probes.svh"

module tb_top;
  localparam int FRAME_PS = 50008;          // 20 MHz less 160 ppm, a multiple of 28 ps
  localparam int REFERENCE_PS = 2 * FRAME_PS;
  localparam int LOCAL_PS = 40001;          // 25 MHz plus 25 ppm, drifting against the reference
  localparam int RX_CLOCK_PS = 8000;

  // case settings
  longint samples = 8000;
  int     pass = 1;
  string  vector_folder = "";
  string  table_path = "";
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

  // board clocks
  logic clk25 = 1'b0;
  logic reference = 1'b0;
  logic reference_running = 1'b1;
  logic rx_clock = 1'b0;

  always #(LOCAL_PS / 2) clk25 = ~clk25;
  always #(RX_CLOCK_PS / 2) rx_clock = ~rx_clock;
  always #(REFERENCE_PS / 2) reference = reference_running ? ~reference : 1'b0;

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
  wire               mdc, mdio, phy_reset_n;
  wire  [3:0]        led;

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

  adc_device #(.FRAME_PS(FRAME_PS)) u_adc (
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

  readout_top #(.GOOD_CYCLES(2500)) dut (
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
    .rgmii_rxc    (rx_clock),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'b0000),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .synth_csb    (synth_csb),
    .synth_sclk   (synth_sclk),
    .synth_sdi    (synth_sdi),
    .synth_sdo    (synth_sdo),
    .synth_lock   (synth_lock),
    .irig_b       (1'b0),
    .led          (led),
    .dac_data     (dac_data),
    .dac_clk      (dac_clk)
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

  // host table writes through the register-bridge port
  task automatic host_write(input logic [15:0] address, input logic [31:0] data, output logic error);
    @(posedge `ETH_CLOCK);
    force `HOST_ADDRESS = address;
    force `HOST_DATA = data;
    force `HOST_WRITE = 1'b1;
    force `HOST_REQUEST = 1'b1;
    do @(posedge `ETH_CLOCK); while (!`HOST_ACKNOWLEDGE && !`HOST_ERROR);
    error = `HOST_ERROR;
    force `HOST_REQUEST = 1'b0;
    do @(posedge `ETH_CLOCK); while (`HOST_ACKNOWLEDGE);
  endtask

  int table_writes = 0;
  int table_errors = 0;

  task automatic load_table(string path);
    int file;
    logic [15:0] address;
    logic [31:0] data;
    logic error;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_top: error: cannot open %s", path);
      table_errors++;
      return;
    end
    while ($fscanf(file, "%h %h", address, data) == 2) begin
      host_write(address, data, error);
      table_writes++;
      if (error) begin
        table_errors++;
        $display("tb_top: table write %04h refused at sample %0d, retrying", address, adc_index);
        repeat (64) @(posedge `ETH_CLOCK);
        host_write(address, data, error);
        if (error) $display("tb_top: error: table write %04h refused twice", address);
      end
    end
    $fclose(file);
    $display("tb_top: loaded %0d table words, %0d refused", table_writes, table_errors);
  endtask

  // scenario
  initial begin
    force `HOST_REQUEST = 1'b0;
    force `HOST_WRITE = 1'b0;
    force `HOST_ADDRESS = 16'd0;
    force `HOST_DATA = 32'd0;

    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("pass=%d", pass));
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("table=%s", table_path));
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
    for (int lane = 0; lane < 8; lane++) begin
      string name;
      name = $sformatf("skew%0d=%%d", lane);
      void'($value$plusargs(name, lane_skew_ps[lane]));
    end

    if (pass == 2) u_adc.load_codes({vector_folder, "/adc.hex"}, samples);
    record_file = $fopen(record_path, "w");
    capture_file = $fopen(capture_path, "w");
    $display("tb_top: pass %0d, %0d samples, DCO phase %0d ps", pass, samples, dco_phase_ps);

  end

  // At the end of every dsp or adc_bit reset, access the table port in the first eth cycle,
  // then load the detector table after the first dsp release. The probe writes an unused
  // detector slot, so the model sees no effect whether it runs or is refused.
  localparam logic [15:0] PROBE_ADDRESS = 16'h1FF8;
  int  probes = 0;
  logic table_loaded = 1'b0;
  logic dsp_ready_seen = 1'b0;
  logic adc_bit_ready_seen = 1'b0;

  always @(posedge `ETH_CLOCK) begin
    logic error;
    if ((`DSP_READY === 1'b1 && !dsp_ready_seen) || (`ADC_BIT_READY === 1'b1 && !adc_bit_ready_seen)) begin
      dsp_ready_seen = `DSP_READY === 1'b1;
      adc_bit_ready_seen = `ADC_BIT_READY === 1'b1;
      probes++;
      host_write(PROBE_ADDRESS, 32'(probes), error);
      $display("tb_top: probe %0d %s at sample %0d", probes, error ? "refused" : "done", adc_index);
      if (!table_loaded && `DSP_READY === 1'b1) begin
        table_loaded = 1'b1;
        repeat (16) @(posedge `ETH_CLOCK);
        if (table_path != "") load_table(table_path);
      end
    end
    if (`DSP_READY !== 1'b1) dsp_ready_seen = 1'b0;
    if (`ADC_BIT_READY !== 1'b1) adc_bit_ready_seen = 1'b0;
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
  // carrier word of that period is still sent and its nuller word is already cleared. The request is a register in the sequencer, which keeps
  // The request is a register in the sequencer, which keeps a forced value after
  // release, so its previous value is written back afterwards.
  task automatic pulse_dsp_reset();
    logic previous;
    #20000;
    previous = `DSP_RESET_REQUEST;
    force `DSP_RESET_REQUEST = 1'b1;
    #(FRAME_PS * 4);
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

  // sample-clock stop, timed in local time since the ADC index stops with it
  initial begin
    wait (clock_stop_at >= 0 && adc_index == clock_stop_at);
    $display("tb_top: sample clock stopped at sample %0d", adc_index);
    if (record_file != 0) $fdisplay(record_file, "stop %0d", adc_index);
    clock_stopped = 1'b1;
    #(longint'(FRAME_PS) * clock_stop_samples) clock_stopped = 1'b0;
    $display("tb_top: sample clock back");
  end

  // end of run, on the FCO grid so a stopped clock cannot hold it
  initial begin
    #(longint'(FRAME_PS) * (samples + 2));
    $fclose(capture_file);
    $fclose(record_file);
    $display("tb_top: finished at sample %0d, %0d table writes", adc_index, table_writes);
    $finish;
  end
endmodule
