// Readout image top level

module readout_top #(
    parameter int          DETECTORS       = readout_pkg::DETECTORS,   // per module, 64 for the release 1.0 build
    parameter int          GOOD_CYCLES     = 250_000,    // 10 ms of good clocks before the outputs ramp up
    parameter int          SAMPLES_PER_BIT = 200_000,    // IRIG-B bit of 10 ms
    parameter int          PHY_RESET_CYCLES = 1_250_000, // PHY held in reset 10 ms
    parameter logic [47:0] BOARD_MAC       = 48'h02_52_44_00_00_01,
    parameter logic [31:0] BOARD_IP        = 32'hC0A8_0164,
    parameter logic [31:0] BUILD_COMMIT    = 32'h0000_0000,
    parameter logic        BUILD_DIRTY     = 1'b1,
    parameter logic [15:0] REGISTER_PORT   = 16'd4950,
    parameter logic [15:0] STREAM_SOURCE_PORT = 16'd4951,
    parameter int          FLASH_CONFIRM_SECONDS     = 600,
    parameter int          FLASH_SECOND_CYCLES       = 125_000_000,
    parameter int          FLASH_BUSY_TIMEOUT_CYCLES = 500_000_000,   // 4 s
    parameter int          FLASH_RETRY_CYCLES        = 2_500_000,     // 20 ms
    parameter int          FLASH_RAMP_WAIT_CYCLES    = 250_000,       // 2 ms
    parameter int          FLASH_REPLY_WAIT_CYCLES   = 125_000        // 1 ms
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
    output logic [7:0]        dac_clk,

    // configuration flash and PROGRAMN, bank 8
    output logic              flash_cs_n,
    output logic              flash_mosi,
    input  logic              flash_miso,
    output logic              flash_wp_n,
    output logic              flash_hold_n,
    output wire               reload_n
);

    // Clocks
    logic clk_dsp;
    logic clk_dac_pll;
    logic clk20_pll;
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
        .clk20(clk20_pll),
        .locked(sample_pll_lock)
    );

    // clk20 drives only the sample-phase counter, too few loads for nextpnr to give it a
    // primary clock net of its own accord. On general routing its route to the counter
    // counted against the half dsp cycle of crossing X3, so it takes a primary net here, as
    // dsp does, and the PLL feedback stays on the PLL output.
    DCCA u_clk20_buffer (
        .CLKI(clk20_pll),
        .CE(1'b1),
        .CLKO(clk20)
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
    logic       slot_alignment_fault;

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

    // Hold the slot faults for the local clock
    fault_hold #(
        .CYCLES(16)
    ) u_slot_fault (
        .clk(clk_dsp),
        .fault(!slot_aligned || slot_error),
        .held(slot_alignment_fault)
    );

    // Resets
    logic por;
    logic local_domain_reset;
    logic eth_reset;
    logic sdram_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic eth_ready;
    logic sdram_ready;
    /* verilator lint_on UNUSEDSIGNAL */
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

    // The dsp and eth resets assert on a clock edge, so that a write to state kept through
    // them lands whole or not at all. Their ready flags still fall at once.
    reset_sync #(
        .ON_EDGE(1'b1)
    ) u_eth_reset (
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

    // The bridge's sequence state and the frame counter and IRIG-B time are cleared only at
    // power-up (review finding R5), so each domain gets a power-up reset of its own.
    logic eth_power_up_reset;
    logic dsp_power_up_reset;
    /* verilator lint_off UNUSEDSIGNAL */
    logic eth_power_up_ready;
    logic dsp_power_up_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    reset_sync u_eth_power_up_reset (
        .clk(clk_eth),
        .async_reset(por),
        .reset(eth_power_up_reset),
        .ready(eth_power_up_ready)
    );

    reset_sync u_dsp_power_up_reset (
        .clk(clk_dsp),
        .async_reset(por),
        .reset(dsp_power_up_reset),
        .ready(dsp_power_up_ready)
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
        .COPIES(9),
        .ON_EDGE(1'b1)
    ) u_dsp_reset (
        .clk(clk_dsp),
        .async_reset(dsp_reset_request),
        .reset(dsp_reset_copies),
        .ready(dsp_ready)
    );

    assign unit_reset = dsp_reset_copies[6:0];
    assign dsp_reset = dsp_reset_copies[7];
    assign formatter_reset = dsp_reset_copies[8];

    // The table port's copy releases one edge later, after the logic behind it
    logic dsp_port_reset;
    logic dsp_port_ready;

    reset_sync #(
        .STAGES(4),
        .ON_EDGE(1'b1)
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
    // The reader's hop position is watched by the testbench only.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]             hop_position;
    /* verilator lint_on UNUSEDSIGNAL */

    // The sample path takes its own copies of the samples, and this one feeds the snapshots.
    logic [7:0][13:0]       samples /* verilator public_flat */;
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
    logic        restart_request;
    logic        local_request;
    logic        local_write;
    logic [15:0] local_address;
    logic [31:0] local_data;
    logic        local_acknowledge;
    logic [31:0] local_read_data;
    logic        local_error;
    logic        clock_ready_status;
    logic        sample_path_ready_status;
    logic        dac_phase_fault;
    logic        outputs_hold;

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
        .lane_ok(lane_ok),
        .slot_alignment_fault(slot_alignment_fault),
        .dac_phase_fault(dac_phase_fault),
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
        .sequencer_state(sequencer_state),
        .restart_request(restart_request),
        .local_request(local_request),
        .local_write(local_write),
        .local_address(local_address),
        .local_data(local_data),
        .local_acknowledge(local_acknowledge),
        .local_read_data(local_read_data),
        .local_error(local_error),
        .clock_ready_status(clock_ready_status),
        .sample_path_ready_status(sample_path_ready_status),
        .outputs_hold(outputs_hold)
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
    logic        port_write_strobe;
    logic        port_read_strobe;
    logic [15:0] port_address;
    logic [31:0] port_write_data;
    logic [31:0] port_read_data;
    logic        port_read_hold;

    table_port_dsp u_table_port (
        .clk_dsp(clk_dsp),
        .dsp_reset(dsp_port_reset),
        .table_request(table_request),
        .table_write(table_write),
        .table_request_address(table_address),
        .table_data(table_data),
        .table_acknowledge(table_acknowledge),
        .table_acknowledge_data(table_read_data),
        .table_write_strobe(port_write_strobe),
        .table_read_strobe(port_read_strobe),
        .table_address(port_address),
        .table_write_data(port_write_data),
        .table_read_data(port_read_data),
        .table_read_hold(port_read_hold)
    );

    // Status registers of the dsp space, in front of the detector table
    logic        table_write_strobe;
    logic        table_read_strobe;
    logic [15:0] engine_table_address;
    logic [31:0] engine_write_data;
    logic [31:0] engine_read_data;
    logic [16:0] ramp_level /* verilator public_flat */;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  sample_path_status;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [47:0] frame_count;
    logic        frame_start;
    logic [24:0] irig_seconds;
    logic [24:0] irig_sample_count;
    logic        irig_time_valid;
    logic        irig_signal_lost;
    logic [3:0]  decimation_shift;

    dsp_registers u_dsp_registers (
        .clk(clk_dsp),
        .power_up_reset(dsp_power_up_reset),
        .table_write_strobe(port_write_strobe),
        .table_read_strobe(port_read_strobe),
        .table_address(port_address),
        .table_write_data(port_write_data),
        .table_read_data(port_read_data),
        .engine_write_strobe(table_write_strobe),
        .engine_read_strobe(table_read_strobe),
        .engine_address(engine_table_address),
        .engine_write_data(engine_write_data),
        .engine_read_data(engine_read_data),
        .ramp_level(ramp_level),
        .sample_path_status(sample_path_status[3:0]),
        .frame_count(frame_count),
        .irig_seconds(irig_seconds),
        .irig_sample_count(irig_sample_count),
        .irig_time_valid(irig_time_valid),
        .irig_signal_lost(irig_signal_lost),
        .decimation_shift(decimation_shift)
    );

    // Sample path
    logic [7:0][15:0] carrier_word;
    logic [7:0][15:0] nuller_word;
    logic             tap_valid;
    logic [2:0]       tap_module;
    logic [6:0]       tap_detector;
    logic [31:0]      tap_i;
    logic [31:0]      tap_q;
    logic [7:0]       tap_window_start;

    sample_path #(
        .DETECTOR_COUNT(DETECTORS)
    ) u_sample_path (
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
        .table_read_hold(port_read_hold),
        .carrier_word(carrier_word),
        .nuller_word(nuller_word),
        .ramp_level(ramp_level),
        .status(sample_path_status),
        .tap_valid(tap_valid),
        .tap_module(tap_module),
        .tap_detector(tap_detector),
        .tap_i(tap_i),
        .tap_q(tap_q),
        .tap_window_start(tap_window_start)
    );

    // Report the combs at zero to the reboot once the DAC pins no longer carry them
    logic combs_zero_dsp;
    logic combs_zero;

    combs_quiet u_combs_quiet (
        .clk(clk_dsp),
        .reset(dsp_reset),
        .sample_valid(sample_valid),
        .ramp_level(ramp_level),
        .combs_zero(combs_zero_dsp)
    );

    bit_sync u_combs_zero_sync (
        .clk(clk_eth),
        .in(combs_zero_dsp),
        .out(combs_zero)
    );

    // DAC output
    logic [7:0][15:0] hold_word;
    logic [7:0]       hold_slot;
    logic             dac_phase_error;

    logic [2:0] formatter_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       formatter_first;
    /* verilator lint_on UNUSEDSIGNAL */

    slot_repeater #(
        .MASK(3'd7)
    ) u_formatter_slot (
        .clk(clk_dsp),
        .slot(slot),
        .slot_copy(formatter_slot),
        .first_slot(formatter_first)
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

    // Hold the DAC phase faults for the local clock
    fault_hold #(
        .CYCLES(8)
    ) u_dac_phase_fault (
        .clk(clk_dac),
        .fault(dac_phase_error),
        .held(dac_phase_fault)
    );

    // Ethernet
    logic [47:0] board_mac;
    logic [31:0] board_ip;
    logic        boot_ready;
    logic        mdio_out;
    logic        mdio_enable;
    logic        request_valid;
    logic [10:0] request_length;
    logic [47:0] request_source_mac;
    logic [31:0] request_source_ip;
    logic [15:0] request_source_port;
    logic [10:0] request_address;
    logic [7:0]  request_data;
    logic        request_release;
    logic        reply_request;
    logic [47:0] reply_destination_mac;
    logic [31:0] reply_destination_ip;
    logic [15:0] reply_source_port;
    logic [15:0] reply_destination_port;
    logic [10:0] reply_length;
    logic        reply_grant;
    logic [10:0] reply_address;
    logic [7:0]  reply_data;
    logic        reply_done;
    logic        stream_request;
    logic [47:0] stream_destination_mac;
    logic [31:0] stream_destination_ip;
    logic [15:0] stream_source_port;
    logic [15:0] stream_destination_port;
    logic [10:0] stream_length;
    logic        stream_grant;
    logic [10:0] stream_address;
    logic [7:0]  stream_data;
    logic        stream_done;
    logic [31:0] status_rx_frames;
    logic [31:0] status_tx_frames;
    logic [15:0] status_crc_errors;
    logic [15:0] status_length_errors;
    logic [15:0] status_rx_dropped;
    logic [15:0] status_phy;
    logic [15:0] status_stream_dropped;

    ethernet_mac #(
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .REGISTER_PORT(REGISTER_PORT)
    ) u_ethernet (
        .clk_eth(clk_eth),
        .clk_eth90(clk_eth90),
        .eth_reset(eth_reset),
        .local_domain_reset(local_domain_reset),
        .board_mac(board_mac),
        .board_ip(board_ip),
        .addresses_ready(boot_ready),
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
        .request_valid(request_valid),
        .request_length(request_length),
        .request_source_mac(request_source_mac),
        .request_source_ip(request_source_ip),
        .request_source_port(request_source_port),
        .request_address(request_address),
        .request_data(request_data),
        .request_release(request_release),
        .reply_request(reply_request),
        .reply_destination_mac(reply_destination_mac),
        .reply_destination_ip(reply_destination_ip),
        .reply_source_port(reply_source_port),
        .reply_destination_port(reply_destination_port),
        .reply_length(reply_length),
        .reply_grant(reply_grant),
        .reply_address(reply_address),
        .reply_data(reply_data),
        .reply_done(reply_done),
        .stream_request(stream_request),
        .stream_destination_mac(stream_destination_mac),
        .stream_destination_ip(stream_destination_ip),
        .stream_source_port(stream_source_port),
        .stream_destination_port(stream_destination_port),
        .stream_length(stream_length),
        .stream_grant(stream_grant),
        .stream_address(stream_address),
        .stream_data(stream_data),
        .stream_done(stream_done),
        .eth_rx_ready(eth_rx_ready),
        .status_rx_frames(status_rx_frames),
        .status_tx_frames(status_tx_frames),
        .status_crc_errors(status_crc_errors),
        .status_length_errors(status_length_errors),
        .status_rx_dropped(status_rx_dropped),
        .status_phy(status_phy)
    );

    assign mdio = mdio_enable ? mdio_out : 1'bz;

    // Register bridge
    logic        stream_register_write;
    logic [15:0] stream_register_address;
    logic [31:0] stream_register_data;
    logic [47:0] stream_register_host_mac;
    logic [31:0] stream_register_read_data;
    logic        snapshot_request;
    logic        snapshot_write;
    logic        snapshot_block;
    logic [23:0] snapshot_address;
    logic [31:0] snapshot_data;
    logic [8:0]  snapshot_count;
    logic        snapshot_acknowledge;
    logic [2:0]  snapshot_status;
    logic [31:0] snapshot_read_data;
    logic [31:0] readback_data;
    logic        readback_valid;
    logic        readback_pop;
    logic        readback_open;
    logic [7:0]  domain_status;
    logic        sdram_initialized;
    logic        flash_request;
    logic        flash_write;
    logic [15:0] flash_address;
    logic [31:0] flash_data;
    logic        flash_acknowledge;
    logic [31:0] flash_read_data;
    logic [7:0]  flash_status;
    logic        flash_request_end;
    logic        flash_engine_request;
    logic        flash_engine_write;
    logic [31:0] flash_engine_address;
    logic [31:0] flash_engine_data;
    logic        flash_engine_done;
    logic [31:0] flash_engine_read_data;
    logic [7:0]  flash_engine_status;

    // The bridge synchronizes these itself.
    assign domain_status = {eth_rx_ready, sdram_initialized, sample_path_ready_status, clock_ready_status,
                            train_ok, dac_ready, dsp_ready, adc_bit_ready};

    register_bridge #(
        .REGISTER_PORT(int'(REGISTER_PORT)),
        .BUILD_COMMIT(BUILD_COMMIT),
        .BUILD_DIRTY(BUILD_DIRTY),
        .DETECTORS_PER_MODULE(DETECTORS)
    ) u_bridge (
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .eth_power_up_reset(eth_power_up_reset),
        .request_valid(request_valid),
        .request_length(request_length),
        .request_source_mac(request_source_mac),
        .request_source_ip(request_source_ip),
        .request_source_port(request_source_port),
        .request_address(request_address),
        .request_data(request_data),
        .request_release(request_release),
        .reply_request(reply_request),
        .reply_destination_mac(reply_destination_mac),
        .reply_destination_ip(reply_destination_ip),
        .reply_source_port(reply_source_port),
        .reply_destination_port(reply_destination_port),
        .reply_length(reply_length),
        .reply_grant(reply_grant),
        .reply_address(reply_address),
        .reply_data(reply_data),
        .reply_done(reply_done),
        .host_request(host_request),
        .host_write(host_write),
        .host_address(host_address),
        .host_data(host_data),
        .host_acknowledge(host_acknowledge),
        .host_read_data(host_read_data),
        .host_error(host_error),
        .local_request(local_request),
        .local_write(local_write),
        .local_address(local_address),
        .local_data(local_data),
        .local_acknowledge(local_acknowledge),
        .local_read_data(local_read_data),
        .local_error(local_error),
        .stream_register_write(stream_register_write),
        .stream_register_address(stream_register_address),
        .stream_register_data(stream_register_data),
        .stream_register_host_mac(stream_register_host_mac),
        .stream_register_read_data(stream_register_read_data),
        .snapshot_request(snapshot_request),
        .snapshot_write(snapshot_write),
        .snapshot_block(snapshot_block),
        .snapshot_address(snapshot_address),
        .snapshot_data(snapshot_data),
        .snapshot_count(snapshot_count),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_status(snapshot_status),
        .snapshot_read_data(snapshot_read_data),
        .readback_data(readback_data),
        .readback_valid(readback_valid),
        .readback_pop(readback_pop),
        .readback_open(readback_open),
        .flash_request(flash_request),
        .flash_write(flash_write),
        .flash_address(flash_address),
        .flash_data(flash_data),
        .flash_acknowledge(flash_acknowledge),
        .flash_read_data(flash_read_data),
        .flash_status(flash_status),
        .flash_request_end(flash_request_end),
        .engine_request(flash_engine_request),
        .engine_write(flash_engine_write),
        .engine_address(flash_engine_address),
        .engine_data(flash_engine_data),
        .engine_done(flash_engine_done),
        .engine_read_data(flash_engine_read_data),
        .engine_status(flash_engine_status),
        .sequencer_step(sequencer_state),
        .domain_status(domain_status),
        .status_rx_frames(status_rx_frames),
        .status_tx_frames(status_tx_frames),
        .status_crc_errors(status_crc_errors),
        .status_length_errors(status_length_errors),
        .status_rx_dropped(status_rx_dropped),
        .status_phy(status_phy),
        .status_stream_dropped(status_stream_dropped),
        .restart_request(restart_request)
    );

    // Configuration flash, with the build's addresses as the fallback identity
    logic reload;

    flash_top #(
        .DETECTORS(DETECTORS),
        .BOARD_MAC(BOARD_MAC),
        .BOARD_IP(BOARD_IP),
        .BUILD_COMMIT(BUILD_COMMIT),
        .CONFIRM_SECONDS(FLASH_CONFIRM_SECONDS),
        .SECOND_CYCLES(FLASH_SECOND_CYCLES),
        .BUSY_TIMEOUT_CYCLES(FLASH_BUSY_TIMEOUT_CYCLES),
        .RETRY_CYCLES(FLASH_RETRY_CYCLES),
        .RAMP_WAIT_CYCLES(FLASH_RAMP_WAIT_CYCLES),
        .REPLY_WAIT_CYCLES(FLASH_REPLY_WAIT_CYCLES)
    ) u_flash (
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .eth_power_up_reset(eth_power_up_reset),
        .flash_request(flash_request),
        .flash_write(flash_write),
        .flash_address(flash_address),
        .flash_data(flash_data),
        .flash_request_end(flash_request_end),
        .flash_acknowledge(flash_acknowledge),
        .flash_read_data(flash_read_data),
        .flash_status(flash_status),
        .engine_request(flash_engine_request),
        .engine_write(flash_engine_write),
        .engine_address(flash_engine_address),
        .engine_data(flash_engine_data),
        .engine_done(flash_engine_done),
        .engine_read_data(flash_engine_read_data),
        .engine_status(flash_engine_status),
        .sequencer_step(sequencer_state),
        .combs_zero(combs_zero),
        .reply_done(reply_done),
        .outputs_hold(outputs_hold),
        .boot_ready(boot_ready),
        .board_mac(board_mac),
        .board_ip(board_ip),
        .flash_cs_n(flash_cs_n),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n),
        .flash_hold_n(flash_hold_n),
        .reload(reload)
    );

    // PROGRAMN keeps its pull-up on the board, so the ball only ever pulls it low.
    assign reload_n = reload ? 1'b0 : 1'bz;

    // IRIG-B time, counted in sample periods from a slot copy of its own
    // The decoder's sample tick enables most of its registers, so it leaves a register
    // rather than a compare of the slot copy.
    logic irig_tick;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] irig_slot;
    /* verilator lint_on UNUSEDSIGNAL */

    slot_repeater #(
        .MASK(3'd6)
    ) u_irig_slot (
        .clk(clk_dsp),
        .slot(slot),
        .slot_copy(irig_slot),
        .first_slot(irig_tick)
    );

    irig_decoder #(
        .SAMPLES_PER_BIT(SAMPLES_PER_BIT)
    ) u_irig (
        .clk_dsp(clk_dsp),
        .dsp_power_up_reset(dsp_power_up_reset),
        .dsp_reset(dsp_reset),
        .sample_tick(irig_tick),
        .irig_b(irig_b),
        .irig_seconds(irig_seconds),
        .irig_sample_count(irig_sample_count),
        .irig_time_valid(irig_time_valid),
        .irig_signal_lost(irig_signal_lost)
    );

    // Timestream
    frame_counter u_frame_counter (
        .clk(clk_dsp),
        .power_up_reset(dsp_power_up_reset),
        .window_start(tap_window_start[0]),
        .frame_count(frame_count),
        .frame_start(frame_start)
    );

    localparam int STREAM_FIFO_BITS = 11;

    logic                      stream_write_enable;
    logic [32:0]               stream_write_data;
    logic                      stream_write_commit;
    logic                      stream_write_abort;
    logic [STREAM_FIFO_BITS:0] stream_write_free;
    logic                      stream_write_open;
    logic                      stream_read_enable;
    logic [32:0]               stream_read_data;
    logic                      stream_read_valid;
    logic                      stream_read_open;
    logic [15:0]               stream_dropped_gray;

    timestream_decimator #(
        .DETECTORS_PER_MODULE(DETECTORS),
        .FIFO_ADDRESS_BITS(STREAM_FIFO_BITS)
    ) u_decimator (
        .clk(clk_dsp),
        .reset(dsp_reset),
        .power_up_reset(dsp_power_up_reset),
        .tap_valid(tap_valid),
        .tap_module(tap_module),
        .tap_detector(tap_detector),
        .tap_i(tap_i),
        .tap_q(tap_q),
        .tap_window_start(tap_window_start),
        .frame_count(frame_count),
        .frame_start(frame_start),
        .decimation_shift(decimation_shift),
        .frame_fault_flags(frame_fault_flags_dsp),
        .warm_up(sample_path_status[0]),
        .irig_seconds(irig_seconds),
        .irig_sample_count(irig_sample_count),
        .irig_time_valid(irig_time_valid),
        .dropped_gray(stream_dropped_gray),
        .write_enable(stream_write_enable),
        .write_data(stream_write_data),
        .write_commit(stream_write_commit),
        .write_abort(stream_write_abort),
        .write_free(stream_write_free),
        .write_open(stream_write_open)
    );

    async_fifo #(
        .WIDTH(33),
        .ADDRESS_BITS(STREAM_FIFO_BITS)
    ) u_stream_fifo (
        .write_clock(clk_dsp),
        .write_reset(dsp_reset),
        .write_enable(stream_write_enable),
        .write_data(stream_write_data),
        .write_commit(stream_write_commit),
        .write_abort(stream_write_abort),
        .write_free(stream_write_free),
        .write_open(stream_write_open),
        .read_clock(clk_eth),
        .read_reset(eth_reset),
        .read_enable(stream_read_enable),
        .read_data(stream_read_data),
        .read_valid(stream_read_valid),
        .read_open(stream_read_open)
    );

    timestream_packetizer #(
        .DETECTORS_PER_MODULE(DETECTORS),
        .STREAM_SOURCE_PORT(STREAM_SOURCE_PORT)
    ) u_packetizer (
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .eth_power_up_reset(eth_power_up_reset),
        .board_ip(board_ip),
        .read_enable(stream_read_enable),
        .read_data(stream_read_data),
        .read_valid(stream_read_valid),
        .read_open(stream_read_open),
        .stream_register_write(stream_register_write),
        .stream_register_address(stream_register_address),
        .stream_register_data(stream_register_data),
        .stream_register_host_mac(stream_register_host_mac),
        .stream_register_read_data(stream_register_read_data),
        .stream_request(stream_request),
        .stream_destination_mac(stream_destination_mac),
        .stream_destination_ip(stream_destination_ip),
        .stream_source_port(stream_source_port),
        .stream_destination_port(stream_destination_port),
        .stream_length(stream_length),
        .stream_grant(stream_grant),
        .stream_address(stream_address),
        .stream_data(stream_data),
        .stream_done(stream_done),
        .dropped_gray(stream_dropped_gray),
        .status_stream_dropped(status_stream_dropped)
    );

    // Snapshot memory
    logic [31:0] sdram_dq_out;
    logic [31:0] sdram_dq_release;
    logic [31:0] sdram_dq_in;

    snapshot_memory u_snapshot (
        .clk_sdram(clk_sdram),
        .sdram_reset(sdram_reset),
        .clk_dsp(clk_dsp),
        .dsp_reset(dsp_reset),
        .sample_valid(sample_valid),
        .samples(samples),
        .frame_start(frame_start),
        .frame_count(frame_count),
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .eth_power_up_reset(eth_power_up_reset),
        .snapshot_request(snapshot_request),
        .snapshot_write(snapshot_write),
        .snapshot_block(snapshot_block),
        .snapshot_address(snapshot_address),
        .snapshot_data(snapshot_data),
        .snapshot_count(snapshot_count),
        .snapshot_acknowledge(snapshot_acknowledge),
        .snapshot_status(snapshot_status),
        .snapshot_read_data(snapshot_read_data),
        .readback_data(readback_data),
        .readback_valid(readback_valid),
        .readback_pop(readback_pop),
        .readback_open(readback_open),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq_out(sdram_dq_out),
        .sdram_dq_release(sdram_dq_release),
        .sdram_dq_in(sdram_dq_in),
        .sdram_ready_status(sdram_initialized)
    );

    // Instantiate the DQ buffers, so that each takes its release straight from its own
    // tristate register
    for (genvar pin = 0; pin < 32; pin++) begin : sdram_dq_buffers
        BB buffer (
            .I(sdram_dq_out[pin]),
            .T(sdram_dq_release[pin]),
            .O(sdram_dq_in[pin]),
            .B(sdram_dq[pin])
        );
    end

    clock_forward u_sdram_clock (
        .clock(clk_sdram_pin),
        .pin(sdram_clk)
    );

    // LEDs: running, outputs on, reference or synthesizer fault, sample clock lost
    logic [2:0] led_status;

    bit_sync #(
        .WIDTH(3)
    ) u_led_sync (
        .clk(clk_eth),
        .in({frame_fault_flags[2], frame_fault_flags[0] | frame_fault_flags[1], outputs_allowed}),
        .out(led_status)
    );

    always_ff @(posedge clk_eth)
        led <= eth_reset ? 4'd0 : {led_status, sequencer_state == 4'd8};

endmodule
