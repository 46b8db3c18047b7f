// DAC cycle parity

module dac_phase (
    input  logic       clk,
    input  logic [1:0] sample_phase,
    output logic       parity
);

    logic [1:0] falling;
    logic [1:0] captured;
    logic [1:0] previous;
    logic       carrier;

    initial begin
        falling = '0;
        captured = '0;
        previous = '0;
        carrier = 1'b0;
    end

    // Sample on the falling edge, 12.5 ns from the counter step, because the DCSC delays the
    // dac clock against clk20 and the shared rising edge would be a hold race.
    always_ff @(negedge clk)
        falling <= sample_phase;

    // Mark the cycle after the step as the carrier cycle, toggle freely otherwise
    always_ff @(posedge clk) begin
        captured <= falling;
        previous <= captured;
        carrier <= (captured != previous) ? 1'b1 : ~carrier;
    end

    assign parity = carrier;

endmodule
