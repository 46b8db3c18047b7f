// Reset synchronizer with copies

module reset_sync_copies #(
    parameter int STAGES  = 3,
    parameter int COPIES  = 8,
    parameter bit ON_EDGE = 1'b0
) (
    input  logic              clk,
    input  logic              async_reset,
    output logic [COPIES-1:0] reset,
    output logic              ready
);

    logic              first;
    logic [STAGES-3:0] later;
    logic [COPIES-1:0] stored;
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

    // With ON_EDGE only the first stage has an asynchronous set, so every copy asserts and
    // releases on a clock edge.
    logic [STAGES-2:0] chain;

    assign chain = {later, first};

    if (ON_EDGE) begin : on_edge
        always_ff @(posedge clk)
            later <= chain[STAGES-3:0];
    end else begin : at_once
        always_ff @(posedge clk or posedge async_reset) begin
            if (async_reset)
                later <= '1;
            else
                later <= chain[STAGES-3:0];
        end
    end

    // One last stage per user, so each reset net stays next to the logic it drives. The keep
    // attribute stops synthesis from merging the copies back into one flop.
    for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        initial stored[copy] = 1'b1;

        if (ON_EDGE) begin : on_edge
            (* keep *)
            always_ff @(posedge clk)
                stored[copy] <= chain[STAGES-2];
        end else begin : at_once
            (* keep *)
            always_ff @(posedge clk or posedge async_reset) begin
                if (async_reset)
                    stored[copy] <= 1'b1;
                else
                    stored[copy] <= chain[STAGES-2];
            end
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
