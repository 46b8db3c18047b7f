// Readout image top level

module readout_top #(
    parameter int GOOD_CYCLES = 250_000    // 10 ms of good clocks before the outputs ramp up
) (
    // ADC, bank 7
    input  logic [7:0]        adc_data,
    input  logic              adc_dco,
    input  logic              adc_fco,
    output logic              adc_csb,
    output logic              adc_sclk,
    inout  wire               adc_sdio,
    input  logic              ref_10mhz,

    // local oscillator and SDRAM, bank 6
    input  logic              clk25,
    output logic              sdram_clk,
    output logic              sdram_cke,
    output logic              sdram_cs_n,
    output logic              sdram_ras_n,
    output logic              sdram_cas_n,
    output logic              sdram_we_n,
    output logic [1:0]        sdram_ba,
    output logic [12:0]       sdram_a,
    output logic [3:0]        sdram_dqm,
    inout  wire  [31:0]       sdram_dq,

    // Ethernet, synthesizer, IRIG-B and LEDs, bank 0
    output logic              rgmii_txc,
    output logic              rgmii_tx_ctl,
    output logic [3:0]        rgmii_txd,
    input  logic              rgmii_rxc,
    input  logic              rgmii_rx_ctl,
    input  logic [3:0]        rgmii_rxd,
    output logic              mdc,
    inout  wire               mdio,
    output logic              phy_reset_n,
    output logic              synth_csb,
    output logic              synth_sclk,
    output logic              synth_sdi,
    input  logic              synth_sdo,
    input  logic              synth_lock,
    input  logic              irig_b,
    output logic [3:0]        led,

    // DAC buses, banks 1 to 4
    output logic [7:0][15:0]  dac_data,
    output logic [7:0]        dac_clk
);

    // Clocks
    logic clk_dsp;
    logic clk_dac_pll;
    logic clk20;
    logic clk_dac;
    logic clk_eth;
    logic clk_eth90;
    logic clk_sdram;
    logic clk_sdram_pin;
    logic sample_pll_lock;
    logic sample_pll_reset;
    logic local_pll_lock;

    sample_pll u_sample_pll (
        .frame_clock(adc_fco),
        .reset(sample_pll_reset),
        .dsp_clock(clk_dsp),
        .dac_clock(clk_dac_pll),
        .clk20(clk20),
        .locked(sample_pll_lock)
    );

    local_pll u_local_pll (
        .clk25(clk25),
        .eth_clock(clk_eth),
        .eth90_clock(clk_eth90),
        .sdram_clock(clk_sdram),
        .sdram_pin_clock(clk_sdram_pin),
        .locked(local_pll_lock)
    );

    logic dac_clock_select;
    logic dac_clock_plain_mux;

    dac_clock_mux u_dac_clock (
        .pll_clock(clk_dac_pll),
        .local_clock(clk25),
        .select_local(dac_clock_select),
        .plain_mux(dac_clock_plain_mux),
        .dac_clock(clk_dac)
    );

    // Sample phase
    logic [1:0] sample_phase;
    logic [2:0] slot;
    logic [1:0] period;
    logic       slot_aligned;
    logic       slot_error;

    sample_phase_counter u_sample_phase (
        .clk20(clk20),
        .sample_phase(sample_phase)
    );

    slot_counter u_slot (
        .clk(clk_dsp),
        .sample_phase(sample_phase),
        .slot(slot),
        .period(period),
        .aligned(slot_aligned),
        .phase_error(slot_error)
    );

    // Resets
    logic por;
    logic local_domain_reset;
    logic eth_reset;
    logic eth_ready;
    logic sdram_reset;
    logic sdram_ready;
    logic eth_rx_reset;
    logic eth_rx_ready;
    logic adc_bit_reset_request;
    logic dsp_reset_request;
    logic dac_reset_request;
    logic adc_bit_reset;
    logic dsp_reset;
    logic dac_reset;
    logic adc_bit_ready;
    logic dsp_ready;
    logic dac_ready;

    power_on_reset u_power_on_reset (
        .clk(clk25),
        .reset(por)
    );

    assign local_domain_reset = por | ~local_pll_lock;

    reset_sync u_eth_reset (
        .clk(clk_eth),
        .async_reset(local_domain_reset),
        .reset(eth_reset),
        .ready(eth_ready)
    );

    reset_sync u_sdram_reset (
        .clk(clk_sdram),
        .async_reset(local_domain_reset),
        .reset(sdram_reset),
        .ready(sdram_ready)
    );

    reset_sync u_eth_rx_reset (
        .clk(rgmii_rxc),
        .async_reset(local_domain_reset),
        .reset(eth_rx_reset),
        .ready(eth_rx_ready)
    );

    reset_sync u_adc_bit_reset (
        .clk(adc_dco),
        .async_reset(adc_bit_reset_request),
        .reset(adc_bit_reset),
        .ready(adc_bit_ready)
    );

    // The dsp reset reaches every sample-path unit, so each unit, the sample reader and the
    // formatter get a last stage of their own.
    logic [8:0] dsp_reset_copies;
    logic [6:0] unit_reset;
    logic       formatter_reset;

    reset_sync_copies #(
        .COPIES(9)
    ) u_dsp_reset (
        .clk(clk_dsp),
        .async_reset(dsp_reset_request),
        .reset(dsp_reset_copies),
        .ready(dsp_ready)
    );

    assign unit_reset = dsp_reset_copies[6:0];
    assign dsp_reset = dsp_reset_copies[7];
    assign formatter_reset = dsp_reset_copies[8];

    // The table port resets asynchronously and the sample path synchronously, so each gets
    // its own net. The port's copy releases one edge later, after the logic behind it.
    logic dsp_port_reset;
    logic dsp_port_ready;

    reset_sync #(
        .STAGES(4)
    ) u_dsp_port_reset (
        .clk(clk_dsp),
        .async_reset(dsp_reset_request),
        .reset(dsp_port_reset),
        .ready(dsp_port_ready)
    );

    reset_sync u_dac_reset (
        .clk(clk_dac),
        .async_reset(dac_reset_request),
        .reset(dac_reset),
        .ready(dac_ready)
    );

    // ADC input
    logic                   train_request;
    logic                   train_acknowledge;
    logic                   train_ok;
    logic [7:0]             lane_ok;
    logic                   dco_divided;
    logic                   sample_valid;
    logic [7:0]             hop_position;

    // The sample path takes its own copies of the samples; this one is left for simulation.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0][13:0]       samples /* verilator public_flat */;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [6:0]             unit_sample_valid;
    logic [6:0][7:0]        unit_hop_position;
    logic [1:0][7:0][13:0]  unit_samples;
    logic                   dsp_epoch_origin /* verilator public_flat */;

    adc_input u_adc (
        .adc_data(adc_data),
        .bit_clock(adc_dco),
        .bit_reset(adc_bit_reset),
        .train_request(train_request),
        .train_acknowledge(train_acknowledge),
        .train_ok(train_ok),
        .lane_ok(lane_ok),
        .dco_divided(dco_divided),
        .sample_phase(sample_phase),
        .dsp_clock(clk_dsp),
        .dsp_reset(dsp_reset),
        .slot(slot),
        .period(period),
        .sample_valid(sample_valid),
        .samples(samples),
        .hop_position(hop_position),
        .epoch_start(dsp_epoch_origin),
        .sample_valid_copies(unit_sample_valid),
        .hop_position_copies(unit_hop_position),
        .samples_copies(unit_samples)
    );

    logic ref_divided;

    clock_divider #(
        .RATIO(8)
    ) u_ref_divider (
        .clk(ref_10mhz),
        .divided(ref_divided)
    );

    // Control
    logic        outputs_allowed;
    logic        outputs_allowed_dsp;
    logic [3:0]  frame_fault_flags;
    logic [3:0]  frame_fault_flags_dsp;
    logic        dac_force_midscale;
    logic        adc_sdio_out;
    logic        adc_sdio_enable;
    logic        host_request /* verilator public_flat */;
    logic        host_write /* verilator public_flat */;
    logic [15:0] host_address /* verilator public_flat */;
    logic [31:0] host_data /* verilator public_flat */;
    logic        host_acknowledge /* verilator public_flat */;
    logic [31:0] host_read_data /* verilator public_flat */;
    logic        host_error /* verilator public_flat */;
    logic        table_request;
    logic        table_write;
    logic [15:0] table_address;
    logic [31:0] table_data;
    logic        table_acknowledge;
    logic [31:0] table_read_data;
    logic [3:0]  sequencer_state;

    control_top #(
        .GOOD_CYCLES(GOOD_CYCLES)
    ) u_control (
        .clk_local(clk25),
        .clk_eth(clk_eth),
        .local_reset(por),
        .local_pll_lock(local_pll_lock),
        .sample_pll_lock(sample_pll_lock),
        .sample_pll_reset(sample_pll_reset),
        .synth_lock_pin(synth_lock),
        .dco_divided(dco_divided),
        .ref_divided(ref_divided),
        .dac_clock_select(dac_clock_select),
        .dac_clock_plain_mux(dac_clock_plain_mux),
        .dac_force_midscale(dac_force_midscale),
        .outputs_allowed(outputs_allowed),
        .frame_fault_flags(frame_fault_flags),
        .adc_bit_reset(adc_bit_reset_request),
        .dac_reset(dac_reset_request),
        .dsp_reset(dsp_reset_request),
        .adc_bit_ready(adc_bit_ready),
        .dsp_ready(dsp_port_ready),
        .dac_ready(dac_ready),
        .train_request(train_request),
        .train_acknowledge(train_acknowledge),
        .train_ok(train_ok),
        .synth_csb(synth_csb),
        .synth_sclk(synth_sclk),
        .synth_sdi(synth_sdi),
        .synth_sdo(synth_sdo),
        .adc_csb(adc_csb),
        .adc_sclk(adc_sclk),
        .adc_sdio_out(adc_sdio_out),
        .adc_sdio_enable(adc_sdio_enable),
        .adc_sdio_in(adc_sdio),
        .host_request(host_request),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data),
        .host_acknowledge(host_acknowledge),
        .host_read_data(host_read_data),
        .host_error(host_error),
        .table_request(table_request),
        .table_write(table_write),
        .table_address(table_address),
        .table_data(table_data),
        .table_acknowledge(table_acknowledge),
        .table_read_data(table_read_data),
        .sequencer_state(sequencer_state)
    );

    assign adc_sdio = adc_sdio_enable ? adc_sdio_out : 1'bz;

    bit_sync u_outputs_allowed_sync (
        .clk(clk_dsp),
        .in(outputs_allowed),
        .out(outputs_allowed_dsp)
    );

    bit_sync #(
        .WIDTH(4)
    ) u_fault_flags_sync (
        .clk(clk_dsp),
        .in(frame_fault_flags),
        .out(frame_fault_flags_dsp)
    );

    // Table port, dsp side
    logic        table_write_strobe;
    logic        table_read_strobe;
    logic [15:0] engine_table_address;
    logic [31:0] engine_write_data;
    logic [31:0] engine_read_data;

    table_port_dsp u_table_port (
        .clk_dsp(clk_dsp),
        .dsp_reset(dsp_port_reset),
        .table_request(table_request),
        .table_write(table_write),
        .table_request_address(table_address),
        .table_data(table_data),
        .table_acknowledge(table_acknowledge),
        .table_acknowledge_data(table_read_data),
        .table_write_strobe(table_write_strobe),
        .table_read_strobe(table_read_strobe),
        .table_address(engine_table_address),
        .table_write_data(engine_write_data),
        .table_read_data(engine_read_data)
    );

    // Sample path
    logic [7:0][15:0] carrier_word;
    logic [7:0][15:0] nuller_word;
    logic [16:0]      ramp_level /* verilator public_flat */;
    logic [7:0]       sample_path_status;

    sample_path u_sample_path (
        .clk(clk_dsp),
        .reset(unit_reset),
        .slot(slot),
        .sample_valid(unit_sample_valid),
        .samples(unit_samples),
        .hop_position(unit_hop_position),
        .outputs_allowed(outputs_allowed_dsp),
        .table_write_strobe(table_write_strobe),
        .table_read_strobe(table_read_strobe),
        .table_address(engine_table_address),
        .table_write_data(engine_write_data),
        .table_read_data(engine_read_data),
        .carrier_word(carrier_word),
        .nuller_word(nuller_word),
        .ramp_level(ramp_level),
        .status(sample_path_status)
    );

    // DAC output
    logic [7:0][15:0] hold_word;
    logic [7:0]       hold_slot;
    logic             dac_phase_error;

    logic [2:0] formatter_slot;

    slot_repeater #(
        .MASK(3'd7)
    ) u_formatter_slot (
        .clk(clk_dsp),
        .slot(slot),
        .slot_copy(formatter_slot)
    );

    dac_formatter u_dac_formatter (
        .clk(clk_dsp),
        .reset(formatter_reset),
        .slot(formatter_slot),
        .carrier_word(carrier_word),
        .nuller_word(nuller_word),
        .hold_word(hold_word),
        .hold_slot(hold_slot)
    );

    dac_output u_dac_output (
        .dac_clock(clk_dac),
        .dac_reset(dac_reset),
        .force_midscale(dac_force_midscale),
        .sample_phase(sample_phase),
        .hold_word(hold_word),
        .hold_slot(hold_slot),
        .dac_data(dac_data),
        .dac_clk(dac_clk),
        .phase_error(dac_phase_error)
    );

    // Units not built yet
    logic        mdio_out;
    logic        mdio_enable;

    ethernet_stub u_ethernet (
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .eth_rx_reset(eth_rx_reset),
        .eth_rx_ready(eth_rx_ready),
        .clk_eth90(clk_eth90),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_txc(rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_enable(mdio_enable),
        .mdio_in(mdio),
        .phy_reset_n(phy_reset_n),
        .host_request(host_request),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data),
        .host_acknowledge(host_acknowledge),
        .host_read_data(host_read_data),
        .host_error(host_error)
    );

    assign mdio = mdio_enable ? mdio_out : 1'bz;

    logic [31:0] sdram_dq_out;
    logic        sdram_dq_enable;

    sdram_stub u_sdram (
        .clk_sdram(clk_sdram),
        .sdram_reset(sdram_reset),
        .sdram_ready(sdram_ready),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_enable(sdram_dq_enable),
        .sdram_dq_in(sdram_dq)
    );

    assign sdram_dq = sdram_dq_enable ? sdram_dq_out : 'z;

    clock_forward u_sdram_clock (
        .clock(clk_sdram_pin),
        .pin(sdram_clk)
    );

    logic time_valid;

    irig_stub u_irig (
        .clk_dsp(clk_dsp),
        .irig_b(irig_b),
        .time_valid(time_valid)
    );

    // Status bits for the frame flags
    logic [23:0] platform_status;

    assign platform_status = {sample_path_status, lane_ok, train_ok, slot_aligned, slot_error,
                              dac_phase_error, host_error, 3'b000};

    timestream_stub u_timestream (
        .clk_dsp(clk_dsp),
        .dsp_ready(dsp_ready),
        .frame_fault_flags(frame_fault_flags_dsp),
        .time_valid(time_valid),
        .sample_valid(sample_valid),
        .hop_position(hop_position),
        .status(platform_status)
    );

    // LEDs show the start sequencer
    always_ff @(posedge clk_eth)
        led <= eth_ready ? sequencer_state : 4'd0;

endmodule
