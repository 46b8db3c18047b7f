# Top-level cases at 68 detectors

| field | value |
|---|---|
| command | every case of `make tb-long` and `make rate-network`, three at a time, longest first, through `run_one` of `flow/run_tests.py` (same stages and stamps), and `make ci` |
| commit | 195e3a8 for the long and rates cases (3f04bac added only `tests/cases/steady_64.json` during the run), 8757a99 for `make ci` |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6 |
| options | seed 5, JOBS=3 |
| run time | 06:24 to 07:50 UTC for the 23 cases, longest `timestream_2048`; `make ci` 7 min 13 s |
| result | every long case and `rates` passed at 68 detectors, latency 2,285 samples in every module of every case; `make ci` failed flow-test (fixed in bc6c16f and d9fb20e, not yet rerun) |

| case | checks | case | checks |
|---|---|---|---|
| dco_sweep | 277 | timestream_2048 | 58 |
| timestream_multicast | 58 | registers | 59 |
| timestream | 58 | timestream_resets | 62 |
| drift | 113 | faults | 63 |
| rates | 60 | multicast | 54 |
| resets | 68 | snapshot_commands | 58 |
| ref_loss | 48 | access_fault | 51 |
| clock_stop | 47 | snapshot | 61 |
| errors | 65 | reset_adc_bit | 52 |
| long | 46 | order | 52 |
| status_faults | 57 | powerup | 46 |
| power_replay | 49 | short (CI) / short_64 (CI) | 63 / 60 |

```
tb_top: pass: identify: build format 0144, 68 detectors, protocol 1 (00010144)
tb_top: pass: timestream: enabled slots 64 to 67 carry I and Q in every module (modules without: [])
tb_top: timestream: 2 frames in 3.277 ms, 4882 datagrams/s, 24.76 Mbit/s on the wire
tb_top: timestream drops: register 0 before the eth reset and 8 after it, headers [0] before frame 768 and [8] after it
```

At decimation 128 the `rates` case measures 4,882 datagrams/s and 24.76 Mbit/s at the RGMII
pins (23.5 Mbit/s at 64 detectors). In `timestream_resets` the hold now drops all eight
datagrams of frame 768 (seven at 64), because the FIFO holds 14 bodies of 142 words against
15 of 134. The carrier check of `short` failed once on a window taken before module 7's
upper entries were loaded (slots 64 to 67 at -7.9 to -9.8 dB), and passes on samples 72,000
to 88,384. The registers window was moved to full ramp and checked again with `--reuse`.

`make synth` in that CI run: 47,945 LUT, 63,416 FF, 180 of 208 EBR, 121 MULT18 (179 EBR
at 64). Not checked: `make ci` after the parser fix, mutation, the cases after bc6c16f
(tb_top default written as a number, same design), place and route at 68.
