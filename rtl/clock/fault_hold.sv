// Fault hold

module fault_hold #(
    parameter int CYCLES = 16
) (
    input  logic clk,
    input  logic fault,
    output logic held
);

    localparam int COUNT_BITS = $clog2(CYCLES + 1);

    logic [COUNT_BITS-1:0] count;

    // Read bad until the clock has run
    initial begin
        count = COUNT_BITS'(CYCLES);
        held = 1'b1;
    end

    // Stretch each fault over CYCLES, because a two-flop synchronizer on a slower clock
    // can miss a one-cycle pulse.
    always_ff @(posedge clk) begin
        if (fault)
            count <= COUNT_BITS'(CYCLES);
        else if (count != '0)
            count <= count - 1'b1;
        held <= fault || count != '0;
    end

endmodule
