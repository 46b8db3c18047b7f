// DAC clock multiplexer

module dac_clock_mux (
    input  logic pll_clock,
    input  logic local_clock,
    input  logic select_local,
    input  logic plain_mux,
    output logic dac_clock
);

    // Glitchless mode waits for an edge of the old clock, so leaving a dead clock needs MODESEL
    DCSC #(
        .DCSMODE("NEG")
    ) select (
        .CLK0(pll_clock),
        .CLK1(local_clock),
        .SEL0(~select_local),
        .SEL1(select_local),
        .MODESEL(plain_mux),
        .DCSOUT(dac_clock)
    );

endmodule
