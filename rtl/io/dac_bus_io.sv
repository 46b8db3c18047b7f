// DAC bus output cells

module dac_bus_io #(
    parameter int BITS = 16
) (
    input  logic            dac_clock,
    input  logic            clear,
    input  logic [BITS-1:0] word,
    input  logic            slot,
    output logic [BITS-1:0] data_pins,
    output logic            clock_pin
);

    localparam logic [BITS-1:0] MIDSCALE = {1'b1, {(BITS-1){1'b0}}};

    initial data_pins = MIDSCALE;

    // Written as flops because this Yosys has no OFS1P3DX black box for read_slang. The
    // attributes give the same TRELLIS_FF that OFS1P3DX maps to, placed in the I/O cell.
    // Yosys merges flops whose inputs are the same net, and a merged flop no longer fits an
    // I/O cell, so every bit must come from a distinct holding register bit.
    // The pins carry offset binary, so the clear sets the top bit and clears the rest:
    // midscale whatever the clock is doing, and 0x0000 never reaches a DAC by accident.
    (* syn_useioff, ioff_dir = "output" *)
    always_ff @(posedge dac_clock or posedge clear) begin
        if (clear)
            data_pins <= MIDSCALE;
        else
            data_pins <= word ^ MIDSCALE;
    end

    // ODDRX1F shows D0 and D1 two cycles after the data registers show their word. The slot
    // bit repeats every two cycles, so the clock stays in step with the word on the pins.
    ODDRX1F forwarded (
        .SCLK(dac_clock),
        .RST(1'b0),
        .D0(~slot),
        .D1(slot),
        .Q(clock_pin)
    );

endmodule
