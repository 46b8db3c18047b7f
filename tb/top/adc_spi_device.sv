// ADC register port model

`timescale 1ps/1ps

module adc_spi_device (
  input  logic csb,
  input  logic sclk,
  inout  wire  sdio,
  output logic test_pattern,
  output logic twos_complement
);
  localparam logic [12:0] TEST_MODE = 13'h00D;
  localparam logic [12:0] OUTPUT_MODE = 13'h014;
  localparam logic [7:0]  ONE_BIT_HIGH = 8'h0B;

  logic [23:0] shift = '0;
  int          bit_count = 0;
  logic [7:0]  test_mode = 8'h00;
  logic [7:0]  output_mode = 8'h00;
  int          writes = 0;

  // 24-bit frames: read bit, two length bits, 13 address bits, 8 data bits
  always @(posedge sclk) if (!csb) begin
    shift <= {shift[22:0], sdio};
    bit_count <= bit_count + 1;
  end

  always @(negedge csb) bit_count <= 0;

  always @(posedge csb) begin
    if (bit_count == 24 && !shift[23]) begin
      writes++;
      case (shift[20:8])
        TEST_MODE:   test_mode = shift[7:0];
        OUTPUT_MODE: output_mode = shift[7:0];
        default: ;
      endcase
    end
  end

  assign sdio = 1'bz;
  assign test_pattern = (test_mode == ONE_BIT_HIGH);
  assign twos_complement = output_mode[0];
endmodule
