// Reset synchronizer

module control_reset_synchronizer (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic [2:0] stages;

  // assert at once, release after three clean edges
  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stages <= 3'b111;
    else
      stages <= {stages[1:0], 1'b0};

  assign reset_out = stages[2];

endmodule
