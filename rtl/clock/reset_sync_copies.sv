// Reset synchronizer with copies

module reset_sync_copies #(
    parameter int STAGES = 3,
    parameter int COPIES = 8
) (
    input  logic              clk,
    input  logic              async_reset,
    output logic [COPIES-1:0] reset,
    output logic              ready
);

    logic [STAGES-2:0] chain;
    logic [COPIES-1:0] stored;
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
            chain <= {chain[STAGES-3:0], 1'b0};
    end

    // One last stage per user, so each reset net stays next to the logic it drives. The keep
    // attribute stops synthesis from merging the copies back into one flop.
    for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        initial stored[copy] = 1'b1;

        (* keep *)
        always_ff @(posedge clk or posedge async_reset) begin
            if (async_reset)
                stored[copy] <= 1'b1;
            else
                stored[copy] <= chain[STAGES-2];
        end
    end

    assign reset = stored;

    // Report the state from a flop of its own
    always_ff @(posedge clk or posedge async_reset) begin
        if (async_reset)
            out_of_reset <= 1'b0;
        else
            out_of_reset <= ~stored[0];
    end

    assign ready = out_of_reset;

endmodule
