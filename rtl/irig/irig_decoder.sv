// IRIG-B time decoder

module irig_decoder #(
    parameter int SAMPLES_PER_BIT = 200_000
) (
    input  logic        clk_dsp,
    input  logic        dsp_power_up_reset,
    input  logic        dsp_reset,
    input  logic        sample_tick,
    input  logic        irig_b,
    output logic [24:0] irig_seconds,
    output logic [24:0] irig_sample_count,
    output logic        irig_time_valid,
    output logic        irig_signal_lost
);

    // Windows in sample periods, a tenth of a bit either side of each nominal width
    localparam int ZERO_LOW = SAMPLES_PER_BIT / 10;
    localparam int ZERO_HIGH = 3 * SAMPLES_PER_BIT / 10;
    localparam int ONE_LOW = 4 * SAMPLES_PER_BIT / 10;
    localparam int ONE_HIGH = 6 * SAMPLES_PER_BIT / 10;
    localparam int MARKER_LOW = 7 * SAMPLES_PER_BIT / 10;
    localparam int MARKER_HIGH = 9 * SAMPLES_PER_BIT / 10;
    localparam int PERIOD_LOW = 9 * SAMPLES_PER_BIT / 10;
    localparam int PERIOD_HIGH = 11 * SAMPLES_PER_BIT / 10;
    localparam int LOSS_SAMPLES = 3 * SAMPLES_PER_BIT;
    localparam int COUNT_BITS = $clog2(LOSS_SAMPLES + 1);
    localparam int TIME_BITS = 41;

    typedef enum logic [1:0] {ZERO, ONE, MARKER, INVALID} symbol_t;

    logic decoder_reset;

    assign decoder_reset = dsp_reset || dsp_power_up_reset;

    // Sample the pin once per sample period
    logic level_sync, level, rising, falling;

    bit_sync pin_sync (
        .clk(clk_dsp),
        .in(irig_b),
        .out(level_sync)
    );

    always_ff @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset)
            level <= 1'b0;
        else if (sample_tick)
            level <= level_sync;

    assign rising = sample_tick && level_sync && !level;
    assign falling = sample_tick && !level_sync && level;

    // Measure pulse width, bit period and time since the last edge
    logic [COUNT_BITS-1:0] since_rise, since_edge;
    logic                  period_ok;
    symbol_t               width_class;

    always_ff @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset) begin
            since_rise <= COUNT_BITS'(PERIOD_HIGH + 1);
            since_edge <= '0;
        end else if (sample_tick) begin
            if (rising)
                since_rise <= COUNT_BITS'(1);
            else if (since_rise <= COUNT_BITS'(PERIOD_HIGH))
                since_rise <= since_rise + 1'b1;

            if (rising || falling)
                since_edge <= '0;
            else if (since_edge < COUNT_BITS'(LOSS_SAMPLES))
                since_edge <= since_edge + 1'b1;
        end

    // Classify the count in the cycle after it changes. The count moves only on a sample
    // tick, ticks are six cycles apart, and the class is read only on a tick, so the
    // register is never stale when read. It keeps the window compares out of the frame
    // checks, which set the dsp figure of a seed on the complete image.
    always_ff @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset) begin
            width_class <= INVALID;
            period_ok <= 1'b0;
        end else begin
            if (since_rise >= COUNT_BITS'(ZERO_LOW) && since_rise <= COUNT_BITS'(ZERO_HIGH))
                width_class <= ZERO;
            else if (since_rise >= COUNT_BITS'(ONE_LOW) && since_rise <= COUNT_BITS'(ONE_HIGH))
                width_class <= ONE;
            else if (since_rise >= COUNT_BITS'(MARKER_LOW) && since_rise <= COUNT_BITS'(MARKER_HIGH))
                width_class <= MARKER;
            else
                width_class <= INVALID;

            period_ok <= since_rise >= COUNT_BITS'(PERIOD_LOW) && since_rise <= COUNT_BITS'(PERIOD_HIGH);
        end

    // Frame position and time bits
    symbol_t              symbol;
    logic                 symbol_pending, symbol_good, in_frame, frame_failed, frame_start, frame_done;
    logic [3:0]           bit_units, bit_tens;
    logic                 expect_marker;
    logic [TIME_BITS-1:0] time_bits;
    logic                 decode_start, decode_done, fields_ok, load;
    logic [24:0]          decoded_seconds;

    assign symbol_good = symbol != INVALID && period_ok;
    assign expect_marker = bit_units == 4'd9 || (bit_tens == 4'd0 && bit_units == 4'd0);
    assign frame_failed = in_frame && (!symbol_good || (symbol == MARKER) != expect_marker);
    assign frame_done = in_frame && !frame_failed && bit_tens == 4'd9 && bit_units == 4'd9;

    // Every good marker may be the one before the reference marker, because only the
    // pair at the frame boundary passes the marker check at position 0
    assign frame_start = symbol_good && symbol == MARKER && (!in_frame || frame_failed || frame_done);

    always_ff @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset) begin
            symbol <= INVALID;
            symbol_pending <= 1'b0;
            in_frame <= 1'b0;
            bit_units <= '0;
            bit_tens <= '0;
            time_bits <= '0;
            decode_start <= 1'b0;
            load <= 1'b0;
            irig_time_valid <= 1'b0;
            irig_signal_lost <= 1'b0;
        end else begin
            decode_start <= 1'b0;
            load <= 1'b0;

            // Classify each pulse at its falling edge
            if (falling) begin
                symbol <= width_class;
                symbol_pending <= 1'b1;
            end

            // Check the completed symbol at the next rising edge, once its period is known
            if (rising) begin
                symbol_pending <= 1'b0;
                if (symbol_pending && in_frame && !frame_failed) begin
                    if ({bit_tens, bit_units} != 8'h00 && {bit_tens, bit_units} <= 8'h41)
                        time_bits <= {symbol == ONE, time_bits[TIME_BITS-1:1]};
                    decode_start <= bit_tens == 4'd4 && bit_units == 4'd1;
                    if (bit_units == 4'd9) begin
                        bit_units <= '0;
                        bit_tens <= bit_tens + 1'b1;
                    end else begin
                        bit_units <= bit_units + 1'b1;
                    end
                end
                if (symbol_pending && frame_failed) begin
                    in_frame <= 1'b0;
                    irig_time_valid <= 1'b0;
                end
                if (symbol_pending && frame_done) begin
                    in_frame <= 1'b0;
                    if (decode_done && fields_ok) begin
                        load <= 1'b1;
                        irig_time_valid <= 1'b1;
                    end else begin
                        irig_time_valid <= 1'b0;
                    end
                end
                if (symbol_pending && frame_start) begin
                    in_frame <= 1'b1;
                    bit_units <= '0;
                    bit_tens <= '0;
                end
            end

            // Lose the signal after three bit periods without an edge
            if (rising || falling) begin
                irig_signal_lost <= 1'b0;
            end else if (since_edge >= COUNT_BITS'(LOSS_SAMPLES)) begin
                irig_signal_lost <= 1'b1;
                irig_time_valid <= 1'b0;
                in_frame <= 1'b0;
                symbol_pending <= 1'b0;
            end
        end

    // Check the BCD fields of seconds, minutes, hours and day of year
    logic [3:0] second_units, minute_units, hour_units, day_units, day_tens;
    logic [2:0] second_tens, minute_tens;
    logic [1:0] hour_tens, day_hundreds;

    // Frame bit k sits at time_bits[k - 1]
    assign second_units = time_bits[3:0];
    assign second_tens = time_bits[7:5];
    assign minute_units = time_bits[12:9];
    assign minute_tens = time_bits[16:14];
    assign hour_units = time_bits[22:19];
    assign hour_tens = time_bits[25:24];
    assign day_units = time_bits[32:29];
    assign day_tens = time_bits[37:34];
    assign day_hundreds = time_bits[40:39];

    logic fields_valid;

    always_comb begin
        fields_valid = second_units <= 4'd9 && second_tens <= 3'd5
                    && minute_units <= 4'd9 && minute_tens <= 3'd5
                    && hour_units <= 4'd9 && (hour_tens < 2'd2 || (hour_tens == 2'd2 && hour_units <= 4'd3))
                    && day_units <= 4'd9 && day_tens <= 4'd9
                    && {day_hundreds, day_tens, day_units} != 10'd0;
        if (day_hundreds == 2'd3 && (day_tens > 4'd6 || (day_tens == 4'd6 && day_units > 4'd6)))
            fields_valid = 1'b0;
    end

    // Accumulate seconds of the year one digit step per cycle, starting from 1 - 86,400
    // so that the result is (days - 1) * 86,400 + h * 3,600 + m * 60 + s + 1
    logic [3:0] digit_index, digit;
    logic       decode_busy;
    logic [24:0] weight;

    function automatic logic [3:0] digit_value(logic [3:0] index);
        case (index)
            4'd0: return {2'b00, day_hundreds};
            4'd1: return day_tens;
            4'd2: return day_units;
            4'd3: return {2'b00, hour_tens};
            4'd4: return hour_units;
            4'd5: return {1'b0, minute_tens};
            4'd6: return minute_units;
            4'd7: return {1'b0, second_tens};
            default: return second_units;
        endcase
    endfunction

    always_comb
        case (digit_index)
            4'd0: weight = 25'd8_640_000;
            4'd1: weight = 25'd864_000;
            4'd2: weight = 25'd86_400;
            4'd3: weight = 25'd36_000;
            4'd4: weight = 25'd3_600;
            4'd5: weight = 25'd600;
            4'd6: weight = 25'd60;
            4'd7: weight = 25'd10;
            default: weight = 25'd1;
        endcase

    always_ff @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset) begin
            decode_busy <= 1'b0;
            decode_done <= 1'b0;
            fields_ok <= 1'b0;
            digit_index <= '0;
            digit <= '0;
            decoded_seconds <= '0;
        end else if (decode_start) begin
            decode_busy <= 1'b1;
            decode_done <= 1'b0;
            fields_ok <= fields_valid;
            digit_index <= '0;
            digit <= digit_value(4'd0);
            decoded_seconds <= 25'd1 - 25'd86_400;
        end else if (rising && symbol_pending && frame_start) begin
            decode_done <= 1'b0;
        end else if (decode_busy) begin
            if (digit != '0) begin
                decoded_seconds <= decoded_seconds + weight;
                digit <= digit - 1'b1;
            end else if (digit_index == 4'd8) begin
                decode_busy <= 1'b0;
                decode_done <= 1'b1;
            end else begin
                digit_index <= digit_index + 1'b1;
                digit <= digit_value(digit_index + 1'b1);
            end
        end

    // Time of the last on-time mark, kept through every reset but power-up. A load is taken
    // only outside a dsp reset, because the decoder behind it is cleared asynchronously.
    always_ff @(posedge clk_dsp or posedge dsp_power_up_reset)
        if (dsp_power_up_reset) begin
            irig_seconds <= '0;
            irig_sample_count <= '0;
        end else begin
            if (load && !dsp_reset)
                irig_seconds <= decoded_seconds;
            if (load && !dsp_reset)
                irig_sample_count <= '0;
            else if (sample_tick && irig_sample_count != '1)
                irig_sample_count <= irig_sample_count + 1'b1;
        end

`ifndef SYNTHESIS
    // check tick spacing for the registered class
    logic tick_seen;

    always @(posedge clk_dsp or posedge decoder_reset)
        if (decoder_reset)
            tick_seen <= 1'b0;
        else begin
            if (sample_tick && tick_seen)
                $error("irig_decoder: sample ticks in two cycles in a row");
            tick_seen <= sample_tick;
        end
`endif

endmodule
