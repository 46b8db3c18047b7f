// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic async_reset,
    output logic reset,
    output logic ready
);

    logic [STAGES-1:0] chain;
    logic              out_of_reset;

    initial begin
        chain = '1;
        out_of_reset = 1'b0;
    end

    // Assert at once, release on the third edge
    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            chain <= '1;
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    // Report the state from a flop of its own, so the reset net drives only resets
    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= ~chain[STAGES-1];
    end

    assign reset = chain[STAGES-1];
    assign ready = out_of_reset;

endmodule
