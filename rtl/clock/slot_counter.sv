// Slot counter

module slot_counter (
    input  logic       clk,
    input  logic [1:0] sample_phase,
    output logic [2:0] slot,
    output logic [1:0] period,
    output logic       aligned,
    output logic       phase_error
);

    logic [1:0] captured;
    logic [1:0] previous;
    logic [2:0] count;
    logic [1:0] period_count;
    logic       seen;
    logic       error;

    initial begin
        captured = '0;
        previous = '0;
        count = '0;
        period_count = '0;
        seen = 1'b0;
        error = 1'b0;
    end

    // The clk20 counter steps on the edge shared with the start of slot 0, where a rising
    // dsp edge would race it against the skew of the two clock trees. It is taken on the
    // falling edge 4.17 ns later instead, and reaches the rising edge that starts slot 1.
    logic [1:0] captured_fall;

    initial captured_fall = '0;

    always_ff @(negedge clk)
        captured_fall <= sample_phase;

    wire change = captured != previous;
    wire [1:0] captured_binary = {captured[1], captured[1] ^ captured[0]};

    always_ff @(posedge clk) begin
        captured <= captured_fall;
        previous <= captured;

        // Count slots, pinned to the phase change
        if (change)
            count <= 3'd2;
        else if (count == 3'd5)
            count <= 3'd0;
        else
            count <= count + 3'd1;

        // Number the next period
        if (count == 3'd5)
            period_count <= captured_binary + 2'd1;

        // Check one change per period, at slot 1
        error <= seen && (change != (count == 3'd1));
        if (change)
            seen <= 1'b1;
        else if (count == 3'd1)
            seen <= 1'b0;
    end

    assign slot = count;
    assign period = period_count;
    assign aligned = seen;
    assign phase_error = error;

endmodule
