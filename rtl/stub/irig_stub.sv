// IRIG-B placeholder

module irig_stub (
    input  logic clk_dsp,
    input  logic irig_b,
    output logic time_valid
);

    /* verilator lint_off UNUSEDSIGNAL */
    logic level;
    /* verilator lint_on UNUSEDSIGNAL */

    bit_sync level_sync (
        .clk(clk_dsp),
        .in(irig_b),
        .out(level)
    );

    // No decoder yet, so time is never valid
    assign time_valid = 1'b0;

endmodule
