// Clock synthesizer model

`timescale 1ps/1ps

// Stays silent until its control register says run and its output is enabled, so the
// image must program it before any sample clock exists.
module synth_device (
  input  logic csb,
  input  logic sclk,
  input  logic sdi,
  output logic sdo,
  input  logic reference_running,
  input  logic force_stop,
  output logic lock,
  output logic clock_running
);
  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] OUTPUT_ENABLE = 7'h04;

  logic [23:0] shift = '0;
  int          bit_count = 0;
  logic [15:0] registers [128];
  int          writes = 0;

  initial foreach (registers[i]) registers[i] = '0;

  // 24-bit frames: read bit, 7 address bits, 16 data bits, MSB first on rising SCLK
  always @(posedge sclk) if (!csb) begin
    shift <= {shift[22:0], sdi};
    bit_count <= bit_count + 1;
  end

  always @(negedge csb) bit_count <= 0;

  always @(posedge csb) begin
    if (bit_count == 24 && !shift[23]) begin
      registers[shift[22:16]] = shift[15:0];
      writes++;
    end
  end

  assign sdo = 1'b0;
  assign clock_running = registers[CONTROL][0] && registers[OUTPUT_ENABLE][0] && !force_stop;
  assign lock = clock_running && reference_running;
endmodule
