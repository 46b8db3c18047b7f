`timescale 1ns / 1ps

// ECP5 DCSC behavioural model

module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  CLK1,
    input  CLK0,
    input  SEL1,
    input  SEL0,
    input  MODESEL,
    output DCSOUT
);

    /* verilator lint_off WIDTHEXPAND */
    localparam bit FALLING = DCSMODE == "NEG";
    localparam bit KNOWN = DCSMODE == "NEG" || DCSMODE == "POS";
    /* verilator lint_on WIDTHEXPAND */

    wire want1 = SEL1;
    wire want0 = SEL0 & ~SEL1;

    reg enable0;
    reg enable1;

    initial begin
        enable0 = 1'b0;
        enable1 = 1'b0;
        if (!KNOWN)
            $fatal(1, "DCSC %m: DCSMODE %s is not modelled", DCSMODE);
    end

    // Hand over on edges only, old clock first, so a dead clock is never left. In multiplexer
    // mode the enables follow the select at once and the output is a plain multiplexer.
    wire clock0 = FALLING ? ~CLK0 : CLK0;
    wire clock1 = FALLING ? ~CLK1 : CLK1;

    /* verilator lint_off MULTIDRIVEN */
    always @(posedge clock0 or posedge MODESEL) begin
        if (MODESEL)
            enable0 <= ~want1;
        else
            enable0 <= want0 & ~enable1;
    end

    always @(posedge clock1 or posedge MODESEL) begin
        if (MODESEL)
            enable1 <= want1;
        else
            enable1 <= want1 & ~enable0;
    end
    /* verilator lint_on MULTIDRIVEN */

    wire gated_low  = (CLK0 & enable0) | (CLK1 & enable1);
    wire gated_high = ~((~CLK0 & enable0) | (~CLK1 & enable1));

    assign DCSOUT = MODESEL ? (want1 ? CLK1 : CLK0) : FALLING ? gated_low : gated_high;

endmodule
