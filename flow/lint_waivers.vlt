// Lint waivers
`verilator_config

// The package holds the constants of every unit, the model and the
// testbenches, so any one elaboration leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "rtl/pkg/readout_pkg.sv"
lint_off -rule UNUSEDPARAM -file "rtl/flash/flash_pkg.sv"

// Vendor primitive models take every documented parameter and pin so that
// instances can be written as in the vendor's library, but only model the
// ones the design uses.
lint_off -rule UNUSEDPARAM -file "sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "sim/ecp5/*"

// Unused outputs of vendor primitives (PLL feedback taps, DDR status) are
// left open on purpose, the same as on the board.
lint_off -rule PINCONNECTEMPTY -file "rtl/io/*"
lint_off -rule PINCONNECTEMPTY -file "rtl/clock/*"

// A packetizer buffer slot holds 1,024 bytes, more than a timestream payload, so bit 10
// of the MAC's payload address is always 0.
lint_off -rule UNUSEDSIGNAL -file "rtl/timestream/timestream_packetizer.sv" -match "*stream_address*"

// The eth and dsp resets come from reset synchronizers that assert and release on a clock
// edge (ON_EDGE), so units may take them either as a synchronous reset or as an asynchronous
// clear.
lint_off -rule SYNCASYNCNET -file "rtl/top/readout_top.sv" -match "*eth_reset*"
lint_off -rule SYNCASYNCNET -file "rtl/top/readout_top.sv" -match "*dsp_reset*"
