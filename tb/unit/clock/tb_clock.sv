`timescale 1ns / 1ps

// Clock unit testbench

module tb_clock;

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

    // Fault switches, each must make at least one check fail
    bit fault_counter_clock;
    bit fault_reference_frequency;
    bit fault_keep_reference;
    bit fault_plain_mux;
    bit fault_reset_release;

    initial begin
        fault_counter_clock = $test$plusargs("fault_counter_clock");
        fault_reference_frequency = $test$plusargs("fault_reference_frequency");
        fault_keep_reference = $test$plusargs("fault_keep_reference");
        fault_plain_mux = $test$plusargs("fault_plain_mux");
        fault_reset_release = $test$plusargs("fault_reset_release");
    end

    // Reference, local oscillator and 10 MHz reference
    logic fco = 1'b0;
    logic clk25 = 1'b0;
    logic ref_10mhz = 1'b0;
    bit   fco_running = 1'b1;
    real  fco_half = 25.0;

    real  clk25_half = 20.0;
    real  ref_half = 50.0;

    initial begin
        if ($test$plusargs("fault_reference_frequency"))
            fco_half = 25.0 * 20.0 / 21.0;
        if ($test$plusargs("fault_local_frequency"))
            clk25_half = 21.0;
        if ($test$plusargs("fault_reference_10mhz"))
            ref_half = 45.0;
    end

    always begin
        #(fco_half);
        fco = fco_running ? ~fco : 1'b0;
    end

    always #(clk25_half) clk25 = ~clk25;
    always #(ref_half) ref_10mhz = ~ref_10mhz;

    // Design under test
    logic pll_reset = 1'b0;
    logic clk_dsp, clk_dac_pll, clk20, sample_locked;
    logic clk_eth, clk_eth90, clk_sdram, clk_sdram_pin, local_locked;
    logic select_local = 1'b0;
    logic plain_mux = 1'b0;
    logic clk_dac;
    logic [1:0] sample_phase;
    logic [2:0] slot;
    logic [1:0] period;
    logic aligned, phase_error, parity;

    // A skewed copy of the reference stands for a PLL that locks off the reference edge
    logic fco_skewed;
    logic fco_to_pll;

    assign #2 fco_skewed = fco;
    assign fco_to_pll = $test$plusargs("fault_pll_phase") ? fco_skewed : fco;

    sample_pll sample (
        .frame_clock(fco_to_pll),
        .reset(pll_reset),
        .dsp_clock(clk_dsp),
        .dac_clock(clk_dac_pll),
        .clk20(clk20),
        .locked(sample_locked)
    );

    local_pll local_clocks (
        .clk25(clk25),
        .eth_clock(clk_eth),
        .eth90_clock(clk_eth90),
        .sdram_clock(clk_sdram),
        .sdram_pin_clock(clk_sdram_pin),
        .locked(local_locked)
    );

    dac_clock_mux mux (
        .pll_clock(clk_dac_pll),
        .local_clock(clk25),
        .select_local(select_local),
        .plain_mux(plain_mux),
        .dac_clock(clk_dac)
    );

    logic counter_gate = 1'b1;
    wire counter_clock = fault_counter_clock ? ~clk20 : (clk20 & counter_gate);

    sample_phase_counter counter (
        .clk20(counter_clock),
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

    dac_phase dac_cycle (
        .clk(clk_dac),
        .sample_phase(sample_phase),
        .parity(parity)
    );

    logic async_reset = 1'b1;
    logic synced_reset, synced_ready;

    reset_sync synchronizer (
        .clk(clk_dsp),
        .async_reset(async_reset),
        .reset(synced_reset),
        .ready(synced_ready)
    );

    // the dsp and eth form, which also asserts on a clock edge
    logic edge_reset, edge_ready;

    reset_sync #(
        .ON_EDGE(1'b1)
    ) edge_synchronizer (
        .clk(clk_dsp),
        .async_reset(async_reset),
        .reset(edge_reset),
        .ready(edge_ready)
    );

    logic por;

    power_on_reset power_on (
        .clk(clk25),
        .reset(por)
    );

    logic ref_divided;

    clock_divider #(
        .RATIO(8)
    ) divider (
        .clk(ref_10mhz),
        .divided(ref_divided)
    );

    // Edge times
    real t_fco = 0.0, t_clk20 = 0.0, t_dsp = 0.0, t_dac = 0.0;
    real t_eth = 0.0, t_eth90 = 0.0, t_sdram = 0.0, t_sdram_pin = 0.0;

    always @(posedge fco) t_fco = $realtime;
    always @(posedge clk_dsp) t_dsp = $realtime;
    always @(posedge clk_dac_pll) t_dac = $realtime;
    always @(posedge clk_eth) t_eth = $realtime;
    always @(posedge clk_eth90) t_eth90 = $realtime;
    always @(posedge clk_sdram) t_sdram = $realtime;
    always @(posedge clk_sdram_pin) t_sdram_pin = $realtime;

    // Continuous checks at every clk20 edge while locked
    bit   watch = 1'b0;
    int   edges_seen = 0;
    int   misaligned = 0;
    int   slot_wrong = 0;
    int   period_wrong = 0;
    int   parity_wrong = 0;
    int   phase_errors = 0;
    logic [1:0] last_period = '0;

    always @(posedge clk20) begin
        t_clk20 = $realtime;
        #0.01;
        if (watch && sample_locked) begin
            edges_seen++;
            if (t_clk20 - t_fco > 0.001 || t_fco - t_clk20 > 0.001 ||
                t_dsp != t_clk20 || t_dac != t_clk20)
                misaligned++;
            if (slot != 3'd0)
                slot_wrong++;
            if (period != last_period + 2'd1)
                period_wrong++;
            if (parity != 1'b1)
                parity_wrong++;
        end
        last_period = period;
    end

    always @(posedge clk_dsp)
        if (watch && sample_locked && phase_error)
            phase_errors++;

    // Period measurement
    typedef enum int {DSP, DAC_PLL, CLK20, ETH, SDRAM, DAC, REF_DIVIDED} clock_t;

    task automatic wait_edge(input clock_t which);
        case (which)
            DSP: @(posedge clk_dsp);
            DAC_PLL: @(posedge clk_dac_pll);
            CLK20: @(posedge clk20);
            ETH: @(posedge clk_eth);
            SDRAM: @(posedge clk_sdram);
            DAC: @(posedge clk_dac);
            default: @(posedge ref_divided);
        endcase
    endtask

    task automatic measure(input clock_t which, input int cycles, output real period_ns);
        real start;
        wait_edge(which);
        start = $realtime;
        repeat (cycles) wait_edge(which);
        period_ns = ($realtime - start) / cycles;
    endtask

    function automatic bit near(input real value, input real target, input real tolerance);
        return (value > target - tolerance) && (value < target + tolerance);
    endfunction

    // Count edges of the dac clock in a window
    int dac_edges = 0;

    always @(posedge clk_dac)
        dac_edges++;

    task automatic count_edges(input real window, output int edges);
        int start;
        start = dac_edges;
        #(window);
        edges = dac_edges - start;
    endtask

    // Release times
    real t_reset_released = 0.0;
    real t_edge_released = 0.0;
    real t_por_released = 0.0;

    always @(negedge synced_reset) t_reset_released = $realtime;
    always @(negedge edge_reset) t_edge_released = $realtime;
    always @(negedge por) t_por_released = $realtime;

    initial if ($test$plusargs("fault_power_on")) force power_on.active = 1'b0;

    initial begin
        if ($test$plusargs("fault_pll_reset_held")) begin
            pll_reset = 1'b1;
            #30_000;
            pll_reset = 1'b0;
        end
    end

    // Drop one clk20 pulse at the counter
    initial begin
        if ($test$plusargs("fault_counter_stall")) begin
            #15_000;
            @(posedge clk20);
            #1;
            counter_gate = 1'b0;
            #75;
            counter_gate = 1'b1;
        end
    end

    real period_ns;
    int  edges;
    real released_at;
    int  por_cycles;

    initial begin
        $display("tb_clock: start");

        // Lock and alignment
        wait (sample_locked);
        $display("tb_clock: sample PLL locked at %0.1f ns", $realtime);
        check($realtime < 20000.0, "sample PLL locks within 20 us");
        watch = 1'b1;
        repeat (200) @(posedge clk20);
        check(edges_seen >= 199 && misaligned == 0, "clk20, dsp and dac clocks rise at the reference edge",
              $sformatf("%0d of %0d edges off", misaligned, edges_seen));

        measure(DSP, 600, period_ns);
        check(near(period_ns, 50.0 / 6.0, 0.002), "dsp clock 120 MHz", $sformatf("%0.4f ns", period_ns));
        measure(DAC_PLL, 200, period_ns);
        check(near(period_ns, 25.0, 0.002), "dac clock 40 MHz", $sformatf("%0.4f ns", period_ns));
        measure(CLK20, 100, period_ns);
        check(near(period_ns, 50.0, 0.002), "clk20 20 MHz", $sformatf("%0.4f ns", period_ns));

        // Local PLL
        wait (local_locked);
        $display("tb_clock: local PLL locked at %0.1f ns", $realtime);
        measure(ETH, 500, period_ns);
        check(near(period_ns, 8.0, 0.002), "eth clock 125 MHz", $sformatf("%0.4f ns", period_ns));
        measure(SDRAM, 400, period_ns);
        check(near(period_ns, 10.0, 0.002), "sdram clock 100 MHz", $sformatf("%0.4f ns", period_ns));
        @(posedge clk_eth90);
        #0.01;
        check(near(t_eth90 - t_eth, 2.0, 0.002), "eth90 lags eth by 90 degrees",
              $sformatf("%0.3f ns", t_eth90 - t_eth));
        @(posedge clk_sdram_pin);
        #0.01;
        check(near(t_sdram_pin - t_sdram, 6.0, 0.002), "SDRAM pin clock lags by 216 degrees",
              $sformatf("%0.3f ns", t_sdram_pin - t_sdram));

        // Slot, period and dac parity against the clk20 edge
        check(edges_seen > 0 && slot_wrong == 0, "slot 0 starts at the clk20 edge",
              $sformatf("%0d of %0d edges", slot_wrong, edges_seen));
        check(edges_seen > 0 && period_wrong == 0, "period steps by one each sample",
              $sformatf("%0d of %0d edges", period_wrong, edges_seen));
        check(edges_seen > 0 && parity_wrong == 0, "dac carrier cycle starts at the clk20 edge",
              $sformatf("%0d of %0d edges", parity_wrong, edges_seen));
        check(aligned && phase_errors == 0, "no phase error while locked", $sformatf("%0d", phase_errors));

        // Glitchless switch between two running clocks
        select_local = !$test$plusargs("fault_select_stuck");
        #400;
        measure(DAC, 10, period_ns);
        check(near(period_ns, 40.0, 0.01), "glitchless switch to the local clock", $sformatf("%0.3f ns", period_ns));
        select_local = $test$plusargs("fault_select_back");
        #400;
        measure(DAC, 10, period_ns);
        check(near(period_ns, 25.0, 0.01), "glitchless switch back to the PLL", $sformatf("%0.3f ns", period_ns));

        // Reference loss drops lock and stops the PLL outputs
        watch = 1'b0;
        if (!fault_keep_reference)
            fco_running = 1'b0;
        #500;
        check(!sample_locked, "lock drops when the reference stops");
        #500;

        // A glitchless switch hangs on the dead clock, multiplexer mode leaves it
        if (fault_plain_mux)
            plain_mux = 1'b1;
        select_local = 1'b1;
        count_edges(1000.0, edges);
        check(edges == 0, "glitchless switch waits on a dead clock", $sformatf("%0d edges", edges));
        plain_mux = !$test$plusargs("fault_no_plain_mux");
        count_edges(1000.0, edges);
        check(edges >= 24 && edges <= 26, "multiplexer mode switches at once", $sformatf("%0d edges", edges));

        // Relock, then switch back glitchlessly
        fco_running = 1'b1;
        wait (sample_locked);
        $display("tb_clock: sample PLL relocked at %0.1f ns", $realtime);
        plain_mux = 1'b0;
        select_local = $test$plusargs("fault_select_stuck");
        #400;
        measure(DAC, 10, period_ns);
        check(near(period_ns, 25.0, 0.01), "switch back after relock", $sformatf("%0.3f ns", period_ns));
        edges_seen = 0;
        misaligned = 0;
        slot_wrong = 0;
        parity_wrong = 0;
        phase_errors = 0;
        @(posedge clk20);
        @(posedge clk20);
        watch = 1'b1;
        repeat (100) @(posedge clk20);
        check(edges_seen >= 99 && misaligned == 0 && slot_wrong == 0 && parity_wrong == 0 && phase_errors == 0,
              "same phase after relock",
              $sformatf("%0d %0d %0d %0d", misaligned, slot_wrong, parity_wrong, phase_errors));

        // Reset synchronizer: asserted at once, released on the third clock edge
        @(posedge clk_dsp);
        #3;
        async_reset = 1'b0;
        released_at = $realtime;
        if (fault_reset_release)
            force synchronizer.later = '0;
        #50;
        check(near(t_reset_released - released_at, 3 * 50.0 / 6.0 - 3.0, 0.01), "reset released on the third edge",
              $sformatf("%0.3f ns", t_reset_released - released_at));
        check(near(t_edge_released - released_at, 3 * 50.0 / 6.0 - 3.0, 0.01),
              "edge-asserted reset released on the third edge", $sformatf("%0.3f ns", t_edge_released - released_at));
        release synchronizer.later;
        @(posedge clk_dsp);
        #2;
        async_reset = 1'b1;
        if ($test$plusargs("fault_reset_assert"))
            force synchronizer.later = '0;
        if ($test$plusargs("fault_reset_edge"))
            force edge_synchronizer.later = '1;
        #0.01;
        check(synced_reset === 1'b1 && synced_ready === 1'b0, "reset asserted without a clock edge");
        check(edge_reset === 1'b0 && edge_ready === 1'b0, "edge-asserted reset waits for an edge, ready falls at once");
        release synchronizer.later;
        @(posedge clk_dsp);
        #0.01;
        check(edge_reset === 1'b0, "edge-asserted reset low after the first edge");
        release edge_synchronizer.later;
        @(posedge clk_dsp);
        #0.01;
        check(edge_reset === 1'b1, "edge-asserted reset high from the second edge");

        // Power-on reset and reference divider
        wait (!por);
        #1;
        por_cycles = int'((t_por_released - 20.0) / 40.0) + 1;
        check(por_cycles == 4096, "power-on reset lasts 4096 clk25 cycles", $sformatf("%0d", por_cycles));
        measure(REF_DIVIDED, 20, period_ns);
        check(near(period_ns, 800.0, 0.01), "reference divided by 8", $sformatf("%0.3f ns", period_ns));

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
