// ADC input

module adc_input #(
    parameter int LANES = 8,
    parameter int BITS = 14
) (
    input  logic [LANES-1:0]           adc_data,
    input  logic                       bit_clock,
    input  logic                       bit_reset,
    input  logic                       train_request,
    output logic                       train_acknowledge,
    output logic                       train_ok,
    output logic [LANES-1:0]           lane_ok,
    output logic                       dco_divided,
    input  logic [1:0]                 sample_phase,
    input  logic                       dsp_clock,
    input  logic                       dsp_reset,
    input  logic [2:0]                 slot,
    input  logic [1:0]                 period,
    output logic                       sample_valid,
    output logic [LANES-1:0][BITS-1:0] samples,
    output logic [7:0]                 hop_position,
    output logic                       epoch_start,
    output logic [6:0]                 sample_valid_copies,
    output logic [6:0][7:0]            hop_position_copies,
    output logic [1:0][LANES-1:0][BITS-1:0] samples_copies
);

    logic [LANES-1:0][1:0]      pairs;
    logic [LANES-1:0][BITS-1:0] words;
    logic [LANES-1:0]           word_valid;
    logic [LANES-1:0]           delay_load_n;
    logic [LANES-1:0]           delay_move;
    logic [LANES-1:0]           slip;
    logic                       delay_direction;
    logic [1:0]                 read_position;
    logic [LANES-1:0][BITS-1:0] ring_words;

    // Lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
        adc_lane_io cells (
            .pin(adc_data[lane]),
            .bit_clock(bit_clock),
            .delay_load_n(delay_load_n[lane]),
            .delay_move(delay_move[lane]),
            .delay_direction(delay_direction),
            .pair(pairs[lane])
        );

        adc_gearbox gearbox (
            .clk(bit_clock),
            .pair(pairs[lane]),
            .slip(slip[lane]),
            .word(words[lane]),
            .word_valid(word_valid[lane])
        );
    end

    lane_trainer #(
        .LANES(LANES),
        .BITS(BITS)
    ) trainer (
        .clk(bit_clock),
        .reset(bit_reset),
        .train_request(train_request),
        .train_acknowledge(train_acknowledge),
        .train_ok(train_ok),
        .words(words),
        .word_valid(word_valid),
        .delay_load_n(delay_load_n),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .slip(slip),
        .lane_ok(lane_ok)
    );

    // Crossing into dsp
    sample_ring #(
        .LANES(LANES),
        .BITS(BITS)
    ) ring (
        .bit_clock(bit_clock),
        .sample_phase(sample_phase),
        .words(words),
        .word_valid(word_valid),
        .read_position(read_position),
        .read_words(ring_words)
    );

    sample_reader #(
        .LANES(LANES),
        .BITS(BITS)
    ) reader (
        .clk(dsp_clock),
        .reset(dsp_reset),
        .slot(slot),
        .period(period),
        .read_position(read_position),
        .ring_words(ring_words),
        .sample_valid(sample_valid),
        .samples(samples),
        .hop_position(hop_position),
        .epoch_start(epoch_start),
        .sample_valid_copies(sample_valid_copies),
        .hop_position_copies(hop_position_copies),
        .samples_copies(samples_copies)
    );

    // DCO rate for the clock monitor
    clock_divider #(
        .RATIO(32)
    ) dco_divider (
        .clk(bit_clock),
        .divided(dco_divided)
    );

endmodule
