// Two-flop synchronizer

module control_synchronizer #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out    <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end

endmodule
