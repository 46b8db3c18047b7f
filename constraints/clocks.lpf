# Clock constraints for the readout image

# Outputs of the two PLLs and of the DCSC are derived by nextpnr from these inputs

# ADC clocks, bank 7
FREQUENCY PORT "adc_fco" 20 MHZ;
FREQUENCY PORT "adc_dco" 140 MHZ;
FREQUENCY PORT "ref_10mhz" 10 MHZ;

# Local oscillator, bank 6
FREQUENCY PORT "clk25" 25 MHZ;

# RGMII receive clock, bank 0
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
