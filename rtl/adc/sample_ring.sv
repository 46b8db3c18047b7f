// Tagged sample ring

module sample_ring #(
    parameter int LANES = 8,
    parameter int BITS = 14
) (
    input  logic                       bit_clock,
    input  logic [1:0]                 sample_phase,
    input  logic [LANES-1:0][BITS-1:0] words,
    input  logic [LANES-1:0]           word_valid,
    input  logic [1:0]                 read_position,
    output logic [LANES-1:0][BITS-1:0] read_words
);

    // Use the phase that the synchronizer took 3 to 3.5 bit-clock cycles after the word's
    // first bit reached the IDDRX1F, which is far from both counter steps of that word.
    localparam int TAG_DELAY = 4;

    logic [1:0] synced;
    logic [1:0] phase_history [TAG_DELAY+1];
    // Keep the ring in flops so that the crossing into dsp is a timed register path
    (* ram_style = "logic" *) logic [LANES-1:0][BITS-1:0] entries [4];

    initial begin
        for (int i = 0; i <= TAG_DELAY; i++)
            phase_history[i] = '0;
        for (int i = 0; i < 4; i++)
            entries[i] = '0;
    end

    bit_sync #(
        .WIDTH(2)
    ) phase_sync (
        .clk(bit_clock),
        .in(sample_phase),
        .out(synced)
    );

    always_ff @(posedge bit_clock) begin
        phase_history[0] <= synced;
        for (int i = 1; i <= TAG_DELAY; i++)
            phase_history[i] <= phase_history[i-1];
    end

    wire [1:0] tag = phase_history[TAG_DELAY];
    wire [1:0] position = {tag[1], tag[1] ^ tag[0]};

    // Write each lane at the position of its own tag
    always_ff @(posedge bit_clock) begin
        for (int lane = 0; lane < LANES; lane++)
            if (word_valid[lane])
                entries[position][lane] <= words[lane];
    end

    // Read by the dsp domain while the entry is at rest
    assign read_words = entries[read_position];

endmodule
