// DAC output

module dac_output #(
    parameter int BUSES = 8,
    parameter int BITS = 16
) (
    input  logic                       dac_clock,
    input  logic                       dac_reset,
    input  logic                       force_midscale,
    input  logic [1:0]                 sample_phase,
    input  logic [BUSES-1:0][BITS-1:0] hold_word,
    input  logic [BUSES-1:0]           hold_slot,
    output logic [BUSES-1:0][BITS-1:0] dac_data,
    output logic [BUSES-1:0]           dac_clk,
    output logic                       phase_error
);

    logic clear;
    logic running;
    logic parity;
    logic [BUSES-1:0] slot;
    logic slot_seen;
    logic error;

    initial begin
        slot_seen = 1'b0;
        error = 1'b0;
    end

    // Clear at once, release on the dac clock
    reset_sync clear_sync (
        .clk(dac_clock),
        .async_reset(force_midscale | dac_reset),
        .reset(clear),
        .ready(running)
    );

    dac_phase phase (
        .clk(dac_clock),
        .sample_phase(sample_phase),
        .parity(parity)
    );

    // Toggle the forwarded clocks from the parity while cleared, because the dsp holding
    // registers stop with the sample clock. The parity register still shows the cycle that
    // ends at the next edge, so its inverse is the slot bit of the word taken at that edge.
    assign slot = running ? hold_slot : {BUSES{~parity}};

    // Check the slot bit against the parity
    always_ff @(posedge dac_clock) begin
        slot_seen <= hold_slot[0];
        error <= running && (slot_seen != parity);
    end

    assign phase_error = error;

    for (genvar bus = 0; bus < BUSES; bus++) begin : buses
        dac_bus_io #(
            .BITS(BITS)
        ) cells (
            .dac_clock(dac_clock),
            .clear(clear),
            .word(hold_word[bus]),
            .slot(slot[bus]),
            .data_pins(dac_data[bus]),
            .clock_pin(dac_clk[bus])
        );
    end

endmodule
