// ADC lane input cells

module adc_lane_io (
    input  logic       pin,
    input  logic       bit_clock,
    input  logic       delay_load_n,
    input  logic       delay_move,
    input  logic       delay_direction,
    output logic [1:0] pair
);

    logic delayed;

    DELAYF #(
        .DEL_MODE("USER_DEFINED"),
        .DEL_VALUE(0)
    ) delay (
        .A(pin),
        .LOADN(delay_load_n),
        .MOVE(delay_move),
        .DIRECTION(delay_direction),
        .Z(delayed),
        .CFLAG()
    );

    // Q0 holds the bit taken on the rising edge, the older of the two
    IDDRX1F capture (
        .D(delayed),
        .SCLK(bit_clock),
        .RST(1'b0),
        .Q0(pair[1]),
        .Q1(pair[0])
    );

endmodule
