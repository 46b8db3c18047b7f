// Engine complex product

module engine_complex_product #(
  parameter bit CONJUGATE = 1'b0,
  parameter int SHIFT     = 16
) (
  input  logic               clk,
  input  logic               start,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [17:0] y_re,
  output logic signed [17:0] y_im
);

  // Operands are held for two cycles from start. Two multipliers form the
  // four real products in two passes, and y is held for two cycles from
  // start + 5.

  logic signed [17:0] left_1, right_1, left_2, right_2;
  logic signed [35:0] product_1, product_2;
  logic signed [36:0] sum_re, sum_im;
  logic [3:0]         pass;

  localparam int HIGH_BITS = 37 - SHIFT;

  // Round half up and saturate. The range test runs beside an 18-bit
  // increment instead of after a full-width rounding add, to keep one short
  // carry chain in the cycle.
  function automatic logic signed [17:0] round_saturate(input logic signed [36:0] value);
    logic signed [HIGH_BITS-1:0] high;
    logic                        half;
    high = value[36:SHIFT];
    half = value[SHIFT-1];
    if (high[HIGH_BITS-1:17] != {(HIGH_BITS - 17){high[17]}})
      return high[HIGH_BITS-1] ? -18'sd131072 : 18'sd131071;
    else if (half && high[17:0] == 18'sd131071)
      return 18'sd131071;
    else
      return high[17:0] + 18'(half);
  endfunction

  // select operand pair
  always_ff @(posedge clk) begin
    left_1  <= a_re;
    left_2  <= a_im;
    right_1 <= start ? b_re : b_im;
    right_2 <= start ? b_im : b_re;
  end

  // multiply
  always_ff @(posedge clk) begin
    product_1 <= left_1 * right_1;
    product_2 <= left_2 * right_2;
  end

  // track passes
  always_ff @(posedge clk)
    pass <= {pass[2:0], start};

  // combine products
  always_ff @(posedge clk) begin
    if (pass[1])
      sum_re <= CONJUGATE ? product_1 + product_2 : product_1 - product_2;
    if (pass[2])
      sum_im <= CONJUGATE ? product_2 - product_1 : product_1 + product_2;
  end

  // round and saturate
  always_ff @(posedge clk)
    if (pass[3]) begin
      y_re <= round_saturate(sum_re);
      y_im <= round_saturate(sum_im);
    end

endmodule
