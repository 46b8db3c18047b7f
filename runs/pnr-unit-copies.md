# Place and route with per-unit copies of the reader outputs and the reset

| field | value |
|---|---|
| command | as `runs/pnr-first.md`, with router1 and with router2 |
| commit | bfdd3db |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `--timing-allow-fail` (exploratory), `--placer static`, seed 1 |
| run time | synthesis 4.8 min, placement about 30 min, routing 12.3 min (router1) and 7 min (router2) |
| result | dsp 114.86 MHz with router1 (70.49 MHz with router2) against 120 MHz; every other clock met |

Each sample-path unit now takes its own copy of the slot (three registers, advanced), of the
sample reader's `sample_valid`, `hop_position` and `samples`, and a last stage of the dsp
reset, all computed in the same cycle as the originals. With router1 the placer put each copy
next to its unit, and the dsp clock rose from 95.0 to 114.9 MHz:

```
Info:   clk-to-q  0.40  0.40 Source u_adc.reader.copies[2].hop_stored_TRELLIS_FF_Q.Q
Info:    routing  1.16  1.91 Net unit_hop_position[16] (41,63) -> (39,67)
...
Info:    routing  1.04  8.71 Net u_sample_path.engine.frames_seen_..._S1[4] (37,68) -> (32,65)
Info:      setup  0.00  8.71 Source u_sample_path.engine.frames_seen_TRELLIS_FF_Q_3.M
```

The worst path is now inside the detector engine: the hop position minus the first trigger,
the module's warm-up count and its compare, all in one cycle (8.71 ns). Router2 left one reset
copy next to its source and routed it 13.5 ns across the die, so router2 is not used further.

| clock | 87a03af | 4b1da69 slot copies | bfdd3db all copies, router1 |
|---|---|---|---|
| dsp, 120 MHz | 87.76 | 95.04 | 114.86 |
| adc_bit, 140 MHz | 197.24 | 187.93 | 197.32 |
| eth, 125 MHz | 166.36 | 168.35 | 151.38 |
| dac, 40 MHz | 120.00 | 106.18 | 107.04 |

Crossings: clk20 to dsp 1.14 ns (bound 3.5 ns), adc_bit to dsp 3.04 ns, dsp to dac 5.14 ns.
Utilization: 42,671 logic cells (51.0 %) and 56,968 flip-flops (68.1 %); the copies cost about
200 flip-flops. The placement picture in `runs/placement.png` is from this run.

Fix that followed (621c153): the engine registers the decode of the hop position and the
warm-up compare one cycle ahead, which gives the same trigger because both hold for the
whole period before it. Not checked: seeds other than 1, the DAC output skew, the bitstream.
