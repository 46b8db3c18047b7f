# Model nulling at steady state

## 68 detectors per module (release image)

| field | value |
|---|---|
| command | `make model-nulling` (case `steady`, 68 detectors) and `make model-nulling NULLING_CASE=steady_64` |
| commit | 195e3a8 for both runs (the model of f658bf2) |
| tools | Python 3.11.7, NumPy 2.4.6 |
| options | none, cases `tests/cases/steady.json` and `tests/cases/steady_64.json` (114,688 samples, `G` = 11, loop gain 0.06 per hop, seed 1) |
| run time | 32 s at 68 detectors, 31 s at 64 |
| result | passed, 544 of 544 carriers nulled by 40 dB or more, worst 58.5 dB |

The band is the same as at 64 detectors, bins 39 to 140 (1.50 to 5.47 MHz). Each module now
draws 62 of those 102 bins instead of 58, six of them paired as before, so the median
spacing of neighbouring carriers falls from 1.28 to 1.21 bins and 211 neighbouring pairs
lie less than one bin apart against 192. No carrier misses the bar, and no two carriers of a
module come closer than 0.2 bin (closest 0.207 bin). The closing lines of the 68-detector
report:

```
case steady: 114688 samples, window of the last 32768 samples, loop run 10.8 s
worst nulling -58.5 dB (module 2, detector 2), median -81.4 dB, bar -40 dB
worst nulling without ADC noise -58.7 dB, in the window before the last -58.6 dB
carrier bank spur in bins b-2 to b+2: worst -64.0 dB re the carrier (at 1 bin -68.1 dB, at 2 bins -64.0 dB)
ADC codes clipped: 0, largest carrier word 31452, largest nuller word 25374, saturated DAC words 0
carriers nulled by 40 dB or more: 544 of 544
```

| figure | 68 detectors (195e3a8) | 64 detectors (195e3a8) | 64 detectors (b3f916f) |
|---|---|---|---|
| carriers nulled by 40 dB or more | 544 of 544 | 512 of 512 | 512 of 512 |
| worst nulling | -58.5 dB | -57.7 dB | -57.7 dB |
| median nulling | -81.4 dB | -80.6 dB | -80.6 dB |
| worst in the window before the last | -58.6 dB | -58.4 dB | -58.4 dB |
| carrier bank spur, bins b-2 to b+2 (R1) | -64.0 dB | -63.9 dB | -63.9 dB |
| spur at one bin | -68.1 dB | -68.6 dB | -68.6 dB |
| largest carrier word | 31,452 | 29,111 | 29,111 |
| largest nuller word | 25,374 | 22,209 | 22,209 |

The 64-detector run on 195e3a8 repeats the release figures exactly, so the count is the only
change between the columns. The worst carriers at 68 detectors again sit at a bin centre
(module 2, detector 2, bin 42, offset 0, K error +19.5°, residual 0.42 ADC codes), and the
next four worst are the same slot of modules 7, 5 and 4 and detector 16 of module 6, all at
a bin centre. The carriers of slots 64 to 67 are nulled by 66.9 dB or more (median 77.0 dB).
The largest carrier word rises to 31,452 of 32,767 with the four extra carriers, which
leaves 0.36 dB before a carrier word clips at `C` = 1,800.

Not checked at 68 detectors: the RTL against this case is run in `tb_top:long`
(runs/tb-top-68.md), not here. The plant is the same linear one as at 64.

## 64 detectors per module (release 1.0)

| field | value |
|---|---|
| command | `make model-nulling` (the same as `model/run nulling steady`) |
| commit | b3f916f (the model as changed by 4d39a90, halved inverse FFT); the first run was on d25f822 |
| tools | Python 3.11.7, NumPy 2.4.6 |
| options | none, case `tests/cases/steady.json` (114,688 samples, `G` = 11, loop gain 0.06 per hop) |
| run time | 32.5 s wall clock (closed loop 10.9 s, carrier-bank spur runs and measurement the rest) |
| result | passed, 512 of 512 carriers nulled by 40 dB or more, worst 57.7 dB (57.3 dB on d25f822) |

The figures above are from the rerun after the inverse FFT was halved in its first
butterfly; the table of the worst carriers below and the settings comparison come from the
first run on d25f822, whose worst figure was 57.3 dB.

The run closes the loop of all eight modules, 64 detectors each, through the resonator
plant with ADC noise, and measures each carrier over the last 32,768 samples. The ramp
reaches full level at about sample 12,700, and the nulling settles within about 57,000
samples. The window before the last gives a worst figure of 58.0 dB, so the run is at
steady state. The closing lines of the report:

```
case steady: 114688 samples, window of the last 32768 samples, loop run 10.9 s
worst nulling -57.7 dB (module 2, detector 62), median -80.6 dB, bar -40 dB
worst nulling without ADC noise -57.2 dB, in the window before the last -58.4 dB
carrier bank spur in bins b-2 to b+2: worst -63.9 dB re the carrier (at 1 bin -68.6 dB, at 2 bins -63.9 dB)
ADC codes clipped: 0, largest carrier word 29111, largest nuller word 22209, saturated DAC words 0
carriers nulled by 40 dB or more: 512 of 512
```

| module | detector | bin | offset | carrier (ADC codes) | residual (ADC codes) | nulling | K error |
|---|---|---|---|---|---|---|---|
| 4 | 61 | 136 | -0.004 | 235.0 | 0.32 | -57.3 dB | +12.9° |
| 2 | 62 | 138 | +0.002 | 281.1 | 0.38 | -57.4 dB | +18.3° |
| 4 | 62 | 138 | -0.001 | 293.1 | 0.34 | -58.7 dB | -12.0° |
| 3 | 7 | 50 | 0.000 | 302.7 | 0.35 | -58.7 dB | -10.2° |
| 2 | 2 | 42 | 0.000 | 339.8 | 0.37 | -59.2 dB | -19.3° |

The worst carriers sit at a bin centre. Their phase advance per hop is a whole number of NCO
steps, so the NCO rounding never dithers them, and the rounding of `D` and `P` leaves a
residual of about a third of an ADC code. The carriers at the bin edges (offsets -0.5 and
+0.5) are nulled by 72.8 dB or more. The worst carrier-bank spur, 64.0 dB below the
carrier, is the prototype's image two bins away, for carriers near the bin edges.

Two settings changed during these runs. With `C` = 2,000 the comb of 68 detectors drove a
carrier word to 32,767, so `C` was lowered to 1,800. The steady case was lengthened from
90,112 to 114,688 samples to leave about 25,000 samples for the start sequence of the
testbench before the loop settles.

| figure | `C` = 2,000, 90,112 samples | `C` = 1,800, 90,112 samples | `C` = 1,800, 114,688 samples |
|---|---|---|---|
| worst nulling, 64 detectors | -58.5 dB | -57.8 dB | -57.3 dB |
| median nulling | -81.4 dB | -80.5 dB | -80.5 dB |
| largest carrier word, 64 detectors | 32,337 | 29,102 | 29,102 |
| largest carrier word, 68 detectors | 32,767 | 31,441 | |
| worst nulling, 68 detectors | -59.9 dB | -59.3 dB | |

The loop gain of 0.06 per hop was chosen from runs of 163,840 samples, measured in windows
of 16,384 samples. Worst nulling in the last window: -57.7 dB at 0.06, +33.3 dB at 0.1 and
+16.5 dB at 0.15. With a 2,285-sample loop and calibration errors of up to 20 degrees and
10%, a loop gain of 0.1 already leaves some carriers oscillating.

The check was seen to fail on a bad input. With the calibration error set to 95 to 100
degrees, the same run reported `carriers nulled by 40 dB or more: 0 of 512` and exited with
status 1.

Not checked: the RTL was not run against this case, and the events were the nominal ones of
the case, not those recorded by the top-level testbench. The plant has a linear SQUID and a
constant TES resistance, so no sky signal and no SQUID nonlinearity were applied.
