# Place and route with the engine trigger registered ahead, two seeds

| field | value |
|---|---|
| command | as `runs/pnr-first.md`, router1, seeds 1 and 2 side by side |
| commit | 621c153 |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `--timing-allow-fail` (exploratory), `--placer static` |
| run time | synthesis 4.9 min, placement about 30 min, routing 9.9 min (seed 1) and 13.6 min (seed 2) |
| result | failed: dsp 92.60 MHz (seed 1) and 86.58 MHz (seed 2) against 120 MHz, worse than the 114.86 MHz of bfdd3db; every other clock met |

The engine's trigger is no longer the worst path, but both seeds lost what the copies had
gained. In both, the worst path runs through one of the reset copies that were stored inverted
to keep them apart: the copy's flop sits by the synchronizer, its inverter was placed across
the die, and the inverted reset then crosses back to its loads.

```
Info:   clk-to-q  0.40  0.40 Source u_dsp_reset.reset_LUT4_Z_1_D_TRELLIS_FF_Q.Q
Info:    routing  4.71  5.11 Net u_dsp_reset.reset_LUT4_Z_1_D (16,29) -> (97,60)
Info:      logic  0.18  5.29 Source u_dsp_reset.reset_LUT4_Z_1.F
Info:    routing  4.91 10.20 Net dsp_reset_copies[3] (97,60) -> (13,30)
```

| clock | bfdd3db, seed 1 | 621c153, seed 1 | 621c153, seed 2 |
|---|---|---|---|
| dsp, 120 MHz | 114.86 | 92.60 | 86.58 |
| adc_bit, 140 MHz | 197.32 | 211.06 | 189.21 |
| eth, 125 MHz | 151.38 | 161.00 | 174.95 |
| dac, 40 MHz | 107.04 | 103.35 | 104.84 |

Crossings (seed 1): clk20 to dsp 1.06 ns, adc_bit to dsp 3.17 ns, dsp to dac 5.03 ns.

Fix that followed (476a2a6): the keep attribute already holds the copies apart, so the masks
and inversions were dropped and every copy drives its unit straight from its flop. That
change has passed the unit and top-level tests but has not been placed and routed. Not
checked: seeds 3 and 4, the DAC output skew, the bitstream.
