`timescale 1ns / 1ps

// ECP5 EHXPLLL behavioural model

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // Feedback divider and phase. String parameters of unequal length are compared here.
    /* verilator lint_off WIDTHEXPAND */
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
    localparam real FEEDBACK_PHASE =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE / 8.0 :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE / 8.0 :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE / 8.0 :
        (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE / 8.0;
    localparam bit OP_ON  = CLKOP_ENABLE == "ENABLED";
    localparam bit OS_ON  = CLKOS_ENABLE == "ENABLED";
    localparam bit OS2_ON = CLKOS2_ENABLE == "ENABLED";
    localparam bit OS3_ON = CLKOS3_ENABLE == "ENABLED";
    /* verilator lint_on WIDTHEXPAND */

    // Output phase in VCO cycles against the reference. CPHASE = DIV - 1 is zero phase.
    localparam real OP_PHASE  = (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE / 8.0 - FEEDBACK_PHASE;
    localparam real OS_PHASE  = (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE / 8.0 - FEEDBACK_PHASE;
    localparam real OS2_PHASE = (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE / 8.0 - FEEDBACK_PHASE;
    localparam real OS3_PHASE = (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE / 8.0 - FEEDBACK_PHASE;

    localparam integer MEASURE_EDGES = 4;
    localparam integer LOCK_EDGES = 200;
    localparam real VCO_MIN = 400.0;
    localparam real VCO_MAX = 800.0;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = 1'b0;

    real ref_period;
    real last_edge;
    real anchor;
    real vco_period;
    integer edge_count;
    integer divider_count;
    reg running;
    reg free_run;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        ref_period = 0.0;
        last_edge = 0.0;
        anchor = 0.0;
        vco_period = 0.0;
        edge_count = 0;
        divider_count = 0;
        running = 1'b0;
    end

    initial free_run = $test$plusargs("pll_free_run");

    // Measure the reference and re-anchor the outputs on its rising edge
    /* verilator lint_off MULTIDRIVEN */
    /* verilator lint_off BLKSEQ */
    /* verilator lint_off ZERODLY */
    always @(posedge CLKI) begin
        if (!RST) begin
            if (edge_count > 0)
                ref_period = $realtime - last_edge;
            last_edge = $realtime;
            edge_count = edge_count + 1;
            if (edge_count >= MEASURE_EDGES) begin
                vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                if (edge_count == MEASURE_EDGES) begin
                    divider_count = 0;
                    if (1000.0 / vco_period < VCO_MIN || 1000.0 / vco_period > VCO_MAX)
                        $display("EHXPLLL %m: VCO %0.1f MHz outside %0.0f to %0.0f MHz",
                                 1000.0 / vco_period, VCO_MIN, VCO_MAX);
                end
                if (divider_count == 0)
                    anchor = $realtime;
                divider_count = (divider_count + 1) % CLKI_DIV;
                running = 1'b1;
            end
            if (edge_count == MEASURE_EDGES + LOCK_EDGES)
                LOCK = 1'b1;
        end
    end

    // Drop lock when the reference stops or the PLL is reset
    always begin
        #((ref_period > 0.0) ? ref_period : 10.0);
        if (edge_count > 1 && $realtime - last_edge > 2.5 * ref_period) begin
            LOCK = 1'b0;
            edge_count = 0;
            if (!free_run)
                running = 1'b0;
        end
    end

    always @(posedge RST) begin
        LOCK = 1'b0;
        edge_count = 0;
        running = 1'b0;
    end
    /* verilator lint_on MULTIDRIVEN */

    function real next_rise(input real phase, input integer divider);
        real period;
        real cycles;
        begin
            period = vco_period * divider;
            cycles = $ceil(($realtime + 0.001 - anchor - phase * vco_period) / period);
            next_rise = anchor + phase * vco_period + cycles * period;
        end
    endfunction

    // Output dividers
    generate
        if (OP_ON) begin : op
            always begin
                wait (running);
                #(next_rise(OP_PHASE, CLKOP_DIV) - $realtime);
                if (running) begin
                    CLKOP = 1'b1;
                    #(vco_period * CLKOP_DIV / 2.0);
                    CLKOP = 1'b0;
                end
            end
        end

        if (OS_ON) begin : os
            always begin
                wait (running);
                #(next_rise(OS_PHASE, CLKOS_DIV) - $realtime);
                if (running) begin
                    CLKOS = 1'b1;
                    #(vco_period * CLKOS_DIV / 2.0);
                    CLKOS = 1'b0;
                end
            end
        end

        if (OS2_ON) begin : os2
            always begin
                wait (running);
                #(next_rise(OS2_PHASE, CLKOS2_DIV) - $realtime);
                if (running) begin
                    CLKOS2 = 1'b1;
                    #(vco_period * CLKOS2_DIV / 2.0);
                    CLKOS2 = 1'b0;
                end
            end
        end

        if (OS3_ON) begin : os3
            always begin
                wait (running);
                #(next_rise(OS3_PHASE, CLKOS3_DIV) - $realtime);
                if (running) begin
                    CLKOS3 = 1'b1;
                    #(vco_period * CLKOS3_DIV / 2.0);
                    CLKOS3 = 1'b0;
                end
            end
        end
    endgenerate
    /* verilator lint_on ZERODLY */
    /* verilator lint_on BLKSEQ */

endmodule
