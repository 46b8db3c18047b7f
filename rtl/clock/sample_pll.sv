// Sample PLL

module sample_pll (
    input  logic frame_clock,
    input  logic reset,
    output logic dsp_clock,
    output logic dac_clock,
    output logic clk20,
    output logic locked
);

    // Feed back the 20 MHz output so its rising edge is the sample boundary after every lock.
    // VCO 480 MHz: CLKOP / 4 = 120 MHz, CLKOS / 12 = 40 MHz, CLKOS2 / 24 = 20 MHz.
    (* FREQUENCY_PIN_CLKI = "20", FREQUENCY_PIN_CLKOP = "120", FREQUENCY_PIN_CLKOS = "40",
       FREQUENCY_PIN_CLKOS2 = "20", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("ENABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .FEEDBK_PATH("CLKOS2"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(12),
        .CLKOS_CPHASE(11),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(24),
        .CLKOS2_CPHASE(23),
        .CLKOS2_FPHASE(0)
    ) pll (
        .CLKI(frame_clock),
        .CLKFB(clk20),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(reset),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b0),
        .CLKOP(dsp_clock),
        .CLKOS(dac_clock),
        .CLKOS2(clk20),
        .CLKOS3(),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

endmodule
