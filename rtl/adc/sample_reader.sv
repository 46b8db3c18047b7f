// Sample reader

module sample_reader #(
    parameter int LANES = 8,
    parameter int BITS = 14,
    parameter int COPIES = 7,
    parameter int SAMPLE_COPIES = 2
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic [2:0]                 slot,
    input  logic [1:0]                 period,
    output logic [1:0]                 read_position,
    input  logic [LANES-1:0][BITS-1:0] ring_words,
    output logic                       sample_valid,
    output logic [LANES-1:0][BITS-1:0] samples,
    output logic [7:0]                 hop_position,
    output logic                       epoch_start,
    output logic [COPIES-1:0]          sample_valid_copies,
    output logic [COPIES-1:0][7:0]     hop_position_copies,
    output logic [SAMPLE_COPIES-1:0][LANES-1:0][BITS-1:0] samples_copies
);

    // Read at slot 3 to split the margin between the latest write of the entry and its rewrite
    localparam logic [2:0] READ_SLOT = 3'd3;

    logic [LANES-1:0][BITS-1:0] held;
    logic [7:0] hop;
    logic first;

    initial begin
        sample_valid = 1'b0;
        samples = '0;
        epoch_start = 1'b0;
        held = '0;
        hop = '0;
        first = 1'b1;
    end

    // Period p reads the word framed in FCO period p - 2
    assign read_position = period - 2'd2;

    always_ff @(posedge clk) begin
        if (slot == READ_SLOT)
            held <= ring_words;
        if (slot == 3'd5)
            samples <= held;
    end

    // Present sample n at slot 5 of period n + 3
    always_ff @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            epoch_start <= 1'b0;
            hop <= '0;
            first <= 1'b1;
        end else begin
            sample_valid <= slot == 3'd4;
            epoch_start <= (slot == 3'd4) && first;
            if (sample_valid) begin
                hop <= hop + 8'd1;
                first <= 1'b0;
            end
        end
    end

    assign hop_position = hop;

    // Copies of the outputs, one per user, so each can be placed next to the logic it feeds.
    // Each copy computes the same next value, and the keep attribute stops synthesis from
    // merging the copies back into one register.
    for (genvar copy = 0; copy < COPIES; copy++) begin : copies
        initial begin
            sample_valid_copies[copy] = 1'b0;
            hop_position_copies[copy] = '0;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (reset) begin
                sample_valid_copies[copy] <= 1'b0;
                hop_position_copies[copy] <= '0;
            end else begin
                sample_valid_copies[copy] <= slot == 3'd4;
                if (sample_valid_copies[copy])
                    hop_position_copies[copy] <= hop_position_copies[copy] + 8'd1;
            end
        end
    end

    for (genvar copy = 0; copy < SAMPLE_COPIES; copy++) begin : sample_copies
        initial samples_copies[copy] = '0;

        (* keep *)
        always_ff @(posedge clk)
            if (slot == 3'd5)
                samples_copies[copy] <= held;
    end

endmodule
