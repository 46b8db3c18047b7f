# Release 1.2: make release of 18f4e4b on a fresh clone

| field | value |
|---|---|
| command | `git clone` of main at 18f4e4b, `build/` linked to an empty folder, `make release` |
| commit | 18f4e4b (68 detectors per module, configuration flash, eth settings kept through an eth reset, dsp and eth resets asserted on a clock edge, build word 18f4e4b7) |
| machine | `chip` kind, 15 cores, 48 GB, with two seeds of another place and route beside it at the start |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0, rsvg-convert 2.60.0 |
| options | placer static, floorplan `flow/floorplan.py`, seeds 1 (committed), 2, 3, 4, no `--timing-allow-fail`, 150-minute limit a seed |
| run time | 130 minutes, from 05:11 UTC on 2026-12-24 |
| result | 37 release checks passed, 7 failed: the six checks of seed 3, which was stopped by hand in strict legalisation, and the release timing line, which fails when a seed has no summary. Seeds 1, 2 and 4 meet every clock with hold |

## Seed table

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     160.8      188.3           -      174.1
$glbnet$clk25$TRELLIS_IO_IN                       114.2      114.7           -      113.1
$glbnet$clk_dsp                                   133.4      136.8           -      128.9
$glbnet$clk_eth                                   134.3      132.5           -      142.2
$glbnet$clk_sdram                                 129.3      116.0           -      122.2
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   151.6      144.7           -      148.9
clk20                                             984.3      984.3           -      989.1
clk_dac                                            99.4       97.1           -      110.3
ref_10mhz$TRELLIS_IO_IN                           768.6      670.7           -      839.6
hold violations                                        0           0           -           0
timing met                                           yes         yes          no         yes
TRELLIS_COMB used                                  55773       55773           -       55773
TRELLIS_FF used                                    64598       64598           -       64598
DP16KD used                                          184         184           -         184
MULT18X18D used                                      121         121           -         121
routing (min)                                       12.6        14.8           -        10.9
place and route (min)                               34.6        36.0        36.8        34.7
* committed seed, ! below target
release timing: FAILED, no place-and-route summary for seed 3
release timing: NOT met (committed seed met, 2 of 3 other seeds met)
```

Targets: adc_bit 140.02, local 25, dsp 120, eth 125, sdram 100, eth_rx 125, dac 40 MHz.
Seed 3 stayed in the static placer's strict legalisation from 05:23 and was stopped by hand
at 05:51, after 29 minutes, so that the run could end; seeds 1, 2 and 4 left it within
minutes. The worst dsp path of seed 1 runs from a free slot copy of carrier bank B into its
filter's prototype address (the placer's usual spread, 7.50 ns), and eth is set by the parser's
`request_ready` into the bridge's flash payload enable (7.44 ns), as in the run of b3b8617. The dac clock is at 97 to 110 MHz
against 40 MHz, below the 117 to 127 MHz of b3b8617, because the dac cycle parity now sits
near the sample-phase counter beside the sample PLL (`runs/crossings-x3-x45.md`).

## Other stages

| stage | result |
|---|---|
| kept state | 76 kept registers and memories, 0 failed, 17 s |
| random initial values | 21 unit testbenches and `short`, `short_64`, `sdram_reset`, `oscillator_stop`, `flash_update` on seeds 2 and 3, all passing |
| four-state | 51 passed, 0 failed, 1,034 s |
| gate-level smoke | 63 passed, 0 failed, 2,390 s |
| rates | nulling 544 of 544, worst -58.5 dB, median -81.4 dB, spur -64.0 dB; 64 MB snapshot 16,777,216 words, 0 wrong, 419.5 ms, refresh gap 12.81 us; 4,882 datagrams/s, 24.76 Mbit/s; readback 8.91 M words/s |
| coverage | 97.4 % (5,495 of 5,642 lines) over 39 cases, 6,311 s, every case passing; first ramp 1,531.2 us after power-up in `powerup` (the testbench scales the good time to 100 us), DAC midscale on every bus 0.24 us after the sample clock stopped in `clock_stop`, latency 2,285 samples in every module of `short` |
| bitstream | 1,706,767 bytes compressed, committed seed |
| flash image | 28 checks passed; copies differ in block RAM 174 only (role words 0x06d1b, 0x392e4); jump to 0x340000; primary 1,707,023 bytes, CRC 206c9ceb, build word 18f4e4b7 |
| full-size update | 29 passed, 0 failed; 6,669 pages; board CRC equal to the file's; PROGRAMN 0.80 ms after the reboot request; 8.22 s of board time at the typical flash times (erase 4.20 s, program 3.36 s, CRC 0.66 s) and 77.4 s at the maximum (erase 56.0 s, program 20.7 s) |
| crossings, seed 1 | 84 of 84 lines within their bounds; X3 sample phase 1.469 ns against 3.46 ns, X45 outputs hold 2.138 ns against 40 ns, X20 payload 6.174 ns against 80 ns |

## Runs before this one

Two `make release` runs of earlier commits were stopped in place and route. At 431b829 the
floorplan also held the dac cycle parity in a box of three by three tiles beside the DAC clock
pins, and all four seeds stayed in strict legalisation for 40 minutes. At 29fe2d1 the box was
twelve by twelve tiles, and the committed seed stayed there for 12 minutes while seeds 2 to 4
went on. 18f4e4b keeps only the sample-phase box beside the sample PLL, which all four seeds
of a trial run had placed (`runs/crossings-x3-x45.md`). `make ci` of 431b829 and 29fe2d1 on
fresh clones with an empty HOME passed 10 of 10 stages (12 and 14 minutes).

## Not checked

- The full-size update over UDP at the top level (`make tb-release`) was not run.
- Seed 3 has no figures.
