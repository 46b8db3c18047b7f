# Place and route with per-unit slot copies

| field | value |
|---|---|
| command | as `runs/pnr-first.md`, once with router1 and once with router2 (`--router router2`) |
| commit | 4b1da69 |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `--timing-allow-fail` (exploratory), `--placer static`, seed 1 |
| run time | synthesis 4.6 min, placement about 30 min, routing 17.9 min (router1) and 8 min (router2) |
| result | dsp clock 95.0 MHz (router1) and 76.2 MHz (router2) against 120 MHz; every other clock met |

The slot copies removed the worst path of the first run, and the dsp clock rose from 87.8 to
95.0 MHz with router1. The next worst path is the same kind of broadcast: the dsp reset leaves
its synchronizer in the upper left and crosses the die to a synthesis bank.

```
Info:   clk-to-q  0.40  0.40 Source u_dsp_reset.reset_TRELLIS_FF_Q.Q
Info:    routing  7.15  7.55 Net dsp_reset (18,9) -> (111,85)
```

With router2 the same netlist placed differently and its worst path was the reader's
`hop_position` crossing to the detector engine (6.1 ns of routing, then the engine's frame
count logic), at 76.2 MHz. Router2 routed in 8 minutes against router1's 18, but with the worse
timing of the two.

| clock | first run (87a03af) | slot copies, router1 | slot copies, router2 |
|---|---|---|---|
| dsp, 120 MHz | 87.76 | 95.04 | 76.24 |
| adc_bit, 140 MHz | 197.24 | 187.93 | 162.39 |
| eth, 125 MHz | 166.36 | 168.35 | 158.48 |
| dac, 40 MHz | 120.00 | 106.18 | 95.61 |

Crossings stayed within their bounds: clk20 to dsp (falling edge) 0.92 ns, adc_bit to dsp
3.19 ns, dsp to dac 5.20 ns. Both findings point at the remaining broadcasts, which 8b82223
and bfdd3db replace with copies per unit (sample_valid, hop_position and samples from the
reader, and a last reset stage per unit). Not checked: seeds other than 1, the DAC output
skew, the bitstream.
