// Build word
//
// The commit that the image is built from and whether the tree was clean, kept out of the
// logic that reads them. Each bit is a LUT4 whose truth table is all ones or all zeros,
// so synthesis cannot fold the value into the read multiplexer. The netlist, and with it
// the placement and routing of every seed, is then the same for every commit of the same
// RTL: only the truth tables of these LUTs differ.

module build_word #(
  parameter int               WIDTH = 33,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  input  logic [3:0]       select,   // any live signals; the output does not depend on them
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    LUT4 #(.INIT({16{VALUE[i]}})) bit_table (
      .A(select[0]), .B(select[1]), .C(select[2]), .D(select[3]), .Z(value[i])
    );
  end

endmodule
