`timescale 1ns / 1ps

// ECP5 DELAYF behavioural model

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    localparam real TAP_DELAY = 0.025;
    localparam integer TAP_LAST = 127;

    integer tap;
    reg delayed;

    initial begin
        tap = DEL_VALUE;
        delayed = 1'b0;
    end

    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
    end

    // Step on MOVE, DIRECTION 0 adds delay
    always @(posedge MOVE or negedge LOADN) begin
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && tap < TAP_LAST)
            tap <= tap + 1;
        else if (DIRECTION && tap > 0)
            tap <= tap - 1;
    end

    /* verilator lint_off ZERODLY */
    always @(A)
        delayed <= #(tap * TAP_DELAY) A;
    /* verilator lint_on ZERODLY */

    assign Z = delayed;
    assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAP_LAST);

endmodule
