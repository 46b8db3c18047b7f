# Release 1.2: make release of 8060967 on a fresh clone

| field | value |
|---|---|
| command | `git clone` of main at 8060967, `build/` linked to an empty folder, `make release` |
| commit | 8060967 (68 detectors per module, configuration flash, eth settings kept through an eth reset, dsp and eth resets asserted on a clock edge, clk20 on a primary clock net through a DCCA, no sample-phase region in the floorplan, build word 80609677) |
| machine | `chip` kind, 15 cores, 48 GB, with `make ci` of a fresh clone beside it from 09:34 to 09:47 |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0, rsvg-convert 2.60.0 |
| options | placer static, floorplan `flow/floorplan.py`, seeds 1 (committed), 2, 3, 4, no `--timing-allow-fail`, 150-minute limit a seed |
| run time | 129 minutes, from 08:46 UTC on 2026-12-24 |
| result | 44 release checks passed, 0 failed. All four seeds meet every clock with hold |

## Seed table

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     173.6      203.5      196.7      193.4
$glbnet$clk25$TRELLIS_IO_IN                       121.2      108.8      126.9      128.6
$glbnet$clk_dsp                                   137.6      134.3      140.9      141.2
$glbnet$clk_eth                                   133.5      149.1      137.7      131.9
$glbnet$clk_sdram                                 122.4      137.3      119.0      127.3
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   153.1      152.3      149.1      141.0
clk20                                             984.3      989.1      984.3      931.1
clk_dac                                           123.6      131.9      111.7      131.2
ref_10mhz$TRELLIS_IO_IN                           914.1      677.5      641.8      717.9
hold violations                                        0           0           0           0
timing met                                           yes         yes         yes         yes
TRELLIS_COMB used                                  55773       55773       55773       55773
TRELLIS_FF used                                    64598       64598       64598       64598
DP16KD used                                          184         184         184         184
MULT18X18D used                                      121         121         121         121
routing (min)                                       10.2        16.2         9.1        15.1
place and route (min)                               29.1        33.9        26.9        36.0
* committed seed, ! below target
release timing: met (committed seed met, 3 of 3 other seeds met)
```

Targets: adc_bit 140.02, local 25, dsp 120, eth 125, sdram 100, eth_rx 125, dac 40 MHz.
Every seed left strict legalisation within minutes. The worst dsp path of seed 1 runs in the
IRIG-B decoder, from the time-valid flag into the enable of the time bits (7.26 ns), and eth
is set by the parser's `request_ready` into the bridge's `stream_start` (7.49 ns). The dac
clock is at 111.7 to 131.9 MHz against 40 MHz: with no region beside the sample PLL the dac
cycle parity no longer follows the sample-phase counter into that corner. On every seed the
196 DAC, ADC and SDRAM pins have their registers in their own I/O cells and the routed DAC
spread is 0.000 ns against 0.93 ns over all buses and 0.23 ns within a bus.

## Other stages

| stage | result |
|---|---|
| kept state | 76 kept registers and memories, 0 failed, 22 s |
| random initial values | 21 unit testbenches and `short`, `short_64`, `sdram_reset`, `oscillator_stop`, `flash_update` on seeds 2 and 3, all passing |
| four-state | 51 passed, 0 failed, 849 s |
| gate-level smoke | 63 passed, 0 failed, 2,038 s; the DCCA of clk20 runs on the project's model |
| rates | nulling 544 of 544, worst -58.5 dB, median -81.4 dB, spur -64.0 dB; 64 MB snapshot 16,777,216 words, 0 wrong, 419.5 ms, refresh gap 12.81 us; 4,882 datagrams/s, 24.76 Mbit/s; readback 8.91 M words/s |
| coverage | 97.4 % (5,495 of 5,642 lines) over 39 cases, 6,078 s, every case passing; first ramp 1,531.2 us after power-up in `powerup` (the testbench scales the good time to 100 us), DAC midscale on every bus 0.24 us after the sample clock stopped in `clock_stop`, latency 2,285 samples in every module |
| bitstream | 1,706,843 bytes compressed, committed seed |
| flash image | 28 checks passed; copies differ in block RAM 174 only (role words 0x06d1b, 0x392e4); jump to 0x340000; primary 1,707,099 bytes, CRC b2811a70, build word 80609677 |
| full-size update | 29 passed, 0 failed; 6,669 pages; board CRC equal to the file's; PROGRAMN 0.80 ms after the reboot request; 8.22 s of board time at the typical flash times (erase 4.20 s, program 3.36 s, CRC 0.66 s) and 77.4 s at the maximum (erase 56.0 s, program 20.7 s) |
| crossings, seed 1 | 84 of 84 lines within their bounds; X3 sample phase 0.853 ns against 3.46 ns, with no clock route added (clk20 on a primary net), smallest 0.640 ns; X45 outputs hold 2.117 ns against 40 ns; X20 payload 5.911 ns against 80 ns |

## Runs before this one

`make release` of 022e98c, which differs from 8060967 only in `tb/top/run.py`, ran from 07:53
and was stopped at 08:38. Its four seeds gave the seed table above figure for figure
(place and route 20.8 to 26.5 minutes, less loaded), and kept state, four-state, gate-level
smoke and flash image passed. Two stages failed on the build of the top-level simulator:
the random-initial-value set and the rate set built it at once into the same folder, and
one found the other's precompiled header invalid while the other's compiler crashed
(`internal compiler error: Segmentation fault`). 8060967 builds under a lock on the folder;
two builds started a second apart in an empty folder then gave one build of 43 s and one
reuse. `make crossings` of 022e98c's seed 1 gave 84 of 84 lines, X3 0.853 ns.

The release of 18f4e4b (`runs/release-1.2-18f4e4b.md`) placed the sample-phase counter and
its dsp capture in a 3 x 3 region beside the sample PLL; seed 3 stayed in strict
legalisation for 29 minutes there.

## make ci

`make ci` on a fresh clone of 8060967 with an empty HOME: 10 passed, 0 failed, 13 minutes
beside the release run.

## Not checked

- The full-size update over UDP at the top level (`make tb-release`) was not run.
