// SDRAM placeholder

module sdram_stub (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        clk_sdram,
    input  logic        sdram_reset,
    input  logic        sdram_ready,
    input  logic [31:0] sdram_dq_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_enable
);

    // Keep the device in power-down with the command deselected and the bus released
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = '0;
    assign sdram_a = '0;
    assign sdram_dqm = '1;
    assign sdram_dq_out = '0;
    assign sdram_dq_enable = 1'b0;

endmodule
