// Two-flop synchronizer

module bit_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] in,
    output logic [WIDTH-1:0] out
);

    (* async_reg = "true" *) logic [WIDTH-1:0] first;
    (* async_reg = "true" *) logic [WIDTH-1:0] second;

    initial begin
        first = '0;
        second = '0;
    end

    always_ff @(posedge clk) begin
        first <= in;
        second <= first;
    end

    assign out = second;

endmodule
