// Lint waivers
`verilator_config

// The package holds the constants of every unit, the model and the
// testbenches, so any one elaboration leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "rtl/pkg/readout_pkg.sv"

// Vendor primitive models take every documented parameter and pin so that
// instances can be written as in the vendor's library, but only model the
// ones the design uses.
lint_off -rule UNUSEDPARAM -file "sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "sim/ecp5/*"

// Unused outputs of vendor primitives (PLL feedback taps, DDR status) are
// left open on purpose, the same as on the board.
lint_off -rule PINCONNECTEMPTY -file "rtl/io/*"
lint_off -rule PINCONNECTEMPTY -file "rtl/clock/*"
