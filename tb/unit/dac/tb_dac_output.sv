`timescale 1ns / 1ps

// DAC output unit testbench

module tb_dac_output;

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

    localparam int BUSES = 8;
    localparam real FRAME = 50.0;
    localparam real T0 = 100.0;
    localparam real SETUP = 16.0;
    localparam real HOLD = 8.0;

    bit fault_input_late;
    bit fault_no_clear;
    bit fault_stay_glitchless;
    bit fault_clock_delay;

    initial begin
        fault_input_late = $test$plusargs("fault_input_late");
        fault_no_clear = $test$plusargs("fault_no_clear");
        fault_stay_glitchless = $test$plusargs("fault_stay_glitchless");
        fault_clock_delay = $test$plusargs("fault_clock_delay");
    end

    // Frame clock and local oscillator
    logic fco = 1'b0;
    logic clk25 = 1'b0;
    bit   fco_running = 1'b1;

    initial begin
        #(T0);
        forever begin
            fco = fco_running;
            #(FRAME / 2);
            fco = 1'b0;
            #(FRAME / 2);
        end
    end

    always #20 clk25 = ~clk25;

    function automatic int fco_period(input real t);
        return int'($floor((t - T0) / FRAME));
    endfunction

    // Clocks
    logic clk_dsp, clk_dac_pll, clk20, locked;
    logic select_local = 1'b0;
    logic plain_mux = 1'b0;
    logic clk_dac;
    logic clk_dac_used;
    logic [1:0] sample_phase;
    logic [2:0] slot;
    logic [1:0] period;
    logic aligned, slot_error;

    sample_pll pll (
        .frame_clock(fco),
        .reset(1'b0),
        .dsp_clock(clk_dsp),
        .dac_clock(clk_dac_pll),
        .clk20(clk20),
        .locked(locked)
    );

    dac_clock_mux mux (
        .pll_clock(clk_dac_pll),
        .local_clock(clk25),
        .select_local(select_local),
        .plain_mux(plain_mux),
        .dac_clock(clk_dac)
    );

    // A late dac clock stands for too much insertion delay after the DCSC
    logic clk_dac_late;

    assign #10 clk_dac_late = clk_dac;
    assign clk_dac_used = fault_clock_delay ? clk_dac_late : clk_dac;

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
        .phase_error(slot_error)
    );

    logic dsp_reset_request = 1'b1;
    logic dac_reset_request = 1'b1;
    logic force_midscale = 1'b0;
    logic dsp_reset, dac_reset;

    reset_sync dsp_reset_sync (
        .clk(clk_dsp),
        .async_reset(dsp_reset_request),
        .reset(dsp_reset),
        .ready()
    );

    reset_sync dac_reset_sync (
        .clk(clk_dac_used),
        .async_reset(dac_reset_request),
        .reset(dac_reset),
        .ready()
    );

    // Design under test
    logic [BUSES-1:0][15:0] carrier_word = '0;
    logic [BUSES-1:0][15:0] nuller_word = '0;
    logic [BUSES-1:0][15:0] hold_word;
    logic [BUSES-1:0] hold_slot;
    logic [BUSES-1:0][15:0] dac_data;
    logic [BUSES-1:0] dac_clk;
    logic phase_error;

    dac_formatter formatter (
        .clk(clk_dsp),
        .reset(dsp_reset),
        .slot(slot),
        .carrier_word(carrier_word),
        .nuller_word(nuller_word),
        .hold_word(hold_word),
        .hold_slot(hold_slot)
    );

    // A counter on the inverted clk20 stands for a parity capture that lost its phase
    logic [1:0] wrong_phase;

    sample_phase_counter wrong_counter (
        .clk20(~clk20),
        .sample_phase(wrong_phase)
    );

    dac_output dut (
        .dac_clock(clk_dac_used),
        .dac_reset(dac_reset),
        .force_midscale(force_midscale),
        .sample_phase($test$plusargs("fault_parity") ? wrong_phase : sample_phase),
        .hold_word(hold_word),
        .hold_slot(hold_slot),
        .dac_data(dac_data),
        .dac_clk(dac_clk),
        .phase_error(phase_error)
    );

    function automatic logic [15:0] code(input bit carrier, input int bus, input int sample);
        return {carrier, 3'(bus), 12'(sample)};
    endfunction

    // Present sample s from slot 5 of period s - 4 to slot 4 of period s - 3
    always @(posedge clk_dsp) begin
        if (slot == (fault_input_late ? 3'd5 : 3'd4)) begin
            int s;
            s = fco_period($realtime - 1.0) + 4;
            #0.1;
            for (int m = 0; m < BUSES; m++) begin
                carrier_word[m] = code(1'b1, m, s);
                nuller_word[m] = code(1'b0, m, s);
            end
        end
    end

    // The DACs latch carrier on the rising and nuller on the falling clock edge
    bit  watch_pins = 1'b0;
    int  latches = 0;
    int  latch_faults = 0;
    real rise_offset = 0.0;
    real fall_offset = 0.0;

    for (genvar m = 0; m < BUSES; m++) begin : dacs
        always @(posedge dac_clk[m]) begin
            if (watch_pins) begin
                latches++;
                if (dac_data[m] !== (code(1'b1, m, fco_period($realtime)) ^ 16'h8000))
                    latch_faults++;
                rise_offset = $realtime - T0 - FRAME * fco_period($realtime);
            end
        end

        always @(negedge dac_clk[m]) begin
            if (watch_pins) begin
                latches++;
                if (dac_data[m] !== (code(1'b0, m, fco_period($realtime)) ^ 16'h8000))
                    latch_faults++;
                fall_offset = $realtime - T0 - FRAME * fco_period($realtime);
            end
        end
    end

    // Holding registers settle two dsp cycles before a dac edge and hold one cycle after
    real last_change = -1.0e9;
    real last_edge = -1.0e9;
    real worst_setup = 1.0e9;
    real worst_hold = 1.0e9;
    int  crossing_faults = 0;
    bit  watch_crossing = 1'b0;

    always @(hold_word or hold_slot) begin
        if (watch_crossing) begin
            if ($realtime - last_edge < worst_hold)
                worst_hold = $realtime - last_edge;
            if ($realtime - last_edge < HOLD)
                crossing_faults++;
        end
        last_change = $realtime;
    end

    always @(posedge clk_dac_used) begin
        if (watch_crossing) begin
            if ($realtime - last_change < worst_setup)
                worst_setup = $realtime - last_change;
            if ($realtime - last_change < SETUP)
                crossing_faults++;
        end
        last_edge = $realtime;
    end

    int phase_errors = 0;

    always @(posedge clk_dac_used)
        if (watch_crossing && phase_error)
            phase_errors++;

    // Forwarded clock and data pin probes
    int clock_edges [BUSES];
    initial for (int m = 0; m < BUSES; m++) clock_edges[m] = 0;

    for (genvar m = 0; m < BUSES; m++) begin : probes
        always @(posedge dac_clk[m]) clock_edges[m]++;
    end

    function automatic bit all_midscale();
        for (int m = 0; m < BUSES; m++)
            if (dac_data[m] !== 16'h8000)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic count_clock_edges(input real window, output int fewest);
        int start [BUSES];
        for (int m = 0; m < BUSES; m++) start[m] = clock_edges[m];
        #(window);
        fewest = 1 << 30;
        for (int m = 0; m < BUSES; m++)
            if (clock_edges[m] - start[m] < fewest)
                fewest = clock_edges[m] - start[m];
    endtask

    task automatic run_pins(input real window, input string name);
        latches = 0;
        latch_faults = 0;
        watch_pins = 1'b1;
        #(window);
        watch_pins = 1'b0;
        check(latches > 0 && latch_faults == 0, name,
              $sformatf("%0d of %0d latches wrong", latch_faults, latches));
    endtask

    int  fewest;
    bit  midscale_ok;

    initial begin
        $display("tb_dac_output: start");
        wait (locked);
        $display("tb_dac_output: sample PLL locked at %0.1f ns", $realtime);
        #200;
        dsp_reset_request = 1'b0;
        dac_reset_request = 1'b0;
        #500;
        watch_crossing = 1'b1;

        // Normal operation: sample s latched inside FCO period s
        run_pins(5000.0, "sample s latched in FCO period s (K_out 4)");
        $display("tb_dac_output: rising edge %0.2f ns and falling edge %0.2f ns into the FCO period",
                 rise_offset, fall_offset);

        // dsp reset alone: words go to midscale, the clock keeps its phase
        watch_crossing = 1'b0;
        dsp_reset_request = !$test$plusargs("fault_no_dsp_reset");
        #300;
        midscale_ok = all_midscale();
        count_clock_edges(500.0, fewest);
        check(midscale_ok && fewest >= 9, "dsp reset gives midscale with the clock running",
              $sformatf("midscale %b, %0d edges", midscale_ok, fewest));
        dsp_reset_request = 1'b0;
        #500;
        watch_crossing = 1'b1;
        run_pins(2000.0, "latching resumes after a dsp reset");

        // Midscale on request, without waiting for a clock edge
        @(posedge clk_dsp);
        #3.3;
        if (!fault_no_clear)
            force_midscale = 1'b1;
        #0.1;
        check(all_midscale(), "force_midscale clears the pins at once");
        count_clock_edges(1000.0, fewest);
        check(all_midscale() && fewest >= 19, "midscale holds with the forwarded clock running",
              $sformatf("%0d edges", fewest));
        force_midscale = 1'b0;
        #500;
        run_pins(2000.0, "latching resumes after midscale");
        check(phase_errors == 0, "slot bit matches the dac parity", $sformatf("%0d", phase_errors));

        // Sample clock stops: clear at once, then leave the dead clock in multiplexer mode
        watch_crossing = 1'b0;
        fco_running = 1'b0;
        wait (!locked);
        #200;
        force_midscale = 1'b1;
        #0.1;
        midscale_ok = all_midscale();
        plain_mux = !fault_stay_glitchless;
        select_local = 1'b1;
        count_clock_edges(2000.0, fewest);
        check(midscale_ok && all_midscale() && fewest >= 24,
              "fallback: midscale with the forwarded clock on the local oscillator",
              $sformatf("midscale %b, %0d edges", midscale_ok, fewest));

        // Relock and switch back glitchlessly
        plain_mux = 1'b1;
        select_local = 1'b1;
        fco_running = 1'b1;
        wait (locked);
        plain_mux = 1'b0;
        select_local = 1'b0;
        #1000;
        force_midscale = 1'b0;
        #1000;
        phase_errors = 0;
        watch_crossing = 1'b1;
        run_pins(3000.0, "K_out 4 again after relock");
        check(phase_errors == 0, "slot bit matches the dac parity after relock", $sformatf("%0d", phase_errors));

        check(crossing_faults == 0, "holding registers stable 16 ns before and 8 ns after each dac edge",
              $sformatf("%0d faults, setup %0.2f ns, hold %0.2f ns", crossing_faults, worst_setup, worst_hold));
        $display("tb_dac_output: closest change before a dac edge %0.2f ns, after %0.2f ns",
                 worst_setup, worst_hold);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
