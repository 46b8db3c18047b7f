# Release 1.2: make release of b3b8617 on a fresh clone

| field | value |
|---|---|
| command | `git clone` of main at b3b8617, `build/` linked to an empty folder, `make release` |
| commit | b3b8617 (68 detectors per module, configuration flash, small sync resets in logic, build word b3b86177) |
| machine | `chip` kind, 15 cores, 48 GB, with `make ci` of the same commit and other simulations beside it |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0, rsvg-convert 2.60.0 |
| options | placer static, floorplan `flow/floorplan.py`, seeds 1 (committed), 2, 3, 4, no `--timing-allow-fail`, 150-minute limit a seed |
| run time | 114 minutes, from 08:43 UTC on 2026-12-23 |
| result | 42 release checks passed, 1 failed: the routed crossing check (82 of 84 lines) |

## Seed table

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     175.5      186.4      177.0      172.3
$glbnet$clk25$TRELLIS_IO_IN                       128.5      120.6      112.2      112.7
$glbnet$clk_dsp                                   136.7      126.7      127.0      129.3
$glbnet$clk_eth                                   135.1      131.4      133.0      137.9
$glbnet$clk_sdram                                 127.9      143.2      123.8      147.0
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   153.5      148.1      147.3      152.9
clk20                                             989.1      984.3      931.1      984.3
clk_dac                                           126.5      117.3      123.3      124.4
ref_10mhz$TRELLIS_IO_IN                           839.6      768.6      839.6      631.3
hold violations                                        0           0           0           0
timing met                                           yes         yes         yes         yes
TRELLIS_COMB used                                  55834       55834       55834       55834
TRELLIS_FF used                                    64599       64599       64599       64599
DP16KD used                                          184         184         184         184
MULT18X18D used                                      121         121         121         121
routing (min)                                       13.3         9.5         8.7         8.3
place and route (min)                               34.6        34.6        32.0        32.2
* committed seed, ! below target
release timing: met (committed seed met, 3 of 3 other seeds met)
```

Targets: adc_bit 140.02, local 25, dsp 120, eth 125, sdram 100, eth_rx 125, dac 40 MHz.
Every seed left strict legalisation within minutes (DR-109). The worst dsp path of seed 1 is
the snapshot capture's write enable logic (7.31 ns), no longer a reset or slot copy; eth is
set by the parser's `request_ready` to the bridge's stream registers (7.40 ns).

## Other stages

| stage | result |
|---|---|
| random initial values | 20 unit testbenches and `short`, `short_64`, `sdram_reset`, `flash_update` on seeds 2 and 3, all passing |
| four-state | 51 passed, 0 failed, 1,065 s |
| gate-level smoke | 63 passed, 0 failed, 2,347 s |
| rates | nulling 544 of 544, worst -58.5 dB, median -81.4 dB, spur -64.0 dB; 64 MB snapshot 16,777,216 words, 0 wrong, 419.5 ms, refresh gap 12.81 us; 4,882 datagrams/s, 24.76 Mbit/s; readback 8.91 M words/s |
| coverage | 97.4 % (5,472 of 5,619 lines) over 37 cases, 5,079 s, every case passing |
| bitstream | 1,708,222 bytes compressed |
| flash image | 28 checks passed; copies differ in block RAM 174 only (role words 0x06d1b, 0x392e4); jump to 0x340000; primary 1,708,478 bytes, CRC 201829e1, build word b3b86177 |
| full-size update | 29 passed, 0 failed; 6,674 pages; PROGRAMN 0.80 ms after the reboot request at the typical and the maximum flash times |
| crossings, seed 1 | failed: 82 of 84 lines; X3 sample phase (clk20 to dsp) 3.4 % over its bound, X45 outputs hold not measured (its registered source is not named in the table) |

## Not checked

- The crossing failures were not fixed or run again.
- The board times of the full-size update, the time to the first ramp and the latency
  figures of the coverage stage were not copied into this record.
