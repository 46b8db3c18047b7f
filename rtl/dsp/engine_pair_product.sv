// Engine pair product

module engine_pair_product #(
  parameter int SHIFT = 16
) (
  input  logic               clk,
  input  logic               start,
  input  logic signed [17:0] x_1,
  input  logic signed [17:0] x_2,
  input  logic signed [17:0] y,
  output logic signed [17:0] z_1,
  output logic signed [17:0] z_2
);

  // Operands are held for two cycles from start. One multiplier forms
  // x_1 * y and then x_2 * y, and z is held for two cycles from start + 4.

  logic signed [35:0] product, first_product;
  logic [2:0]         pass;

  localparam int ROUNDED_BITS = 37 - SHIFT;

  function automatic logic signed [17:0] round_saturate(input logic signed [35:0] value);
    logic signed [ROUNDED_BITS-1:0] rounded;
    rounded = ROUNDED_BITS'(value >>> SHIFT) + ROUNDED_BITS'($signed({1'b0, value[SHIFT-1]}));
    if (rounded > 131071)
      return 18'sd131071;
    else if (rounded < -131072)
      return -18'sd131072;
    else
      return rounded[17:0];
  endfunction

  // select operand and multiply
  engine_multiplier multiplier (
    .clk     (clk),
    .a       (start ? x_1 : x_2),
    .b       (y),
    .product (product)
  );

  // track passes
  always_ff @(posedge clk)
    pass <= {pass[1:0], start};

  // round and saturate
  always_ff @(posedge clk) begin
    if (pass[1])
      first_product <= product;
    if (pass[2]) begin
      z_1 <= round_saturate(first_product);
      z_2 <= round_saturate(product);
    end
  end

endmodule
