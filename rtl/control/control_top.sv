// Control block

module control_top #(
  parameter int GOOD_CYCLES              = 250_000,      // 10 ms
  parameter int PLL_LOCK_TIMEOUT_CYCLES  = 500_000,      // 20 ms
  parameter int SEQUENCER_TIMEOUT_CYCLES = 12_500_000    // 100 ms
) (
  input  logic        clk_local,
  input  logic        clk_eth,
  input  logic        local_reset,
  input  logic        local_pll_lock,
  input  logic        sample_pll_lock,
  output logic        sample_pll_reset,
  input  logic        synth_lock_pin,
  input  logic        dco_divided,
  input  logic        ref_divided,
  output logic        dac_clock_select,
  output logic        dac_clock_plain_mux,
  output logic        dac_force_midscale,
  output logic        outputs_allowed,
  output logic [3:0]  frame_fault_flags,
  output logic        adc_bit_reset,
  output logic        dac_reset,
  output logic        dsp_reset,
  input  logic        adc_bit_ready,
  input  logic        dsp_ready,
  input  logic        dac_ready,
  output logic        train_request,
  input  logic        train_acknowledge,
  input  logic        train_ok,
  input  logic [7:0]  lane_ok,
  input  logic        slot_alignment_fault,
  input  logic        dac_phase_fault,
  output logic        synth_csb,
  output logic        synth_sclk,
  output logic        synth_sdi,
  input  logic        synth_sdo,
  output logic        adc_csb,
  output logic        adc_sclk,
  output logic        adc_sdio_out,
  output logic        adc_sdio_enable,
  input  logic        adc_sdio_in,
  input  logic        host_request,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_data,
  output logic        host_acknowledge,
  output logic [31:0] host_read_data,
  output logic        host_error,
  output logic        table_request,
  output logic        table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_data,
  input  logic        table_acknowledge,
  input  logic [31:0] table_read_data,
  output logic [3:0]  sequencer_state,
  input  logic        restart_request,
  input  logic        local_request,
  input  logic        local_write,
  input  logic [15:0] local_address,
  input  logic [31:0] local_data,
  output logic        local_acknowledge,
  output logic [31:0] local_read_data,
  output logic        local_error,
  output logic        clock_ready_status,
  output logic        sample_path_ready_status,
  input  logic        outputs_hold
);

  logic reset_local;
  logic reset_eth;

  logic dco_good;
  logic reference_good;
  logic synth_locked;
  logic sample_pll_locked;
  logic local_pll_locked;
  logic clock_ready;
  logic sample_path_ready;
  logic sample_path_ready_local;
  logic outputs_hold_local;
  logic [2:0] fault_state;
  logic [9:0] dco_count;
  logic [9:0] reference_count;
  logic [3:0][9:0] monitor_limits;
  logic [7:0] conditions;

  logic clock_ready_eth;
  logic synth_locked_eth;
  logic adc_bit_ready_eth;
  logic dac_ready_eth;
  logic dsp_ready_eth;
  logic train_acknowledge_eth;
  logic train_ok_eth;

  logic [7:0] lane_ok_local;
  logic       train_ok_local;
  logic       train_request_local;
  logic       slot_alignment_fault_local;
  logic       dac_phase_fault_local;
  logic       reset_request;
  logic [1:0] reset_kind;
  logic       reset_request_eth;
  logic       reset_acknowledge;
  logic       reset_acknowledge_local;

  // Readback is not used by the start-up writes.
  logic unused_readback;
  assign unused_readback = synth_sdo ^ adc_sdio_in;

  // synchronize the domain resets
  control_reset_synchronizer local_reset_sync (
    .clk (clk_local), .reset_in (local_reset), .reset_out (reset_local)
  );

  control_reset_synchronizer #(.ON_EDGE (1'b1)) eth_reset_sync (
    .clk (clk_eth), .reset_in (local_reset || !local_pll_lock), .reset_out (reset_eth)
  );

  // watch the clocks in the local domain
  control_clock_monitor monitor (
    .clk               (clk_local),
    .reset             (reset_local),
    .dco_divided       (dco_divided),
    .ref_divided       (ref_divided),
    .synth_lock_pin    (synth_lock_pin),
    .sample_pll_lock   (sample_pll_lock),
    .local_pll_lock    (local_pll_lock),
    .dco_good          (dco_good),
    .reference_good    (reference_good),
    .synth_locked      (synth_locked),
    .sample_pll_locked (sample_pll_locked),
    .local_pll_locked  (local_pll_locked),
    .dco_count         (dco_count),
    .reference_count   (reference_count),
    .limits            (monitor_limits)
  );

  control_synchronizer ready_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (sample_path_ready), .data_out (sample_path_ready_local)
  );

  // The hold starts high, as it is from power-up until the settings are restored.
  control_synchronizer #(.RESET_VALUE (1'b1)) hold_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (outputs_hold), .data_out (outputs_hold_local)
  );

  control_fault_machine #(
    .GOOD_CYCLES         (GOOD_CYCLES),
    .LOCK_TIMEOUT_CYCLES (PLL_LOCK_TIMEOUT_CYCLES)
  ) fault (
    .clk                 (clk_local),
    .reset               (reset_local),
    .reference_good      (reference_good),
    .synth_locked        (synth_locked),
    .dco_good            (dco_good),
    .sample_pll_locked   (sample_pll_locked),
    .local_pll_locked    (local_pll_locked),
    .sample_path_ready   (sample_path_ready_local),
    .outputs_hold        (outputs_hold_local),
    .sample_pll_reset    (sample_pll_reset),
    .dac_clock_select    (dac_clock_select),
    .dac_clock_plain_mux (dac_clock_plain_mux),
    .dac_force_midscale  (dac_force_midscale),
    .outputs_allowed     (outputs_allowed),
    .clock_ready         (clock_ready),
    .frame_fault_flags   (frame_fault_flags),
    .fault_state         (fault_state)
  );

  // bring out the readiness for the domain status register
  assign clock_ready_status       = clock_ready;
  assign sample_path_ready_status = sample_path_ready;

  // bring the training and alignment status into local
  // Each bit is a level that changes a few times per start and crosses on its own.
  for (genvar lane = 0; lane < 8; lane++) begin : lanes_to_local
    control_synchronizer lane_sync (
      .clk (clk_local), .reset (reset_local), .data_in (lane_ok[lane]), .data_out (lane_ok_local[lane])
    );
  end

  control_synchronizer train_ok_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (train_ok), .data_out (train_ok_local)
  );

  control_synchronizer train_request_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (train_request), .data_out (train_request_local)
  );

  control_synchronizer #(.RESET_VALUE (1'b1)) slot_fault_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (slot_alignment_fault), .data_out (slot_alignment_fault_local)
  );

  control_synchronizer #(.RESET_VALUE (1'b1)) dac_phase_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (dac_phase_fault), .data_out (dac_phase_fault_local)
  );

  control_synchronizer reset_acknowledge_to_local (
    .clk (clk_local), .reset (reset_local), .data_in (reset_acknowledge), .data_out (reset_acknowledge_local)
  );

  // serve the local register space
  assign conditions = {clock_ready, outputs_allowed, sample_path_ready_local, local_pll_locked,
                       sample_pll_locked, dco_good, synth_locked, reference_good};

  control_local_registers #(
    .GOOD_CYCLES (GOOD_CYCLES)
  ) local_registers (
    .clk                  (clk_local),
    .reset                (reset_local),
    .local_request        (local_request),
    .local_write          (local_write),
    .local_address        (local_address),
    .local_data           (local_data),
    .local_acknowledge    (local_acknowledge),
    .local_read_data      (local_read_data),
    .local_error          (local_error),
    .fault_state          (fault_state),
    .conditions           (conditions),
    .frame_fault_flags    (frame_fault_flags),
    .dco_count            (dco_count),
    .reference_count      (reference_count),
    .limits               (monitor_limits),
    .lane_ok              (lane_ok_local),
    .training_passed      (train_ok_local),
    .training_running     (train_request_local),
    .slot_alignment_fault (slot_alignment_fault_local),
    .dac_phase_fault      (dac_phase_fault_local),
    .reset_request        (reset_request),
    .reset_kind           (reset_kind),
    .reset_acknowledge    (reset_acknowledge_local)
  );

  // bring the status into eth
  control_synchronizer clock_ready_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (clock_ready), .data_out (clock_ready_eth)
  );

  control_synchronizer synth_lock_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (synth_lock_pin), .data_out (synth_locked_eth)
  );

  control_synchronizer adc_bit_ready_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (adc_bit_ready), .data_out (adc_bit_ready_eth)
  );

  control_synchronizer dac_ready_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (dac_ready), .data_out (dac_ready_eth)
  );

  control_synchronizer dsp_ready_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (dsp_ready), .data_out (dsp_ready_eth)
  );

  control_synchronizer #(.RESET_VALUE (1'b1)) train_acknowledge_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (train_acknowledge), .data_out (train_acknowledge_eth)
  );

  control_synchronizer train_ok_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (train_ok), .data_out (train_ok_eth)
  );

  // The sequencer reads reset_kind directly, a local cycle after it was set.
  control_synchronizer #(.RESET_VALUE (1'b1)) reset_request_sync (
    .clk (clk_eth), .reset (reset_eth), .data_in (reset_request), .data_out (reset_request_eth)
  );

  // sequence the start in eth
  control_start_sequencer #(
    .TIMEOUT_CYCLES (SEQUENCER_TIMEOUT_CYCLES)
  ) sequencer (
    .clk               (clk_eth),
    .reset             (reset_eth),
    .clock_ready       (clock_ready_eth),
    .synth_locked      (synth_locked_eth),
    .adc_bit_ready     (adc_bit_ready_eth),
    .dac_ready         (dac_ready_eth),
    .dsp_ready         (dsp_ready_eth),
    .train_acknowledge (train_acknowledge_eth),
    .train_ok          (train_ok_eth),
    .restart_request   (restart_request),
    .reset_request     (reset_request_eth),
    .reset_kind        (reset_kind),
    .reset_acknowledge (reset_acknowledge),
    .adc_bit_reset     (adc_bit_reset),
    .dac_reset         (dac_reset),
    .dsp_reset         (dsp_reset),
    .train_request     (train_request),
    .sample_path_ready (sample_path_ready),
    .step              (sequencer_state),
    .synth_csb         (synth_csb),
    .synth_sclk        (synth_sclk),
    .synth_sdi         (synth_sdi),
    .adc_csb           (adc_csb),
    .adc_sclk          (adc_sclk),
    .adc_sdio_out      (adc_sdio_out),
    .adc_sdio_enable   (adc_sdio_enable)
  );

  // send host table accesses to the dsp domain
  control_table_arbiter arbiter (
    .clk                (clk_eth),
    .reset              (reset_eth),
    .dsp_reset_request  (dsp_reset),
    .dsp_ready          (dsp_ready),
    .client_request     (host_request),
    .client_write       (host_write),
    .client_address     (host_address),
    .client_data        (host_data),
    .client_acknowledge (host_acknowledge),
    .client_read_data   (host_read_data),
    .client_error       (host_error),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_acknowledge  (table_acknowledge),
    .table_read_data    (table_read_data)
  );

endmodule
