// Detector engine

module detector_engine
  import readout_pkg::*;
#(
  parameter int    DETECTOR_COUNT = DETECTORS,
  parameter        NCO_TABLE      = "rtl/dsp/tables/nco.hex"
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 sample_valid,
  input  logic [7:0]           hop_position,
  input  logic                 outputs_allowed,

  input  logic                 table_write_strobe,
  input  logic                 table_read_strobe,
  input  logic [15:0]          table_address,
  input  logic [31:0]          table_write_data,
  output logic [31:0]          table_read_data,
  output logic                 table_read_hold,

  output logic [2:0]           bin_module,
  output logic [7:0]           bin_address,
  input  logic [35:0]          bin_data_a,
  input  logic [35:0]          bin_data_b,

  output logic [1:0]           contribution_valid,
  output logic [2:0]           contribution_module,
  output logic [7:0]           contribution_bin,
  output logic [35:0]          nuller_contribution,
  output logic [35:0]          carrier_contribution,

  output logic [RAMP_BITS-1:0] ramp_level,
  output logic [7:0]           status,

  output logic                 tap_valid,
  output logic [2:0]           tap_module,
  output logic [6:0]           tap_detector,
  output logic [31:0]          tap_i,
  output logic [31:0]          tap_q,
  output logic [MODULES-1:0]   tap_window_start
);

  // The window of a frame ending at ADC index e opens in the cycle after
  // sample e + TRIGGER_LAG is presented (slot 0 of period e + ENGINE_START).
  localparam int         WINDOW_CYCLES   = (SYNTHESIS_START - ENGINE_START) * CYCLES_PER_SAMPLE;
  localparam int         TRIGGER_LAG     = ENGINE_START - ANALYSIS_START;
  localparam int         ISSUE_START     = 2;
  localparam int         PIPELINE_CYCLES = 30;
  localparam int         STAGGER_BITS    = $clog2(STAGGER);
  localparam logic [7:0] FIRST_TRIGGER   = 8'((HOP - 1 + TRIGGER_LAG) % HOP);

  if (ISSUE_START + 2 * (DETECTOR_COUNT - 1) + PIPELINE_CYCLES >= WINDOW_CYCLES) begin : gen_window_check
    $error("detector_engine: %0d detectors do not fit the %0d-cycle window", DETECTOR_COUNT, WINDOW_CYCLES);
  end

  function automatic logic signed [31:0] saturate_32(input logic signed [33:0] value);
    if (value[33:31] != {3{value[31]}})
      return value[33] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    return value[31:0];
  endfunction

  // detect window start
  logic [7:0] hop_offset;
  logic [2:0] trigger_module;
  logic       hop_wrapped, trigger, offset_aligned, lag_passed;

  assign hop_offset = hop_position - FIRST_TRIGGER;

  // The hop position holds from slot 0 of a period to the slot-5 cycle that presents the
  // next sample, so its decode is registered a cycle ahead of the trigger to shorten the path.
  always_ff @(posedge clk) begin
    trigger_module <= hop_offset[STAGGER_BITS +: 3];
    offset_aligned <= hop_offset[STAGGER_BITS-1:0] == '0;
    lag_passed     <= hop_position >= 8'(TRIGGER_LAG);
  end

  assign trigger = sample_valid && offset_aligned && (hop_wrapped || lag_passed);

  always_ff @(posedge clk)
    if (reset)
      hop_wrapped <= 1'b0;
    else if (sample_valid && hop_position == 8'(HOP - 1))
      hop_wrapped <= 1'b1;

  // count warm-up frames
  logic [MODULES-1:0][4:0] frames_seen;
  logic                    trigger_warmup;

  // frames_seen changes only at a trigger, so it too is read a cycle ahead
  always_ff @(posedge clk)
    trigger_warmup <= frames_seen[hop_offset[STAGGER_BITS +: 3]] < 5'(WARMUP_FRAMES);

  always_ff @(posedge clk)
    if (reset)
      frames_seen <= '0;
    else if (trigger && trigger_warmup)
      frames_seen[trigger_module] <= frames_seen[trigger_module] + 5'd1;

  // latch window module
  logic [2:0] window_module;
  logic       window_warmup;
  logic [1:0] opening;

  always_ff @(posedge clk)
    if (reset) begin
      window_module <= '0;
      window_warmup <= 1'b1;
    end else if (trigger) begin
      window_module <= trigger_module;
      window_warmup <= trigger_warmup;
    end

  always_ff @(posedge clk)
    if (reset)
      opening <= '0;
    else
      opening <= {opening[0], trigger};

  // step ramp at module 0
  logic [RAMP_BITS-1:0] ramp, ramp_next;
  logic                 frozen, ramp_target_full, warmup_done;

  always_comb
    if (!outputs_allowed)
      ramp_next = ramp > RAMP_BITS'(RAMP_STEP) ? ramp - RAMP_BITS'(RAMP_STEP) : '0;
    else if (!window_warmup)
      ramp_next = ramp < RAMP_BITS'(RAMP_FULL - RAMP_STEP) ? ramp + RAMP_BITS'(RAMP_STEP)
                                                           : RAMP_BITS'(RAMP_FULL);
    else
      ramp_next = ramp;

  always_ff @(posedge clk)
    if (reset) begin
      ramp             <= '0;
      frozen           <= 1'b0;
      ramp_target_full <= 1'b0;
      warmup_done      <= 1'b0;
    end else if (opening[0] && window_module == 3'd0) begin
      ramp             <= ramp_next;
      frozen           <= !outputs_allowed;
      ramp_target_full <= outputs_allowed && !window_warmup;
      warmup_done      <= !window_warmup;
    end

  assign ramp_level = ramp;
  assign status     = {4'd0, frozen, frozen && ramp != '0,
                       ramp_target_full && ramp != RAMP_BITS'(RAMP_FULL), !warmup_done};

  // latch window settings
  logic [MODULES-1:0][3:0] gain;
  logic                    window_frozen;
  logic [RAMP_BITS-1:0]    window_ramp;
  logic [3:0]              window_gain;

  always_ff @(posedge clk)
    if (opening[0]) begin
      window_ramp   <= window_module == 3'd0 ? ramp_next : ramp;
      window_frozen <= window_module == 3'd0 ? !outputs_allowed : frozen;
      window_gain   <= gain[window_module];
    end

  // Issue one detector every two cycles from the third cycle of the window.
  // Table writes to the module wait from the first cycle (protect), and the
  // two cycles let a write decided before then land.
  logic       issuing, phase, issue, protect;
  logic [6:0] detector;
  logic [9:0] read_address;

  always_ff @(posedge clk)
    if (reset) begin
      issuing  <= 1'b0;
      phase    <= 1'b0;
      detector <= '0;
    end else begin
      phase <= trigger ? 1'b0 : !phase;
      if (opening[1]) begin
        issuing  <= 1'b1;
        detector <= '0;
      end else if (issuing && phase) begin
        detector <= detector + 7'd1;
        if (detector == 7'(DETECTOR_COUNT - 1))
          issuing <= 1'b0;
      end
    end

  assign issue        = issuing && !phase;
  assign protect      = issuing || opening != '0;
  assign read_address = {window_module, detector};

  // Every stage holds one detector for two cycles. pulse[k] marks the first
  // cycle of stage k, counted from the issue cycle (stage 0).
  logic [PIPELINE_CYCLES:1] pulse;
  logic                     odd_cycle, even_cycle;

  always_ff @(posedge clk)
    if (reset)
      pulse <= '0;
    else
      pulse <= {pulse[PIPELINE_CYCLES-1:1], issue};

  assign odd_cycle  = phase;
  assign even_cycle = !phase;

  // read table and state (stage 1)
  logic [84:0] entry_word;
  logic [87:0] state_word;
  // A read that meets a write of the same entry is never used, so Yosys
  // need not build collision logic around the EBR.
  (* no_rw_check *)
  logic [87:0] states [MODULES * DETECTOR_SLOTS];
  logic        state_write;
  logic [9:0]  write_address;
  logic signed [31:0] integrator_i, integrator_q;
  logic [PHASE_BITS-1:0] phase_stored;

  initial
    for (int i = 0; i < MODULES * DETECTOR_SLOTS; i++)
      states[i] = '0;

  engine_table detector_table (
    .clk            (clk),
    .reset          (reset),
    .write_strobe   (table_write_strobe),
    .read_strobe    (table_read_strobe),
    .address        (table_address),
    .write_data     (table_write_data),
    .read_data      (table_read_data),
    .protect        (protect),
    .protect_module (window_module),
    .engine_read    (issue),
    .engine_address (read_address),
    .engine_entry   (entry_word),
    .read_hold      (table_read_hold),
    .gain           (gain)
  );

  // Read the state in every cycle. The read address holds for the two
  // cycles of a detector, and a read enable would be built in fabric after
  // the EBR output.
  always_ff @(posedge clk) begin
    if (state_write)
      states[write_address] <= {integrator_q, integrator_i, phase_stored};
    state_word <= states[read_address];
  end

  // register entries (stage 2)
  logic [84:0] entry;
  logic [87:0] state;

  always_ff @(posedge clk) begin
    entry <= entry_word;
    state <= state_word;
  end

  // decode detector
  logic [FREQ_BITS-1:0]    frequency;
  logic [35:0]             coefficient;
  logic [CARRIER_BITS-1:0] carrier;
  logic                    enable;
  logic [PHASE_BITS-1:0]   phase_accumulator, phase_next;
  logic [9:0]              bin_wide;
  logic [11:0]             nco_index;
  logic                    active;

  assign frequency         = entry[31:0];
  assign coefficient       = entry[67:32];
  assign carrier           = entry[83:68];
  assign enable            = entry[84];
  assign phase_accumulator = state[PHASE_BITS-1:0];
  assign bin_wide          = 10'(({1'b0, frequency[31:22]} + 11'd1) >> 1);
  assign active            = enable && bin_wide != '0 && bin_wide <= 10'd255 && !window_warmup;
  assign nco_index         = phase_accumulator[23:12] + 12'(phase_accumulator[11]);
  assign phase_next        = phase_accumulator + frequency[PHASE_BITS-1:0];

  // register bin and NCO index (stage 3)
  logic [7:0]  bin_3;
  logic        active_3;
  logic [11:0] nco_index_3;

  always_ff @(posedge clk) begin
    bin_3       <= bin_wide[7:0];
    active_3   <= active;
    nco_index_3 <= nco_index;
  end

  // address analysis bank (stage 4)
  always_ff @(posedge clk)
    bin_address <= bin_3;

  assign bin_module = window_module;

  // look up NCO (stage 7)
  logic signed [17:0] cosine, sine;

  engine_nco #(.TABLE(NCO_TABLE)) nco (
    .clk    (clk),
    .index  (nco_index_3),
    .cosine (cosine),
    .sine   (sine)
  );

  // capture bin (stage 7)
  logic signed [17:0] bin_re, bin_im;

  always_ff @(posedge clk)
    {bin_im, bin_re} <= window_module[0] ? bin_data_b : bin_data_a;

  // demodulate (stage 12)
  logic signed [17:0] demod_re, demod_im;

  engine_complex_product #(.CONJUGATE(1'b1), .SHIFT(TWIDDLE_SHIFT)) demodulator (
    .clk   (clk),
    .start (pulse[7]),
    .a_re  (bin_re),
    .a_im  (bin_im),
    .b_re  (cosine),
    .b_im  (sine),
    .y_re  (demod_re),
    .y_im  (demod_im)
  );

  // apply phase coefficient (stage 17)
  logic signed [17:0] coefficient_re, coefficient_im, rotated_re, rotated_im;

  engine_delay #(.WIDTH(36), .STAGES(5)) coefficient_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       (coefficient),
    .q       ({coefficient_im, coefficient_re})
  );

  engine_complex_product #(.CONJUGATE(1'b0), .SHIFT(TWIDDLE_SHIFT)) phase_coefficient (
    .clk   (clk),
    .start (pulse[12]),
    .a_re  (demod_re),
    .a_im  (demod_im),
    .b_re  (coefficient_re),
    .b_im  (coefficient_im),
    .y_re  (rotated_re),
    .y_im  (rotated_im)
  );

  // scale by gain (stage 18)
  logic signed [33:0] increment_i, increment_q;

  always_ff @(posedge clk) begin
    increment_i <= window_frozen ? '0 : 34'(rotated_re) <<< window_gain;
    increment_q <= window_frozen ? '0 : 34'(rotated_im) <<< window_gain;
  end

  // integrate (stage 19)
  logic signed [31:0] integrator_i_18, integrator_q_18;
  logic signed [33:0] sum_i, sum_q;
  logic [8:0]         bin_active_19;

  engine_delay #(.WIDTH(64), .STAGES(8)) integrator_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       (state[87:24]),
    .q       ({integrator_q_18, integrator_i_18})
  );

  engine_delay #(.WIDTH(9), .STAGES(8)) bin_delay_19 (
    .clk     (clk),
    .advance (even_cycle),
    .d       ({active_3, bin_3}),
    .q       (bin_active_19)
  );

  always_ff @(posedge clk) begin
    sum_i <= 34'(integrator_i_18) + increment_i;
    sum_q <= 34'(integrator_q_18) + increment_q;
  end

  // saturate and write back (stage 20)
  logic [CARRIER_BITS-1:0] carrier_20;

  always_ff @(posedge clk) begin
    integrator_i <= bin_active_19[8] ? saturate_32(sum_i) : '0;
    integrator_q <= bin_active_19[8] ? saturate_32(sum_q) : '0;
  end

  logic [PHASE_BITS-1:0] phase_18;

  engine_delay #(.WIDTH(PHASE_BITS), .STAGES(8)) phase_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       (phase_next),
    .q       (phase_18)
  );

  always_ff @(posedge clk)
    if (pulse[19])
      phase_stored <= bin_active_19[8] ? phase_18 : '0;

  engine_delay #(.WIDTH(10), .STAGES(10)) address_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       (read_address),
    .q       (write_address)
  );

  engine_delay #(.WIDTH(CARRIER_BITS), .STAGES(9)) carrier_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       (carrier),
    .q       (carrier_20)
  );

  assign state_write = pulse[20];

  // tap integrators at write-back
  always_ff @(posedge clk) begin
    tap_valid    <= !reset && state_write;
    tap_module   <= write_address[9:7];
    tap_detector <= write_address[6:0];
    tap_i        <= integrator_i;
    tap_q        <= integrator_q;
  end

  // mark window openings
  always_ff @(posedge clk)
    if (reset || !trigger)
      tap_window_start <= '0;
    else
      tap_window_start <= MODULES'(1) << trigger_module;

  // apply ramp to nuller amplitude (stage 24)
  logic signed [17:0] ramp_operand, nuller_re, nuller_im;

  assign ramp_operand = 18'(window_ramp);

  engine_pair_product #(.SHIFT(TWIDDLE_SHIFT)) nuller_ramp (
    .clk   (clk),
    .start (pulse[20]),
    .x_1   (integrator_i[31:INTEGRATOR_SHIFT]),
    .x_2   (integrator_q[31:INTEGRATOR_SHIFT]),
    .y     (ramp_operand),
    .z_1   (nuller_re),
    .z_2   (nuller_im)
  );

  // apply ramp to carrier amplitude (stage 24)
  logic signed [17:0] carrier_ramped;
  logic signed [35:0] carrier_product;
  logic signed [17:0] carrier_rounded;

  engine_multiplier carrier_ramp (
    .clk     (clk),
    .a       (18'(carrier_20)),
    .b       (ramp_operand),
    .product (carrier_product)
  );

  always_ff @(posedge clk) begin
    carrier_rounded <= 18'(carrier_product >>> TWIDDLE_SHIFT) + 18'(carrier_product[TWIDDLE_SHIFT-1]);
    carrier_ramped  <= carrier_rounded;
  end

  // carry NCO to modulators (stage 24)
  logic signed [17:0] cosine_8, sine_8, cosine_24, sine_24;

  always_ff @(posedge clk) begin
    cosine_8 <= cosine;
    sine_8   <= sine;
  end

  engine_delay #(.WIDTH(36), .STAGES(8)) nco_delay (
    .clk     (clk),
    .advance (odd_cycle),
    .d       ({sine_8, cosine_8}),
    .q       ({sine_24, cosine_24})
  );

  // modulate nuller (stage 29)
  logic signed [17:0] nuller_bin_re, nuller_bin_im;

  engine_complex_product #(.CONJUGATE(1'b0), .SHIFT(TWIDDLE_SHIFT)) nuller_modulator (
    .clk   (clk),
    .start (pulse[24]),
    .a_re  (nuller_re),
    .a_im  (nuller_im),
    .b_re  (cosine_24),
    .b_im  (sine_24),
    .y_re  (nuller_bin_re),
    .y_im  (nuller_bin_im)
  );

  // modulate carrier (stage 28)
  logic signed [17:0] carrier_bin_re, carrier_bin_im, carrier_bin_re_29, carrier_bin_im_29;

  engine_pair_product #(.SHIFT(TWIDDLE_SHIFT - 1)) carrier_modulator (
    .clk   (clk),
    .start (pulse[24]),
    .x_1   (cosine_24),
    .x_2   (sine_24),
    .y     (carrier_ramped),
    .z_1   (carrier_bin_re),
    .z_2   (carrier_bin_im)
  );

  always_ff @(posedge clk) begin
    carrier_bin_re_29 <= carrier_bin_re;
    carrier_bin_im_29 <= carrier_bin_im;
  end

  // send contributions (stage 30)
  logic [8:0] bin_active_29;

  engine_delay #(.WIDTH(9), .STAGES(5)) bin_delay_29 (
    .clk     (clk),
    .advance (even_cycle),
    .d       (bin_active_19),
    .q       (bin_active_29)
  );

  always_ff @(posedge clk) begin
    if (reset)
      contribution_valid <= '0;
    else if (pulse[PIPELINE_CYCLES - 1] && bin_active_29[8])
      contribution_valid <= window_module[0] ? 2'b10 : 2'b01;
    else
      contribution_valid <= '0;
    contribution_module  <= window_module;
    contribution_bin     <= bin_active_29[7:0];
    nuller_contribution  <= {nuller_bin_im, nuller_bin_re};
    carrier_contribution <= {carrier_bin_im_29, carrier_bin_re_29};
  end

endmodule
