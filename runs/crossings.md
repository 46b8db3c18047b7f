# Clock crossings measured per crossing on the routed design

| field | value |
|---|---|
| command | `make crossings SEED=1 PNR_DIR=<routed b59f2d5>/pnr/seed1 COMMIT=b59f2d5`, and the same script on seed 2 without the document step |
| commit | table and script of 31d2b51, routed design of b59f2d5 (clean tree), seeds 1 and 2 of `runs/pnr-complete-floorplan.md` |
| tools | nextpnr-ecp5 0.11.1, Python 3.11.7, Project Trellis timing database for speed grade 8 |
| options | none |
| run time | 2.6 minutes a seed, 1.5 of them loading the routed design |
| result | failed: all 68 lines within their limits and every arrival equal to nextpnr's report, but five crossings of the routed design are in no row of the clock plan |

Until now the crossing figures were nextpnr's largest delay per pair of clocks, which mixes
crossings and cannot give a smallest delay. `flow/crossings.py` now finds each crossing's
cells by name in the routed design, follows the logic between them and adds clock-to-out,
routed pip and cell delays pin by pin, with the fast pip delays for the smallest figure.
Every arrival it computes at a capture pin, per launching clock, was compared with
`report.json` of the same seed, and all of them agreed within 2 ps on both seeds.

```
line                               from     to         pins  largest  +clock  limit smallest  limit  result
X3 sample phase                    clk20    dsp           2    1.120   3.159    3.5    0.929   -3.4  passed
X5 DAC words and slot bits         dsp      dac         144    4.887   4.887     16    0.878   -5.6  passed
X22 payload                        eth      sdram       222    5.365   5.365     20    0.643      -  passed
```

The pair figures of `timing.txt` included the capture flop's setup time, up to 0.29 ns at a
reset input, and the new figures do not. The new check also adds the routed clock net up to
the launching flop where that clock runs on general routing. clk20 reaches the phase counter
through 2.04 ns of general routing, so X3 comes to 3.16 ns against its 3.5 ns bound (seed 2:
2.36 ns). That is the smallest margin of any crossing, and it is held by the placement of
clk20 rather than by a constraint.

| crossing | pair figure, seed 1 (ns) | crossing figure, seed 1 (ns) | seed 2 (ns) | limit (ns) |
|---|---|---|---|---|
| X2 adc_bit to dsp | 4.23 | 4.23 | 3.48 | 16.7 |
| X3 clk20 to dsp | 1.12 | 1.12, 3.16 with the clk20 route, smallest 0.93 | 0.92, 2.36, smallest 0.76 | 3.5, above -3.4 |
| X5 dsp to dac | 4.99 | 4.89, smallest 0.88 | 4.68, smallest 0.88 | 16.0, above -5.6 |
| X13 dsp reset | 4.37 (eth to dsp) | 4.08 | 3.11 | 8.3 |
| X22 payload | 5.36 (eth to sdram) | 5.37 | 5.21 | 20 |
| X10 read data | 3.28 (dsp to eth) | 3.28 | 1.63 | 16 |

The five unlisted crossings are real, and each needs a row in the clock plan and a line in
`flow/crossings.csv`:

```
crossings: FAILED: unlisted crossing from mdio (async) to u_ethernet.core.mdio.mdio_sync.first ($glbnet$clk_eth), 1 pins
crossings: FAILED: unlisted crossing from u_control.fault.outputs_allowed ($glbnet$clk25$TRELLIS_IO_IN) to u_led_sync.first ($glbnet$clk_eth), 1 pins
crossings: FAILED: unlisted crossing from u_ethernet.core.link.phy_reset_n_LUT4_D_Z ($glbnet$clk_eth) to u_ethernet.core.link.rx_reset.reset ($glbnet$rgmii_rxc$TRELLIS_IO_IN), 1 pins
crossings: FAILED: unlisted crossing from u_ethernet.core.link.rx_reset.ready ($glbnet$rgmii_rxc$TRELLIS_IO_IN) to u_ethernet.core.link.ready_sync.first ($glbnet$clk_eth), 1 pins
crossings: FAILED: unlisted crossing from u_ethernet.core.receive.crc_error_count ($glbnet$rgmii_rxc$TRELLIS_IO_IN) to u_ethernet.core.error_sync.first ($glbnet$clk_eth), 2 pins
```

They are the MDIO input synchronizer, the LED status synchronizers (local to eth), the eth_rx
reset request from eth, the eth_rx ready status and the receive error counts (eth_rx to eth).
X19 also measures the power-on reset into dsp, sdram and eth_rx, which the row names only as
local and eth.

To show that a broken bound fails, the X3 limit was set to 3.0 ns in a copy of the table:

```
crossings: FAILED: X3 sample phase: largest delay 3.159 ns over the limit of 3.0 ns
crossings: 67 of 68 lines passed, 11 problems, table in build/crossings/bad-bound/crossings.txt
```

Not checked: the release commit, which the integrator places later, so the figures in the
clock plan are those of b59f2d5 until `make release` writes its own. Nothing after b59f2d5
was placed. nextpnr's model gives the global clock network no delay and no hold check
between clocks, so the clock skew between domains rests on the bounds, and the smallest
figures use nextpnr's fast pip delays, not silicon data. X7 and X18 end at DCSC and PLL pins
that nextpnr does not time, and the PLL lock lines start at an untimed pin, so those figures
are routed delays without a report to compare with.
