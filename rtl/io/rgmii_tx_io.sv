// RGMII transmit output cells

module rgmii_tx_io (
    input  logic       clk_eth,
    input  logic       clk_eth90,
    input  logic       reset,
    input  logic [7:0] tx_byte,
    input  logic       tx_enable,
    output logic       txc_pin,
    output logic       tx_ctl_pin,
    output logic [3:0] txd_pin
);

    // Send the low nibble on the rising edge and the high nibble on the falling edge
    for (genvar i = 0; i < 4; i++) begin : g_data
        ODDRX1F data_launch (
            .SCLK(clk_eth),
            .RST(1'b0),
            .D0(tx_byte[i]),
            .D1(tx_byte[i+4]),
            .Q(txd_pin[i])
        );
    end

    // TX_ER is never used, so both halves of TX_CTL carry TX_EN. The eth reset clears this cell
    // as well, so TX_CTL is low from the first edge even where tx_enable starts high.
    ODDRX1F control_launch (
        .SCLK(clk_eth),
        .RST(reset),
        .D0(tx_enable),
        .D1(tx_enable),
        .Q(tx_ctl_pin)
    );

    // Launch TXC from the 90 degree clock so that its edges fall in the middle of the data
    clock_forward clock_launch (
        .clock(clk_eth90),
        .pin(txc_pin)
    );

endmodule
