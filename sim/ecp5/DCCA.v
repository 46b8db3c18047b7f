`timescale 1ns / 1ps

// ECP5 DCCA behavioural model

module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    // The buffer drives a primary clock net. CE low holds the output low.
    assign CLKO = CLKI & CE;

endmodule
