# Release 1.1: make release of d2fb371 on a fresh clone

| field | value |
|---|---|
| command | `git clone` of main at d2fb371, `build/` linked to an empty folder, `make release` (after `make tools`) |
| commit | d2fb371 (68 detectors per module, `DETECTORS` of `readout_top` at its default) |
| machine | `chip` kind, 15 cores, 48 GB |
| tools | Yosys 0.69+post (v0.69), nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0, rsvg-convert 2.60.0, Python 3.11.7 |
| options | placer static, floorplan `constraints/floorplan.lpf`, seeds 1 (committed), 2, 3, 4, no `--timing-allow-fail` |
| run time | 54 minutes, stages side by side, 15:28 to 16:23 UTC on 2026-12-22 |
| result | `release: 41 passed, 0 failed in 54 minutes` |

A `make ci` on a fresh clone of d2fb371 with an empty HOME ran beside it: `9 passed, 0 failed`,
5 min 45 s.

## Seed table

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     186.6      156.9      185.2      183.6
$glbnet$clk25$TRELLIS_IO_IN                       131.2      132.8      126.6      144.2
$glbnet$clk_dsp                                   133.1      133.0      135.9      127.8
$glbnet$clk_eth                                   149.6      143.2      148.6      137.9
$glbnet$clk_sdram                                 106.3      113.9      113.4      103.2
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   166.4      180.4      176.2      181.2
clk20                                             989.1      931.1      931.1      989.1
clk_dac                                            99.9      109.3      105.2      111.2
ref_10mhz$TRELLIS_IO_IN                           851.8      768.6      691.1      839.6
hold violations                                        0           0           0           0
timing met                                           yes         yes         yes         yes
TRELLIS_COMB used                                  51844       51844       51844       51844
TRELLIS_FF used                                    62674       62674       62674       62674
DP16KD used                                          181         181         181         181
MULT18X18D used                                      121         121         121         121
routing (min)                                        6.4         6.8        12.1         6.3
place and route (min)                               21.5        23.1        26.9        21.0
release timing: met (committed seed met, 3 of 3 other seeds met)
seed checks: 32 passed, 0 failed
```

Targets: adc_bit 140.02, local (clk25) 25, dsp 120, eth 125, sdram 100, eth_rx 125, dac 40
MHz. Margins on the committed seed: dsp 10.9 %, eth 19.7 %, sdram 6.3 %, adc_bit 33.3 %,
eth_rx 33.1 %. The smallest margins of the run are on seed 4: sdram 3.2 %, dsp 6.5 %.

## Worst paths (routed)

| seed | clock | source -> sink | logic | routing |
|---|---|---|---|---|
| 1 | dsp | engine carrier modulator, MULT18X18D output P18 -> adder register `z_2` | 2.57 ns | 4.94 ns |
| 1 | sdram | capture FIFO `read_open` -> enable of `read_data` | 1.84 ns | 7.57 ns |
| 2 | dsp | engine carrier modulator, P16 -> `z_2` | 2.63 ns | 4.89 ns |
| 2 | sdram | controller readback count -> enable of capture FIFO `read_data` | 1.84 ns | 6.94 ns |
| 3 | dsp | carrier synthesis bank 0 slot copy -> prototype ROM address | 1.29 ns | 6.07 ns |
| 3 | sdram | capture FIFO `read_open` -> enable of `read_data` | 1.84 ns | 6.98 ns |
| 4 | dsp | engine carrier modulator, P18 -> `z_2` | 2.57 ns | 5.25 ns |
| 4 | sdram | capture FIFO `read_open` -> enable of `read_data` | 1.84 ns | 7.86 ns |

Against release 1.0 the dsp paths of the decimator, the IRIG-B decoder and the engine's
fabric multiplier registers are gone (DR-70 to DR-72); the worst dsp path is now the
product leaving the multiplier's output register for the fabric adder. The sdram clock is
now the tightest on three seeds, in the capture FIFO's read enable; it was not among the
worst paths of 1.0 and is not registered in this release. Routing took 6.3 to 12.1 minutes
per seed against 14 to 59 in release 1.0; the cause of the difference was not established.

## Other stages

| stage | result |
|---|---|
| crossings, seed 1 | 80 of 80 lines passed, 0 problems; figures written into `doc/clocks_resets.rst` |
| I/O cells, DAC pin walk | passed on every seed (counted in the 32 seed checks) |
| coverage | 27 top-level cases at 68 detectors (and `short_64`), every case passing; 96.8 % (4,164 of 4,301 lines); 137 lines uncovered |
| gate-level smoke | `short` on the 68-detector netlist, 63 passed, 0 failed; LUT4, TRELLIS_FF, TRELLIS_DPR16X4, CCU2C and $_TBUF_ on Yosys's models, DCSC, DELAYF, DP16KD, EHXPLLL, IDDRX1F, MULT18X18D and ODDRX1F on the project's; 1,845 s |
| four-state | 36 passed, 0 failed, 750 s |
| random initial values | unit testbenches and `short`, `short_64`, `sdram_reset` on seeds 2 and 3, every one passing |
| rates | model nulling 544 of 544 carriers, worst -58.5 dB (module 2, detector 2), median -81.4 dB, carrier bank spur -64.0 dB at two bins; 64 MB snapshot: 16,777,216 words compared, 0 wrong, 419.5 ms, largest refresh gap 12.81 us, 0 device-rule violations; network: 4,882 datagrams/s, 24.76 Mbit/s at decimation 128, readback 8.91 M words/s (35.6 MB/s) at the pins, 60 checks |
| bitstream | 1,641,007 bytes, ecppack 1.4-12-ge821bcb (not committed) |

Placement picture of seed 1: `runs/placement.png`.

## The run before it

`make release` of 9500a8c on a fresh clone (14:15 to 15:06 UTC) placed and routed the same
netlist with the same clock figures on all four seeds (routing 5.7 to 10.3 minutes) and
passed every stage but the gate-level smoke test, 40 passed and 1 failed: the smoke test's
netlist build took two arguments where the top-level runner now passes the case's detector
count as a third. d2fb371 adds that argument and changes nothing else.
