// Ethernet placeholder

module ethernet_stub (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        clk_eth,
    input  logic        eth_reset,
    input  logic        eth_rx_reset,
    input  logic        eth_rx_ready,
    input  logic        clk_eth90,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    input  logic        mdio_in,
    input  logic        host_acknowledge,
    input  logic [31:0] host_read_data,
    input  logic        host_error,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_enable,
    output logic        phy_reset_n,
    output logic        host_request,
    output logic        host_write,
    output logic [15:0] host_address,
    output logic [31:0] host_data
);

    // Hold the PHY in reset with its transmit pins idle and MDIO released
    assign rgmii_txc = 1'b0;
    assign rgmii_tx_ctl = 1'b0;
    assign rgmii_txd = '0;
    assign mdc = 1'b0;
    assign mdio_out = 1'b0;
    assign mdio_enable = 1'b0;
    assign phy_reset_n = 1'b0;

    // Table access stays idle here. A testbench writes these variables by their
    // hierarchical names until the register bridge takes their place.
    logic        request /* verilator public_flat_rw */ = 1'b0;
    logic        write /* verilator public_flat_rw */ = 1'b0;
    logic [15:0] address /* verilator public_flat_rw */ = '0;
    logic [31:0] data /* verilator public_flat_rw */ = '0;

    assign host_request = request;
    assign host_write = write;
    assign host_address = address;
    assign host_data = data;

endmodule
