`timescale 1ns / 1ps

// ECP5 IDDRX1F behavioural model

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);

    // Bits that change inside this window before an edge are captured at random
    localparam real SETUP_WINDOW = 0.1;

    reg rise;
    reg fall;
    real last_change;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
        rise = 1'b0;
        fall = 1'b0;
        last_change = -1.0e9;
    end

    always @(D)
        last_change = $realtime;

    function sample(input value);
        reg [31:0] noise;
        begin
            noise = $urandom;
            if ($realtime - last_change < SETUP_WINDOW)
                sample = noise[0];
            else
                sample = value;
        end
    endfunction

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise <= sample(D);
            Q0 <= rise;
            Q1 <= fall;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall <= 1'b0;
        else
            fall <= sample(D);
    end

endmodule
