# Complete image with the snapshot FIFO guests and the registered frame ends, seeds 1 and 2

| field | value |
|---|---|
| command | `make synth`, then `make pnr SEED=1` and `make pnr SEED=2` side by side, in a clean worktree |
| commit | 4079b27 (clean tree): the read hold, the status and reset request registers, the SDRAM pin clock at 6.5 ns, the snapshot FIFO block RAMs beside the SDRAM pins and the registered frame ends of the synthesis banks |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `--placer static`, router1, `--pre-place flow/floorplan.py`; no `--timing-allow-fail` |
| run time | synthesis 7.1 min; seed 1 44.6 min (routing 11.5), seed 2 48.0 min (routing 12.6) |
| result | passed on both seeds: every clock met, 0 hold violations |

| clock | target (MHz) | 5586a68 seed 1 | 5586a68 seed 2 | 4079b27 seed 1 | 4079b27 seed 2 |
|---|---|---|---|---|---|
| dsp | 120 | 130.74 | 122.20 | 132.50 | 124.97 |
| eth | 125 | 149.37 | 149.50 | 147.45 | 133.10 |
| eth_rx (RXC) | 125 | 183.12 | 187.90 | 188.61 | 184.09 |
| sdram | 100 | 98.67 (fail) | 120.88 | 114.51 | 114.00 |
| adc_bit | 140 | 159.01 | 164.66 | 157.93 | 174.13 |
| dac | 40 | 103.61 | 100.18 | 102.64 | 108.79 |
| local | 25 | 127.00 | 132.68 | 123.81 | 137.31 |

Out of context the synthesis bank with its registered frame ends reaches 171.41 MHz against
160 MHz (`make ooc UNIT=synthesis_bank`, 173.28 MHz before in runs/ooc-units.md), and its unit
testbench passes 35 of 35 checks. The sdram clock now meets on both seeds, with the capture FIFO's block RAMs held beside the
SDRAM pins, and the carrier bank's frame-end path no longer appears among the worst dsp
paths. The worst dsp path of seed 2 is the engine's phase-coefficient product: an operand
register 27 rows from its multiplier, the multiplier itself (3.07 ns, without its input and
output registers) and the product routed back.

```
Info:   clk-to-q  0.40  0.40 Source u_sample_path.engine.phase_coefficient.left_1_TRELLIS_FF_Q_16.Q
Info:    routing  2.12  2.51 Net u_sample_path.engine.phase_coefficient.left_1[16] (45,85) -> (45,58)
Info:      logic  3.07  5.58 Source u_sample_path.engine.phase_coefficient.left_1_MULT18X18D_A9.P32
Info:    routing  2.42  8.00 Net u_sample_path.engine.phase_coefficient.left_1_MULT18X18D_A9_P9[32] (45,58) -> (45,85)
Info: 3.46 ns logic, 4.54 ns routing
```

The worst eth path of seed 2 runs from the ADC SPI master, placed beside the ADC pins at
(12,20), to the start sequencer at (28,61), 6.04 ns of routing in 7.51 ns. Routing took 12
minutes on both seeds, against 71 and 20 minutes for b59f2d5, on a machine that was less
loaded than in the run of 5586a68.

Not checked here: seeds 3 and 4, the crossing figures, and the timestream changes merged
after 4079b27.
