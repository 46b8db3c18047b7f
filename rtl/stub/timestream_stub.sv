// Timestream placeholder

module timestream_stub (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        clk_dsp,
    input  logic        dsp_ready,
    input  logic [3:0]  frame_fault_flags,
    input  logic        time_valid,
    input  logic        sample_valid,
    input  logic [7:0]  hop_position,
    input  logic [23:0] status
    /* verilator lint_on UNUSEDSIGNAL */
);

    // No decimator or packetizer yet, so nothing leaves this unit

endmodule
