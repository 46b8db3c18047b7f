// Analysis bank, four modules

module analysis_bank
  import readout_pkg::*;
#(
  parameter bit    BANK            = 1'b0,   // 0: modules 0, 2, 4, 6; 1: modules 1, 3, 5, 7
  parameter PROTOTYPE_FILE  = "rtl/dsp/tables/prototype.hex",
  parameter TWIDDLE256_FILE = "rtl/dsp/tables/twiddle256.hex",
  parameter TWIDDLE512_FILE = "rtl/dsp/tables/twiddle512.hex"
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [2:0]                        slot,
  input  logic                              sample_valid,
  input  logic [MODULES - 1:0][ADC_BITS - 1:0] samples,
  input  logic [7:0]                        hop_position,
  // Only bit 1 picks a bin buffer, because the bank fixes bit 0 and modules four apart share one.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                        bin_module,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                        bin_address,
  output logic [2 * DATA_BITS - 1:0]        bin_data
);

  // keep the history and spot frame ends
  logic        frame_end;
  logic [1:0]  frame_module;
  logic [9:0]  frame_pair;
  logic [1:0]  read_module;
  logic [9:0]  read_pair;
  logic [3:0][1:0][ADC_BITS - 1:0] history_samples;

  analysis_history #(.BANK(BANK)) history (
    .clk, .reset, .sample_valid, .samples, .hop_position,
    .frame_end, .frame_module, .frame_pair,
    .read_module, .read_pair, .read_samples(history_samples)
  );

  // start at slot 0 after the frame's last sample
  logic waiting;

  wire start = (frame_end || waiting) && slot == 3'd0;

  always_ff @(posedge clk) begin
    if (reset)
      waiting <= 1'b0;
    else
      waiting <= (frame_end || waiting) && !start;
  end

  // step through the 256 read cycles of a frame
  logic       reading;
  logic       read_first;
  logic [7:0] read_index;
  logic       pending_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading    <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_first <= start;
      if (start)
        reading <= 1'b1;
      else if (read_index == 8'd255)
        reading <= 1'b0;
    end
    if (start) begin
      read_index     <= '0;
      read_module    <= frame_module;
      read_pair      <= frame_pair;
      pending_buffer <= frame_module[0];
    end else if (reading) begin
      read_index <= read_index + 8'd1;
      read_pair  <= read_pair + 10'd1;
    end
  end

  // filter two outputs per cycle into z
  logic        z_valid, z_first;
  logic [35:0] z;

  analysis_filter #(.PROTOTYPE_FILE(PROTOTYPE_FILE)) filter (
    .clk, .reset, .read_valid(reading), .read_first, .read_index, .samples(history_samples),
    .out_valid(z_valid), .out_first(z_first), .out_data(z)
  );

  // transform
  logic        spectrum_valid;
  logic [7:0]  spectrum_index;
  logic [35:0] spectrum;

  fft_r22sdf #(.INVERSE(1'b0), .TWIDDLE_FILE(TWIDDLE256_FILE)) transform (
    .clk, .reset, .in_valid(z_valid), .in_first(z_first), .in_data(z),
    .out_valid(spectrum_valid), .out_index(spectrum_index), .out_data(spectrum)
  );

  // split into bins, alternating between the two bin buffers
  analysis_split #(.TWIDDLE512_FILE(TWIDDLE512_FILE)) split (
    .clk, .reset,
    .in_valid(spectrum_valid), .in_index(spectrum_index), .in_data(spectrum),
    .frame_buffer(pending_buffer),
    .bin_buffer(bin_module[1]), .bin_address, .bin_data
  );

endmodule
