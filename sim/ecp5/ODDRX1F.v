`timescale 1ns / 1ps

// ECP5 ODDRX1F behavioural model

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    // D0 and D1 leave two SCLK cycles after the edge that samples them
    reg first;
    reg second;
    reg rise;
    reg fall;
    reg rise_out;
    reg fall_out;

    initial begin
        first = 1'b0;
        second = 1'b0;
        rise = 1'b0;
        fall = 1'b0;
        rise_out = 1'b0;
        fall_out = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
            rise <= 1'b0;
            fall <= 1'b0;
            fall_out <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
            rise <= first;
            fall <= second;
            fall_out <= fall;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            rise_out <= 1'b0;
        else
            rise_out <= rise;
    end

    assign Q = SCLK ? rise_out : fall_out;

endmodule
