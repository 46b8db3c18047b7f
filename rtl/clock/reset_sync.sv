// Reset synchronizer

module reset_sync #(
    parameter int STAGES  = 3,
    parameter bit ON_EDGE = 1'b0
) (
    input  logic clk,
    input  logic async_reset,
    output logic reset,
    output logic ready
);

    logic              first;
    logic [STAGES-2:0] later;
    logic              out_of_reset;

    initial begin
        first = 1'b1;
        later = '1;
        out_of_reset = 1'b0;
    end

    // Catch the request at once, release on the third edge
    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            first <= 1'b1;
        else
            first <= 1'b0;
    end

    // With ON_EDGE the later stages have no asynchronous set, so the reset also asserts on a
    // clock edge, and logic that writes kept state never sees it change inside a cycle.
    if (ON_EDGE) begin : on_edge
        always_ff @(posedge clk)
            later <= {later[STAGES-3:0], first};
    end else begin : at_once
        always_ff @(posedge clk or posedge async_reset) begin
            if (async_reset)
                later <= '1;
            else
                later <= {later[STAGES-3:0], first};
        end
    end

    // Report the state from a flop of its own, so the reset net drives only resets
    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= ~later[STAGES-2];
    end

    assign reset = later[STAGES-2];
    assign ready = out_of_reset;

endmodule
