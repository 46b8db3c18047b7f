// Local PLL

module local_pll (
    input  logic clk25,
    output logic eth_clock,
    output logic eth90_clock,
    output logic sdram_clock,
    output logic sdram_pin_clock,
    output logic locked
);

    // VCO 500 MHz: 125 MHz on CLKOP and CLKOS (one VCO cycle later, 90 degrees),
    // 100 MHz on CLKOS2 and CLKOS3. CLKOS3 drives the SDRAM clock pin three VCO cycles
    // (6.0 ns, 216 degrees) behind CLKOS2, which centres the SDRAM read capture between its
    // setup and hold. Move it only together with the SDRAM pin budget.
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125",
       FREQUENCY_PIN_CLKOS2 = "100", FREQUENCY_PIN_CLKOS3 = "100", ICP_CURRENT = "12",
       LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(5),
        .CLKOS3_CPHASE(7),
        .CLKOS3_FPHASE(0)
    ) pll (
        .CLKI(clk25),
        .CLKFB(eth_clock),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b1),
        .ENCLKOS(1'b1),
        .ENCLKOS2(1'b1),
        .ENCLKOS3(1'b1),
        .CLKOP(eth_clock),
        .CLKOS(eth90_clock),
        .CLKOS2(sdram_clock),
        .CLKOS3(sdram_pin_clock),
        .LOCK(locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

endmodule
