# Units out of context at 160 MHz

| field | value |
|---|---|
| command | `make ooc UNIT=<module>` for each unit below |
| commit | 14f655d |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `synth_ecp5 -nowidelut`, `--out-of-context --freq 160 --placer static`, seed 1 |
| run time | 1 to 6 min per unit, run side by side |
| result | every unit passes 160 MHz except the analysis bank, at 158.7 MHz |

Each unit is synthesized and placed alone, without I/O buffers, at 160 MHz, a third above the
120 MHz dsp clock, because the full device takes that margin back. The ADC input cannot be
placed alone (DELAYF must connect to a top-level pin), so its parts are timed separately.

| unit | Fmax (MHz) | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| analysis_bank | 158.65 (fail) | 2,109 | 1,320 | 6,583 | 19 | 20 |
| synthesis_bank | 173.28 | 3,751 | 1,225 | 9,379 | 28 | 18 |
| detector_engine | 163.19 | 1,134 | 382 | 3,529 | 12 | 9 |
| fft_r22sdf (forward) | 192.60 | 1,382 | 964 | 4,192 | 3 | 9 |
| control_top, clk_local and clk_eth | 182.52 and 195.27 | 459 | 85 | 364 | 0 | 0 |
| table_port_dsp | 400.16 | 8 | 0 | 92 | 0 | 0 |
| dac_formatter | 736.38 | 133 | 0 | 1,025 | 0 | 0 |
| lane_trainer | 225.53 | 297 | 33 | 155 | 0 | 0 |
| sample_ring | 438.98 | 368 | 0 | 462 | 0 | 0 |
| sample_reader | 502.01 | 6 | 4 | 235 | 0 | 0 |
| adc_gearbox | 395.57 | 27 | 0 | 37 | 0 | 0 |
| slot_counter | 368.87 | 11 | 0 | 13 | 0 | 0 |

The analysis bank's worst path starts at the FFT core's frame marker, which is routed 1.95 ns
across the unit to the control of the second stage's butterflies before a 19-bit carry chain:

```
Info:    routing  1.95  2.34 Net transform.first[7] (51,30) -> (45,54)
Info:      logic  0.18  2.52 Source transform.stages[1].bf2i.out_first_LUT4_C.F
```

After the engine's window-start decode was registered a cycle ahead (621c153), the engine
alone reaches 164.96 MHz on the same settings (163.19 MHz before).

With nextpnr's default placer the analysis bank reached 179.2 MHz, and the forward core alone
reaches 192.6 MHz here, so the miss is one of placement spread. The fix left for the next
step is to register the frame marker again next to each butterfly. Not checked here: hold,
which nextpnr reports only where it fails, and any seed other than 1.
