`timescale 1ns / 1ps

// ADC input unit testbench

module tb_adc_input;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit ok, input string name, input string detail = "");
        if (ok) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s %s", name, detail);
        end
    endtask

    localparam int LANES = 8;
    localparam real FRAME = 50.0;
    localparam real BIT = FRAME / 14.0;
    localparam real GRID = FRAME / 42.0;
    localparam real T0 = 100.0;
    localparam real JITTER = 0.08;
    localparam real WRITE_MARGIN = 25.0;
    localparam real REWRITE_MARGIN = 100.0;

    // Sweep and fault settings
    int  phase_steps = 6;
    int  skew_steps = 5;
    int  lane_patterns = 3;
    int  skew_first = 0;
    int  skew_last = -1;
    bit  fault_lane_late;
    bit  fault_pattern;
    bit  fault_hop;
    bit  fault_read_position;

    initial begin
        void'($value$plusargs("phase_steps=%d", phase_steps));
        void'($value$plusargs("skew_steps=%d", skew_steps));
        void'($value$plusargs("lane_patterns=%d", lane_patterns));
        void'($value$plusargs("skew_first=%d", skew_first));
        void'($value$plusargs("skew_last=%d", skew_last));
        fault_lane_late = $test$plusargs("fault_lane_late");
        fault_pattern = $test$plusargs("fault_pattern");
        fault_hop = $test$plusargs("fault_hop");
        fault_read_position = $test$plusargs("fault_read_position");
    end

    // Board timing of the current case
    real bundle_skew = 0.0;
    real dco_phase = 0.0;
    real lane_skew [LANES];
    bit  data_mode = 1'b0;

    initial for (int m = 0; m < LANES; m++) lane_skew[m] = 0.0;

    // Frame clock, FCO period n starts at T0 + 50 n
    logic fco = 1'b0;

    initial begin
        #(T0);
        forever begin
            fco = 1'b1;
            #(FRAME / 2);
            fco = 1'b0;
            #(FRAME / 2);
        end
    end

    function automatic int fco_period(input real t);
        return int'($floor((t - T0) / FRAME));
    endfunction

    // Bit clock, rising at even half-periods from its own origin
    logic dco = 1'b0;

    real dco_half = BIT;

    initial begin
        real origin;
        longint edge_index;
        forever begin
            origin = T0 + bundle_skew + dco_phase;
            edge_index = longint'($floor(($realtime + 0.001 - origin) / dco_half)) + 1;
            #(origin + edge_index * dco_half - $realtime);
            dco = (edge_index % 2 == 0);
        end
    end

    // Serial lanes, MSB first, word n framed in FCO period n
    logic [LANES-1:0] lanes = '0;

    function automatic logic [13:0] lane_word(input int m, input longint n);
        if (!data_mode)
            return fault_pattern ? 14'b10000001000000 : 14'b10000000000000;
        return {3'(m), 11'(n)};
    endfunction

    for (genvar m = 0; m < LANES; m++) begin : serializers
        initial begin
            real origin;
            real target;
            longint bit_index;
            longint word_index;
            logic [13:0] word;
            int noise;
            bit_index = -1000;
            forever begin
                origin = T0 + bundle_skew + lane_skew[m] + ((fault_lane_late && m == 3) ? 10 * BIT : 0.0);
                bit_index = bit_index + 1;
                if (origin + bit_index * BIT < $realtime + JITTER)
                    bit_index = longint'($floor(($realtime + JITTER - origin) / BIT)) + 1;
                noise = $urandom % 2001;
                target = origin + bit_index * BIT + JITTER * (noise - 1000) / 1000.0;
                #(target - $realtime);
                word_index = (bit_index >= 0) ? bit_index / 14 : -1;
                word = lane_word(m, word_index);
                lanes[m] = word[13 - int'(((bit_index % 14) + 14) % 14)];
            end
        end
    end

    // Clocks and phase
    logic clk_dsp, clk20, locked;
    logic [1:0] sample_phase;
    logic [2:0] slot;
    logic [1:0] period;
    logic aligned, phase_error;

    sample_pll pll (
        .frame_clock(fco),
        .reset(1'b0),
        .dsp_clock(clk_dsp),
        .dac_clock(),
        .clk20(clk20),
        .locked(locked)
    );

    sample_phase_counter counter (
        .clk20(clk20),
        .sample_phase(sample_phase)
    );

    slot_counter slots (
        .clk(clk_dsp),
        .sample_phase(sample_phase),
        .slot(slot),
        .period(period),
        .aligned(aligned),
        .phase_error(phase_error)
    );

    // Resets
    logic bit_reset_request = 1'b1;
    logic dsp_reset_request = 1'b1;
    logic bit_reset, dsp_reset;

    reset_sync bit_reset_sync (
        .clk(dco),
        .async_reset(bit_reset_request),
        .reset(bit_reset),
        .ready()
    );

    reset_sync dsp_reset_sync (
        .clk(clk_dsp),
        .async_reset(dsp_reset_request),
        .reset(dsp_reset),
        .ready()
    );

    // Design under test
    logic train_request = 1'b0;
    logic train_acknowledge, train_ok;
    logic [LANES-1:0] lane_ok;
    logic dco_divided;
    logic sample_valid;
    logic [LANES-1:0][13:0] samples;
    logic [7:0] hop_position;
    logic epoch_start;

    adc_input dut (
        .adc_data(lanes),
        .bit_clock(dco),
        .bit_reset(bit_reset),
        .train_request(train_request),
        .train_acknowledge(train_acknowledge),
        .train_ok(train_ok),
        .lane_ok(lane_ok),
        .dco_divided(dco_divided),
        .sample_phase(sample_phase),
        .dsp_clock(clk_dsp),
        .dsp_reset(dsp_reset),
        .slot(slot),
        .period(period),
        .sample_valid(sample_valid),
        .samples(samples),
        .hop_position(hop_position),
        .epoch_start(epoch_start)
    );

    initial begin
        if ($test$plusargs("fault_hop")) begin
            forever begin
                @(negedge dsp_reset);
                #1;
                force dut.reader.hop = 8'd5;
                #60;
                release dut.reader.hop;
            end
        end
    end

    // Ring crossing margins: written well before the read, not rewritten soon after
    real last_write [4];
    real last_read [4];
    real worst_write = 1.0e9;
    real worst_rewrite = 1.0e9;
    int  margin_faults = 0;
    bit  watch_ring = 1'b0;

    initial for (int i = 0; i < 4; i++) begin
        last_write[i] = -1.0e9;
        last_read[i] = -1.0e9;
    end

    always @(posedge dco) begin
        if (|dut.word_valid) begin
            if (watch_ring) begin
                if ($realtime - last_read[dut.ring.position] < worst_rewrite)
                    worst_rewrite = $realtime - last_read[dut.ring.position];
                if ($realtime - last_read[dut.ring.position] < REWRITE_MARGIN)
                    margin_faults++;
            end
            last_write[dut.ring.position] = $realtime;
        end
    end

    always @(posedge clk_dsp) begin
        if (slot == dut.reader.READ_SLOT) begin
            if (watch_ring) begin
                if ($realtime - last_write[dut.read_position] < worst_write)
                    worst_write = $realtime - last_write[dut.read_position];
                if ($realtime - last_write[dut.read_position] < WRITE_MARGIN)
                    margin_faults++;
            end
            last_read[dut.read_position] = $realtime;
        end
    end

    initial begin
        if ($test$plusargs("fault_read_position")) begin
            #1000;
            force dut.read_position = 2'd0;
        end
    end

    // Sample checks, taken in the middle of the slot 5 cycle
    int  samples_seen = 0;
    int  index_faults = 0;
    int  hop_faults = 0;
    bit  watch_samples = 1'b0;
    bit  expect_origin = 1'b0;
    int  origins = 0;
    logic [7:0] next_hop = '0;

    always @(negedge clk_dsp) begin
        if (sample_valid && watch_samples) begin
            int q;
            q = fco_period($realtime);
            samples_seen++;
            if (slot != 3'd5)
                index_faults++;
            for (int m = 0; m < LANES; m++)
                if (samples[m] !== {3'(m), 11'(q - 3)})
                    index_faults++;
            if (expect_origin) begin
                if (hop_position !== 8'd0 || !epoch_start)
                    hop_faults++;
                expect_origin = 1'b0;
                origins++;
            end else if (hop_position !== next_hop || epoch_start) begin
                hop_faults++;
            end
            next_hop = hop_position + 8'd1;
        end
    end

    // One board case: train, then check sample indices across a dsp reset
    task automatic run_case(input int phase_step, input int skew_step, input int pattern);
        string name;
        int timeout;
        name = $sformatf("dco %0.2f ns, bundle %0.2f ns, lanes %0d", phase_step * GRID,
                         (skew_step - skew_steps / 2) * GRID, pattern);
        dco_phase = phase_step * GRID;
        bundle_skew = (skew_step - skew_steps / 2) * GRID;
        for (int m = 0; m < LANES; m++)
            lane_skew[m] = (((m + pattern) % 3) - 1) * GRID;
        data_mode = 1'b0;
        #2000;

        // Train
        train_request = 1'b1;
        timeout = 0;
        while (!train_acknowledge && timeout < 4000) begin
            #1000;
            timeout++;
        end
        check(train_acknowledge && train_ok && lane_ok == '1, {"training, ", name},
              $sformatf("ack %b ok %b lanes %b", train_acknowledge, train_ok, lane_ok));
        train_request = 1'b0;
        wait (!train_acknowledge);

        // Run data through a dsp reset at an odd moment
        data_mode = 1'b1;
        #1000;
        #($urandom % 50);
        dsp_reset_request = 1'b1;
        #($urandom % 100 + 20);
        samples_seen = 0;
        index_faults = 0;
        hop_faults = 0;
        origins = 0;
        expect_origin = 1'b1;
        dsp_reset_request = 1'b0;
        watch_samples = 1'b1;
        wait (samples_seen >= 64);
        watch_samples = 1'b0;
        check(index_faults == 0, {"sample n at slot 5 of period n + 3, ", name},
              $sformatf("%0d faults in %0d samples", index_faults, samples_seen));
        check(hop_faults == 0 && origins == 1, {"hop position from 0 after the dsp reset, ", name},
              $sformatf("%0d faults", hop_faults));
    endtask

    real divided_start;

    initial begin
        $display("tb_adc_input: start");
        wait (locked);
        $display("tb_adc_input: sample PLL locked at %0.1f ns", $realtime);
        #200;
        bit_reset_request = 1'b0;
        dsp_reset_request = 1'b0;
        #500;
        watch_ring = 1'b1;

        if (skew_last < 0)
            skew_last = skew_steps - 1;
        for (int pattern = 0; pattern < lane_patterns; pattern++)
            for (int skew = skew_first; skew <= skew_last; skew++)
                for (int phase = 0; phase < phase_steps; phase++)
                    run_case(phase, skew, pattern);

        check(margin_faults == 0, "ring entries written 25 ns before the read and kept 100 ns after",
              $sformatf("%0d faults, closest write %0.2f ns, closest rewrite %0.2f ns", margin_faults,
                        worst_write, worst_rewrite));
        $display("tb_adc_input: closest write before read %0.2f ns, closest rewrite after read %0.2f ns",
                 worst_write, worst_rewrite);

        if ($test$plusargs("fault_dco_rate"))
            dco_half = BIT * 1.05;
        repeat (2) @(posedge dco_divided);
        divided_start = $realtime;
        repeat (10) @(posedge dco_divided);
        check(($realtime - divided_start) / 10 > 32 * 2 * BIT - 0.01 && ($realtime - divided_start) / 10 < 32 * 2 * BIT + 0.01,
              "DCO divided by 32", $sformatf("%0.3f ns", ($realtime - divided_start) / 10));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
