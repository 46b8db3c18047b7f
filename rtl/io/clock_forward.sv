// Forwarded clock output

module clock_forward (
    input  logic clock,
    output logic pin
);

    ODDRX1F forward (
        .SCLK(clock),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(pin)
    );

endmodule
