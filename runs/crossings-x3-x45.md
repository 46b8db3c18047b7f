# Routed crossings X3 and X45 brought within the check

| field | value |
|---|---|
| command | `make pnr SEED=n` for seeds 1 to 4, then `make crossings SEED=n` |
| commits | before: 828a5b2 (the netlist of b3b8617 but for the build word); after: 13de5d1 on seeds 1 to 4, repeated on b60c007 for seeds 1 and 4 with the same figures |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, Project Trellis timing database for speed grade 8 |
| options | placer static, floorplan `flow/floorplan.py`, no `--timing-allow-fail` |
| run time | 24 to 35 minutes a seed for place and route, four seeds side by side, and under a minute for the crossing check |
| result | 84 of 84 crossing lines within their limits on all four seeds; dsp missed 120 MHz on seed 2 (118.6 MHz) |

The release check failed X3 at 4.298 ns against 3.5 ns. Its data path was short (1.104 ns
from the counter's clock pin to the falling-edge capture), and 3.19 ns was the clk20 route
from the sample PLL at tile x 1, y 4 to the Gray counter at x 26, y 28. clk20 runs on general
routing, and nextpnr does not time a clock route as data, so nothing kept the two flops of
the counter near the PLL. The placer left them among their four loads (the adc_bit
synchronizer at x 32, y 18, the dac capture at x 33, y 30 and the dsp capture at x 25, y 29).
The same netlist also gives 3.792 ns on seed 2.

The floorplan now places the counter and the dsp capture (`u_sample_phase.gray*`,
`u_slot.captured_fall*`, five cells) in tiles x 2 to 4, y 4 to 6, beside the PLL. The clk20
route falls to 0.56 to 0.78 ns and X3 to 1.47 to 1.78 ns. The bound was also written as 3.5 ns
where its derivation (4.17 ns less 0.5 ns of skew and 0.2 ns of setup) gives 3.467 ns, so
the table now holds 3.46 ns.

X45 was not measured because the hold has left a register (`u_flash.outputs_hold`) since
8e25234, and the table still named the boot engine's and the restore's flops, which synthesis
had renamed. The line now names the register and measures 1.74 to 2.15 ns against 40 ns. The
check already failed on such a line (no path from its launch cells, and an unlisted crossing
from `u_flash.outputs_hold`), but it passed a line in which one of several patterns matched
nothing. It now fails on every pattern that matches no cell on its clock, which found stale
names in X13, X44 and X46. The bridge registers of the X20 payload had also taken names
from the build word logic (`u_bridge.build_dirty_LUT4_...`) at the new commit, which the
check reported as unlisted, so the payload line names every `u_bridge` register.

```
crossings: X3 sample phase: 1.104 ns largest (4.298 ns with the launching clock), 0.799 ns smallest, 2 pins, FAILED
crossings: X45 outputs hold: not measured, FAILED
crossings: FAILED: unlisted crossing from u_flash.outputs_hold ($glbnet$clk_eth) to u_control.hold_to_local.first_stage ($glbnet$clk25$TRELLIS_IO_IN), 1 pins
...
crossings: X3 sample phase: 1.143 ns largest (1.698 ns with the launching clock), 0.947 ns smallest, 2 pins
crossings: X45 outputs hold: 1.908 ns largest, 1.650 ns smallest, 1 pins
crossings: 84 of 84 lines passed, 0 problems, table in build/pnr/seed1/crossings.txt
```

A copy of the table with the X45 launch renamed to `u_flash.hold_register*` failed as it
should:

```
crossings: FAILED: X45 outputs hold: launch pattern u_flash.hold_register* matches no cell on eth
crossings: FAILED: X45 outputs hold: no launching cell matches
crossings: FAILED: unlisted crossing from u_flash.outputs_hold ($glbnet$clk_eth) to u_control.hold_to_local.first_stage ($glbnet$clk25$TRELLIS_IO_IN), 1 pins
```

## Crossings on the sample phase (ns, with the clk20 route)

| line | limit | seed 1 before | seed 2 before | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| X1 clk20 to adc_bit | 7.1 | 4.832 | 4.284 | 2.342 | 3.191 | 3.624 | 4.166 |
| X3 clk20 to dsp | 3.46 | 4.298 | 3.792 | 1.698 | 1.466 | 1.705 | 1.782 |
| X3 smallest | -3.4 | 0.799 | 0.949 | 0.947 | 0.763 | 0.764 | 0.829 |
| X4 clk20 to dac | 12.5 | 4.793 | 4.140 | 2.157 | 1.730 | 2.426 | 2.221 |
| X45 eth to local | 40 | not measured | not measured | 1.908 | 1.741 | 2.018 | 2.151 |

The before columns are the same placement as the release (every clock figure of seeds 1 and
2 repeats the release record exactly), measured with the corrected table.

## Clocks (achieved MHz)

| clock | target | before, seeds 1 to 4 | after, seeds 1 to 4 |
|---|---|---|---|
| adc_bit | 140.02 | 175.5, 186.4, 177.0, 172.3 | 194.1, 190.7, 186.1, 211.0 |
| local | 25 | 128.5, 120.6, 112.2, 112.7 | 120.7, 120.4, 123.3, 129.0 |
| dsp | 120 | 136.7, 126.7, 127.0, 129.3 | 129.0, 118.6, 130.4, 128.3 |
| eth | 125 | 135.1, 131.4, 133.0, 137.9 | 128.9, 143.6, 134.7, 127.3 |
| sdram | 100 | 127.9, 143.2, 123.8, 147.0 | 126.0, 137.3, 139.0, 136.5 |
| eth_rx | 125 | 153.5, 148.1, 147.3, 152.9 | 160.6, 145.7, 158.5, 154.5 |
| dac | 40 | 126.5, 117.3, 123.3, 124.4 | 99.2, 99.6, 103.2, 98.3 |

Hold has no violation on any seed, and the release rule (the committed seed and one of three
others) is met. The dsp miss of seed 2 is the carrier bank B slot copy
(`carrier_slot_copy`) placed at x 69, y 56, 43 tiles from the filter logic it feeds (8.44 ns),
against x 113, y 63 without the new region. That copy is free, like the logic of its unit, so
the miss is the static placer's spread between seeds rather than a path of the sample phase.
The dac clock lost about a fifth of its rate on every seed. The dac cycle parity
(`u_dac_output.phase`) follows the counter into the corner, and its route to the forwarded
DAC clocks sets the dac clock (7.67 ns of routing to `dac_clk[3]` on seed 1).

A region for the parity beside the DAC pins was tried and taken out again. At 3 x 3 tiles
all four seeds stayed in strict legalisation for over half an hour and were stopped. At
12 x 12 tiles seeds 1 to 3 reached 137.0 to 144.2 MHz on dac (dsp 131.1, 131.0, 137.9 MHz),
but seed 4 stayed in strict legalisation for 30 minutes and was stopped.

## Not checked

- The crossing figures of the clock plan were not rewritten. They stay those of f3f7051,
  as its table says, until the release run writes its own.
- X7, X15 and X18 start or end at untimed PLL and DCSC pins, as before.
- nextpnr times the global clock networks as zero, so the 0.5 ns of skew in the X3 bound
  is not measured.
