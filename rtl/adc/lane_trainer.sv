// ADC lane trainer

module lane_trainer #(
    parameter int LANES = 8,
    parameter int BITS = 14,
    parameter int TAPS = 128,
    parameter int SETTLE_WORDS = 2,
    parameter int CHECK_WORDS = 16,
    parameter int MIN_WINDOW = 20
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       train_request,
    output logic                       train_acknowledge,
    output logic                       train_ok,
    input  logic [LANES-1:0][BITS-1:0] words,
    input  logic [LANES-1:0]           word_valid,
    output logic [LANES-1:0]           delay_load_n,
    output logic [LANES-1:0]           delay_move,
    output logic                       delay_direction,
    output logic [LANES-1:0]           slip,
    output logic [LANES-1:0]           lane_ok
);

    localparam logic [BITS-1:0] PATTERN = {1'b1, {(BITS-1){1'b0}}};
    localparam int TAP_BITS = $clog2(TAPS);
    localparam int LANE_BITS = $clog2(LANES);
    localparam int PULSE_CYCLES = 4;

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        SETTLE,
        CHECK,
        SCORE,
        STEP,
        CENTRE_LOAD,
        CENTRE_STEP,
        ALIGN_SETTLE,
        ALIGN_CHECK,
        SLIP,
        NEXT_LANE,
        ANSWER
    } state_t;

    state_t state;

    logic request;
    logic armed;
    logic [LANE_BITS-1:0] lane;
    logic [TAP_BITS-1:0] tap;
    logic [TAP_BITS:0] run_start;
    logic [TAP_BITS:0] run_length;
    logic [TAP_BITS:0] best_start;
    logic [TAP_BITS:0] best_length;
    logic [TAP_BITS:0] steps;
    logic [5:0] word_count;
    logic [2:0] pulse_count;
    logic [3:0] slips;
    logic [BITS-1:0] reference;
    logic stable;
    logic run_empty;
    logic run_longest;
    logic load;
    logic move;
    logic slip_request;

    logic strobe_taken;
    logic strobe;
    logic [BITS-1:0] word_taken;
    logic [BITS-1:0] word;
    logic one_bit;
    logic same;
    logic aligned;

    initial begin
        state = IDLE;
        train_acknowledge = 1'b0;
        train_ok = 1'b0;
        delay_load_n = '1;
        delay_move = '0;
        slip = '0;
        lane_ok = '0;
        armed = 1'b0;
        lane = '0;
        tap = '0;
        run_start = '0;
        run_length = '0;
        best_start = '0;
        best_length = '0;
        steps = '0;
        word_count = '0;
        pulse_count = '0;
        slips = '0;
        reference = '0;
        stable = 1'b0;
        load = 1'b0;
        move = 1'b0;
        slip_request = 1'b0;
        strobe_taken = 1'b0;
        strobe = 1'b0;
        word_taken = '0;
        word = '0;
        one_bit = 1'b0;
        same = 1'b0;
        aligned = 1'b0;
        run_empty = 1'b1;
        run_longest = 1'b1;
    end

    bit_sync request_sync (
        .clk(clk),
        .in(train_request),
        .out(request)
    );

    // Take the word of the lane under training and judge it a cycle later
    always_ff @(posedge clk) begin
        strobe_taken <= word_valid[lane];
        word_taken <= words[lane];
        strobe <= strobe_taken;
        word <= word_taken;
        one_bit <= (word_taken != '0) && ((word_taken & (word_taken - 1'b1)) == '0);
        same <= word_taken == reference;
        aligned <= word_taken == PATTERN;
    end

    // Drive the cells of the lane under training from registers
    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            delay_load_n[i] <= !(load && lane == LANE_BITS'(i));
            delay_move[i] <= move && lane == LANE_BITS'(i);
            slip[i] <= slip_request && lane == LANE_BITS'(i);
        end
    end

    // Judge the words of a tap. These two registers change only in CHECK, and the reset
    // returns the state to IDLE at once, so they need no reset term. Kept in the block
    // below, they took the reset into the enable of stable, which set the adc_bit figure
    // of a seed on the complete image.
    always_ff @(posedge clk)
        if (state == CHECK && strobe) begin
            if (word_count == 0) begin
                reference <= word;
                stable <= one_bit;
            end else if (!same) begin
                stable <= 1'b0;
            end
        end

    wire [TAP_BITS:0] longer = run_length + 1'b1;
    wire [TAP_BITS:0] centre = best_start + (best_length >> 1);

    // Compare the run with the best one a cycle ahead of SCORE. Both lengths change only in
    // LOAD and SCORE, and SCORE always follows a CHECK cycle, so the registered results are
    // those of the current lengths. The compare in SCORE itself drove the clear of
    // best_start and set the adc_bit figure of a seed on the complete image.
    always_ff @(posedge clk) begin
        run_empty <= run_length == 0;
        run_longest <= run_length >= best_length;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state <= IDLE;
            armed <= 1'b0;
            train_acknowledge <= 1'b0;
            train_ok <= 1'b0;
            load <= 1'b0;
            move <= 1'b0;
            slip_request <= 1'b0;
        end else begin
            move <= 1'b0;
            slip_request <= 1'b0;

            // Act only on a request that rises after it was seen low
            if (!request)
                armed <= 1'b1;

            case (state)
                IDLE:
                    if (train_acknowledge) begin
                        if (!request)
                            train_acknowledge <= 1'b0;
                    end else if (request && armed) begin
                        lane <= '0;
                        lane_ok <= '0;
                        train_ok <= 1'b0;
                        pulse_count <= '0;
                        state <= LOAD;
                    end

                // Return the lane to tap 0 and clear the window search
                LOAD: begin
                    load <= pulse_count != 3'(PULSE_CYCLES - 1);
                    pulse_count <= pulse_count + 1'b1;
                    if (pulse_count == 3'(PULSE_CYCLES - 1)) begin
                        pulse_count <= '0;
                        tap <= '0;
                        run_length <= '0;
                        best_length <= '0;
                        best_start <= '0;
                        word_count <= '0;
                        state <= SETTLE;
                    end
                end

                SETTLE:
                    if (strobe) begin
                        word_count <= word_count + 1'b1;
                        if (word_count == 6'(SETTLE_WORDS - 1)) begin
                            word_count <= '0;
                            state <= CHECK;
                        end
                    end

                // Stable means the same one-bit-high word every time (see below)
                CHECK:
                    if (strobe) begin
                        word_count <= word_count + 1'b1;
                        if (word_count == 6'(CHECK_WORDS - 1)) begin
                            word_count <= '0;
                            state <= SCORE;
                        end
                    end

                SCORE: begin
                    if (stable) begin
                        run_length <= longer;
                        if (run_empty)
                            run_start <= {1'b0, tap};
                        if (run_longest) begin
                            best_length <= longer;
                            best_start <= run_empty ? {1'b0, tap} : run_start;
                        end
                    end else begin
                        run_length <= '0;
                    end
                    if (tap == TAP_BITS'(TAPS - 1))
                        state <= CENTRE_LOAD;
                    else
                        state <= STEP;
                end

                // One tap more delay
                STEP: begin
                    move <= pulse_count == 0;
                    pulse_count <= pulse_count + 1'b1;
                    if (pulse_count == 3'(PULSE_CYCLES - 1)) begin
                        pulse_count <= '0;
                        tap <= tap + 1'b1;
                        state <= SETTLE;
                    end
                end

                // Go back to tap 0, then step to the middle of the widest window
                CENTRE_LOAD: begin
                    load <= pulse_count != 3'(PULSE_CYCLES - 1);
                    pulse_count <= pulse_count + 1'b1;
                    if (pulse_count == 3'(PULSE_CYCLES - 1)) begin
                        pulse_count <= '0;
                        steps <= centre;
                        tap <= '0;
                        state <= CENTRE_STEP;
                    end
                end

                CENTRE_STEP:
                    if (steps == 0) begin
                        word_count <= '0;
                        slips <= '0;
                        if (best_length >= (TAP_BITS+1)'(MIN_WINDOW))
                            state <= ALIGN_SETTLE;
                        else
                            state <= NEXT_LANE;
                    end else begin
                        move <= pulse_count == 0;
                        pulse_count <= pulse_count + 1'b1;
                        if (pulse_count == 3'(PULSE_CYCLES - 1)) begin
                            pulse_count <= '0;
                            tap <= tap + 1'b1;
                            steps <= steps - 1'b1;
                        end
                    end

                ALIGN_SETTLE:
                    if (strobe) begin
                        word_count <= word_count + 1'b1;
                        if (word_count == 6'(SETTLE_WORDS - 1)) begin
                            word_count <= '0;
                            state <= ALIGN_CHECK;
                        end
                    end

                // Slip until the pattern word sits on the word boundary
                ALIGN_CHECK:
                    if (strobe) begin
                        if (!aligned) begin
                            word_count <= '0;
                            state <= SLIP;
                        end else begin
                            word_count <= word_count + 1'b1;
                            if (word_count == 6'(CHECK_WORDS - 1)) begin
                                lane_ok[lane] <= 1'b1;
                                state <= NEXT_LANE;
                            end
                        end
                    end

                SLIP:
                    if (slips == 4'(BITS)) begin
                        state <= NEXT_LANE;
                    end else begin
                        slip_request <= 1'b1;
                        slips <= slips + 1'b1;
                        state <= ALIGN_SETTLE;
                    end

                NEXT_LANE: begin
                    pulse_count <= '0;
                    if (lane == LANE_BITS'(LANES - 1)) begin
                        state <= ANSWER;
                    end else begin
                        lane <= lane + 1'b1;
                        state <= LOAD;
                    end
                end

                ANSWER: begin
                    train_ok <= &lane_ok;
                    train_acknowledge <= 1'b1;
                    state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

    assign delay_direction = 1'b0;

endmodule
