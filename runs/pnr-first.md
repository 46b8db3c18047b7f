# First full-size place and route

| field | value |
|---|---|
| command | `yosys -c flow/synth.tcl`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed 1 --timing-allow-fail` with both LPF files |
| commit | 87a03af |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 (router1) |
| options | `--timing-allow-fail`: an exploratory run, not a timing result for sign-off; no allow-unconstrained option |
| run time | synthesis 4.4 min; placement 31 min; routing 24 min (router1, 1,441 s) |
| result | placed and routed at full size; dsp clock missed (87.8 MHz against 120 MHz), every other clock met |

This is the first run of the whole image with real pins, both PLLs, the DCSC and the I/O cells.
It packed, placed and routed with no unrouted net. The router spent most of its time on the last
few hundred arcs.

| clock | target (MHz) | achieved (MHz) | result |
|---|---|---|---|
| dsp (sample PLL CLKOP) | 120.00 | 87.76 | missed |
| adc_bit (DCO) | 140.02 | 197.24 | met |
| eth (local PLL) | 125.00 | 166.36 | met |
| dac (through the DCSC) | 40.00 | 120.00 | met |
| clk20 (sample PLL CLKOS2) | 20.00 | 984.25 | met |
| local oscillator | 25.00 | 140.23 | met |
| reference monitor | 10.00 | 706.71 | met |

nextpnr printed no hold violation. It checks hold only inside one clock.

Utilization against the units table of the architecture (synthesis, then the packed design):

| resource | used | device | architecture estimate |
|---|---|---|---|
| logic cells (TRELLIS_COMB) | 42,464 (50.8 %) | 83,640 | about 53,000 LUTs |
| flip-flops | 56,731 (67.8 %) | 83,640 | |
| block RAM (DP16KD) | 162 (77.9 %) | 208 | about 146 |
| multipliers (MULT18X18D) | 121 (77.6 %) | 156 | about 121 |
| I/O | 233 (63.8 %) | 365 | about 246 planned |

The synthesis banks take 28 block RAMs each against 19 in the estimate (nine frame slots,
27-bit exact bin sums, three prototype ROMs), the analysis banks 19 against 16; review
findings R8 and R9 are settled by these counts, which `make synth` compares at every landing.

Largest routed delays of the clock-domain crossings (`doc/clocks_resets.rst`):

```
posedge clk20                          -> negedge $glbnet$clk_dsp         0.92 ns
posedge clk20                          -> negedge clk_dac                 0.92 ns
posedge clk20                          -> posedge $glbnet$adc_dco         0.94 ns
posedge $glbnet$adc_dco                -> posedge $glbnet$clk_dsp         2.92 ns
posedge $glbnet$clk_dsp                -> posedge clk_dac                 5.06 ns
posedge $glbnet$clk_eth                -> posedge $glbnet$clk_dsp         2.11 ns
```

The clk20 capture stays far under its 3.5 ns bound, and the dsp holding registers reach the DAC
output registers in 5.06 ns against the 16.7 ns window of the handoff.

The dsp miss has one cause: the slot counter sits next to the sample PLL in the upper left of
the die and drives every unit of the sample path, which the placer spread over the whole die
(`runs/placement.png`). Its worst path crosses the die to a synthesis bank before four levels of
the bank's schedule logic:

```
Info:   clk-to-q  0.40  0.40 Source u_slot.count_TRELLIS_FF_Q_1.Q
Info:    routing  6.53  6.92 Net slot[0] (21,19) -> (115,71)
Info:      logic  0.18  7.10 Source u_sample_path.gen_synthesis[0].nuller.slot_LUT4_D.F
...
Info:      setup  0.29 11.40 Source u_sample_path.gen_synthesis[0].nuller.frames[2]_TRELLIS_FF_Q_4.LSR
```

Fix that followed (4b1da69): each bank and the DAC formatter take the slot through three
registers of their own, advanced by three slots so the copy equals the counter. The sample
reader's `sample_valid`, `hop_position` and `samples` and the dsp reset are broadcast from the
same corner and are expected to be next; they are not yet replicated.

Not checked in this run: the skew of the 136 DAC outputs across buses, the seeds other than 1,
the bitstream (ecppack), and timing on the design after the fix.
