// Sample path

module sample_path
  import readout_pkg::*;
#(
  parameter int    DETECTOR_COUNT  = DETECTORS,
  parameter        PROTOTYPE_FILE  = "rtl/dsp/tables/prototype.hex",
  parameter        TWIDDLE256_FILE = "rtl/dsp/tables/twiddle256.hex",
  parameter        TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex",
  parameter        NCO_TABLE       = "rtl/dsp/tables/nco.hex"
) (
  input  logic                               clk,
  input  logic [6:0]                         reset,          // one copy per unit, as below

  input  logic [2:0]                         slot,
  input  logic [6:0]                         sample_valid,
  input  logic [1:0][MODULES-1:0][ADC_BITS-1:0] samples,     // one copy per analysis bank
  input  logic [6:0][7:0]                    hop_position,
  input  logic                               outputs_allowed,

  input  logic                               table_write_strobe,
  input  logic                               table_read_strobe,
  input  logic [15:0]                        table_address,
  input  logic [31:0]                        table_write_data,
  output logic [31:0]                        table_read_data,
  output logic                               table_read_hold,

  output logic [MODULES-1:0][DAC_BITS-1:0]   carrier_word,
  output logic [MODULES-1:0][DAC_BITS-1:0]   nuller_word,
  output logic [RAMP_BITS-1:0]               ramp_level,
  output logic [7:0]                         status,

  output logic                               tap_valid,
  output logic [2:0]                         tap_module,
  output logic [6:0]                         tap_detector,
  output logic [31:0]                        tap_i,
  output logic [31:0]                        tap_q,
  output logic [MODULES-1:0]                 tap_window_start
);

  logic [2:0]             bin_module;
  logic [7:0]             bin_address;
  logic [1:0][35:0]       bin_data;
  logic [1:0]             contribution_valid;
  logic [2:0]             contribution_module;
  logic [7:0]             contribution_bin;
  logic [35:0]            nuller_contribution, carrier_contribution;
  logic [1:0][3:0][15:0]  nuller_words, carrier_words;

  // analysis banks
  for (genvar bank = 0; bank < 2; bank++) begin : gen_analysis
    logic [2:0] analysis_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       analysis_first;
    /* verilator lint_on UNUSEDSIGNAL */

    slot_repeater #(.MASK(3'(1 + bank))) analysis_slot_copy (.clk, .slot, .slot_copy(analysis_slot),
                                                             .first_slot(analysis_first));

    analysis_bank #(
      .BANK            (1'(bank)),
      .PROTOTYPE_FILE  (PROTOTYPE_FILE),
      .TWIDDLE256_FILE (TWIDDLE256_FILE),
      .TWIDDLE512_FILE (TWIDDLE512_FILE)
    ) analysis (
      .clk          (clk),
      .reset        (reset[bank]),
      .slot         (analysis_slot),
      .sample_valid (sample_valid[bank]),
      .samples      (samples[bank]),
      .hop_position (hop_position[bank]),
      .bin_module   (bin_module),
      .bin_address  (bin_address),
      .bin_data     (bin_data[bank])
    );
  end

  // detector engine
  detector_engine #(
    .DETECTOR_COUNT (DETECTOR_COUNT),
    .NCO_TABLE      (NCO_TABLE)
  ) engine (
    .clk                  (clk),
    .reset                (reset[2]),
    .sample_valid         (sample_valid[2]),
    .hop_position         (hop_position[2]),
    .outputs_allowed      (outputs_allowed),
    .table_write_strobe   (table_write_strobe),
    .table_read_strobe    (table_read_strobe),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .table_read_data      (table_read_data),
    .table_read_hold      (table_read_hold),
    .bin_module           (bin_module),
    .bin_address          (bin_address),
    .bin_data_a           (bin_data[0]),
    .bin_data_b           (bin_data[1]),
    .contribution_valid   (contribution_valid),
    .contribution_module  (contribution_module),
    .contribution_bin     (contribution_bin),
    .nuller_contribution  (nuller_contribution),
    .carrier_contribution (carrier_contribution),
    .ramp_level           (ramp_level),
    .status               (status),
    .tap_valid            (tap_valid),
    .tap_module           (tap_module),
    .tap_detector         (tap_detector),
    .tap_i                (tap_i),
    .tap_q                (tap_q),
    .tap_window_start     (tap_window_start)
  );

  // nuller and carrier banks
  for (genvar bank = 0; bank < 2; bank++) begin : gen_synthesis
    logic [2:0] nuller_slot, carrier_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic       nuller_first, carrier_first;
    /* verilator lint_on UNUSEDSIGNAL */

    slot_repeater #(.MASK(3'(3 + bank))) nuller_slot_copy (.clk, .slot, .slot_copy(nuller_slot),
                                                           .first_slot(nuller_first));
    slot_repeater #(.MASK(3'(5 + bank))) carrier_slot_copy (.clk, .slot, .slot_copy(carrier_slot),
                                                            .first_slot(carrier_first));

    synthesis_bank #(
      .BANK            (1'(bank)),
      .PROTOTYPE_FILE  (PROTOTYPE_FILE),
      .TWIDDLE256_FILE (TWIDDLE256_FILE),
      .TWIDDLE512_FILE (TWIDDLE512_FILE)
    ) nuller (
      .clk                 (clk),
      .reset               (reset[3 + bank]),
      .slot                (nuller_slot),
      .sample_valid        (sample_valid[3 + bank]),
      .hop_position        (hop_position[3 + bank]),
      .contribution_valid  (contribution_valid[bank]),
      .contribution_module (contribution_module),
      .contribution_bin    (contribution_bin),
      .contribution        (nuller_contribution),
      .words               (nuller_words[bank])
    );

    synthesis_bank #(
      .BANK            (1'(bank)),
      .PROTOTYPE_FILE  (PROTOTYPE_FILE),
      .TWIDDLE256_FILE (TWIDDLE256_FILE),
      .TWIDDLE512_FILE (TWIDDLE512_FILE)
    ) carrier (
      .clk                 (clk),
      .reset               (reset[5 + bank]),
      .slot                (carrier_slot),
      .sample_valid        (sample_valid[5 + bank]),
      .hop_position        (hop_position[5 + bank]),
      .contribution_valid  (contribution_valid[bank]),
      .contribution_module (contribution_module),
      .contribution_bin    (contribution_bin),
      .contribution        (carrier_contribution),
      .words               (carrier_words[bank])
    );
  end

  // Interleave bank words by module. A generate loop, because Icarus takes no variable
  // index into the bank words inside a process.
  for (genvar m = 0; m < MODULES; m++) begin : gen_interleave
    assign nuller_word[m]  = nuller_words[m % 2][m / 2];
    assign carrier_word[m] = carrier_words[m % 2][m / 2];
  end

endmodule
