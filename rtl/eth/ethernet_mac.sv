// RGMII Ethernet MAC

module ethernet_mac #(
    parameter logic [47:0] BOARD_MAC        = 48'h02_52_44_00_00_01,
    parameter logic [31:0] BOARD_IP         = 32'hC0A8_0164,
    parameter logic [15:0] REGISTER_PORT    = 16'd4950,
    parameter int          PHY_RESET_CYCLES = 1_250_000,
    parameter logic [4:0]  PHY_ADDRESS      = 5'd0,
    parameter int          MDIO_POLL_CYCLES = 125_000
) (
    input  logic        clk_eth,
    input  logic        clk_eth90,
    input  logic        eth_reset,
    input  logic        local_domain_reset,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_enable,
    input  logic        mdio_in,
    output logic        phy_reset_n,
    output logic        request_valid,
    output logic [10:0] request_length,
    output logic [47:0] request_source_mac,
    output logic [31:0] request_source_ip,
    output logic [15:0] request_source_port,
    input  logic [10:0] request_address,
    output logic [7:0]  request_data,
    input  logic        request_release,
    input  logic        reply_request,
    input  logic [47:0] reply_destination_mac,
    input  logic [31:0] reply_destination_ip,
    input  logic [15:0] reply_source_port,
    input  logic [15:0] reply_destination_port,
    input  logic [10:0] reply_length,
    output logic        reply_grant,
    output logic [10:0] reply_address,
    input  logic [7:0]  reply_data,
    output logic        reply_done,
    input  logic        stream_request,
    input  logic [47:0] stream_destination_mac,
    input  logic [31:0] stream_destination_ip,
    input  logic [15:0] stream_source_port,
    input  logic [15:0] stream_destination_port,
    input  logic [10:0] stream_length,
    output logic        stream_grant,
    output logic [10:0] stream_address,
    input  logic [7:0]  stream_data,
    output logic        stream_done,
    output logic        eth_rx_ready,
    output logic [31:0] status_rx_frames,
    output logic [31:0] status_tx_frames,
    output logic [15:0] status_crc_errors,
    output logic [15:0] status_length_errors,
    output logic [15:0] status_rx_dropped,
    output logic [15:0] status_phy
);

    logic [7:0] rx_byte;
    logic       rx_valid;
    logic       rx_error;
    logic [7:0] tx_byte;
    logic       tx_enable;

    rgmii_rx_io rx_io (
        .rxc(rgmii_rxc),
        .rx_ctl_pin(rgmii_rx_ctl),
        .rxd_pin(rgmii_rxd),
        .rx_byte(rx_byte),
        .rx_valid(rx_valid),
        .rx_error(rx_error)
    );

    ethernet_core #(
        .BOARD_MAC(BOARD_MAC),
        .BOARD_IP(BOARD_IP),
        .REGISTER_PORT(REGISTER_PORT),
        .PHY_RESET_CYCLES(PHY_RESET_CYCLES),
        .PHY_ADDRESS(PHY_ADDRESS),
        .MDIO_POLL_CYCLES(MDIO_POLL_CYCLES)
    ) core (
        .clk_eth(clk_eth),
        .eth_reset(eth_reset),
        .local_domain_reset(local_domain_reset),
        .rgmii_rxc(rgmii_rxc),
        .rx_byte(rx_byte),
        .rx_valid(rx_valid),
        .rx_error(rx_error),
        .tx_byte(tx_byte),
        .tx_enable(tx_enable),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_enable(mdio_enable),
        .mdio_in(mdio_in),
        .phy_reset_n(phy_reset_n),
        .request_valid(request_valid),
        .request_length(request_length),
        .request_source_mac(request_source_mac),
        .request_source_ip(request_source_ip),
        .request_source_port(request_source_port),
        .request_address(request_address),
        .request_data(request_data),
        .request_release(request_release),
        .reply_request(reply_request),
        .reply_destination_mac(reply_destination_mac),
        .reply_destination_ip(reply_destination_ip),
        .reply_source_port(reply_source_port),
        .reply_destination_port(reply_destination_port),
        .reply_length(reply_length),
        .reply_grant(reply_grant),
        .reply_address(reply_address),
        .reply_data(reply_data),
        .reply_done(reply_done),
        .stream_request(stream_request),
        .stream_destination_mac(stream_destination_mac),
        .stream_destination_ip(stream_destination_ip),
        .stream_source_port(stream_source_port),
        .stream_destination_port(stream_destination_port),
        .stream_length(stream_length),
        .stream_grant(stream_grant),
        .stream_address(stream_address),
        .stream_data(stream_data),
        .stream_done(stream_done),
        .eth_rx_ready(eth_rx_ready),
        .status_rx_frames(status_rx_frames),
        .status_tx_frames(status_tx_frames),
        .status_crc_errors(status_crc_errors),
        .status_length_errors(status_length_errors),
        .status_rx_dropped(status_rx_dropped),
        .status_phy(status_phy)
    );

    rgmii_tx_io tx_io (
        .clk_eth(clk_eth),
        .clk_eth90(clk_eth90),
        .reset(eth_reset),
        .tx_byte(tx_byte),
        .tx_enable(tx_enable),
        .txc_pin(rgmii_txc),
        .tx_ctl_pin(rgmii_tx_ctl),
        .txd_pin(rgmii_txd)
    );

endmodule
