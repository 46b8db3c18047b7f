// Reset synchronizer

module control_reset_synchronizer #(
  parameter bit ON_EDGE = 1'b0
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic       first;
  logic [1:0] later;

  initial begin
    first = 1'b1;
    later = 2'b11;
  end

  // catch the request at once, release after three clean edges
  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      first <= 1'b1;
    else
      first <= 1'b0;

  // With ON_EDGE the output also asserts on a clock edge, two or three edges after the request.
  if (ON_EDGE) begin : on_edge
    always_ff @(posedge clk)
      later <= {later[0], first};
  end else begin : at_once
    always_ff @(posedge clk or posedge reset_in)
      if (reset_in)
        later <= 2'b11;
      else
        later <= {later[0], first};
  end

  assign reset_out = later[1];

endmodule
