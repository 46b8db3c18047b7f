# Timestream cases at decimation 256 to 2,048, multicast, and after resets

| field | value |
|---|---|
| command | `tb/top/run.py CASE` for `timestream_2048`, `timestream_multicast`, `timestream_resets`, `short` and `timestream`; `tb/unit/timestream/run.sh` (64 and 68), `planted_faults.py`; `make model-test`; `make ooc UNIT=timestream_decimator`, `make ooc UNIT=timestream_packetizer OOC_FREQUENCY=167` |
| commit | 69eb8b5 with the changes of 1a61513 and c83e56e (`+changes`) |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6, Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | two simulations at a time on a busy machine (load 10 to 20 on 15 cores) |
| run time | 59 min for `timestream_2048`, 34 min for `timestream_multicast`, 10 min for `timestream_resets` |
| result | the three new cases pass, and on the RTL before the fix `timestream_resets` fails its warm-up and drop register checks |

The warm-up flag of every datagram came from the sample-path status bit, which follows
module 0. After a dsp reset modules 1 to 7 open their frame 16 a hop before module 0, so a
timestream frame that starts at hop `c + 16` (with `c` held through the reset) was flagged in
all eight modules, although only module 0 had a warm-up window in it. The decimator now
counts each module's windows on a copy of the engine's reset. The drop register read the
count from the last header that the packetizer took, and an eth reset cleared it, so it read
0 until the next datagram. The count now crosses to eth in Gray code through a two-flop
synchronizer without reset (X43).

`timestream_resets` was first written with the eth reset in the middle of a frame's
datagrams, to drop them. The record showed that an eth reset restarts the start sequencer,
which resets dsp in the same sample, so the decimator is in reset when the FIFO closes and
counts nothing. The testbench now holds the packetizer's request low for 87,000 samples
(`+stream_hold_at`), which is the specification's other cause of a drop, and the eth reset
comes after the drops. The first multicast run stopped in its second pass because the ADC
model held at most 524,288 samples of codes, and that limit was raised to 2,097,152.

```
tb_top: pass: timestream warm-up: frame 384 carries the flag in modules [0] of [0, 1, 2, 3, 4, 5, 6, 7] ([0] expected)
tb_top: timestream drops: register 0 before the eth reset and 7 after it, headers [0] before frame 768 and [7] after it
tb_top: pass: timestream drops: frame 896 flags a drop (bit 6) in modules [1, 2, 3, 4, 5, 6, 7], one per datagram counted
tb_top: pass: timestream: every enabled module sends each frame once, counters [2048, 4096] ([])
tb_top: pass: timestream: I and Q equal the model, 4096 values (0 datagrams differ, first [])
  clk                                              160.00        166.78     4.2%  met
```

| figure | before (5586a68) | after |
|---|---|---|
| frame 384 of `timestream_resets`, modules with the warm-up flag | 0 to 7 | 0 |
| `0x0001_0036` just after the eth reset, headers carrying 7 | 0 | 7 |
| `timestream_resets` timestream checks failed | 3 (warm-up, drop register, drop flags) | 0 |
| `timestream_decimator` out of context, 160 MHz target | 173.8 MHz | 166.8 MHz |
| `timestream_packetizer` out of context, 167 MHz target | 190.3 MHz | 190.4 MHz |
| decimator LUT4 and FF | 640 and 642 | 654 and 698 |

The before column of `timestream_resets` comes from an earlier 295,000-sample version of
the case (42 passed, 19 failed). It ended before the restart that follows the eth reset, so
the DAC words of its last 3,000 samples failed in both trees (16 checks), and that version
gave 45 passed, 16 failed on the fixed RTL. The first count of windows through the
module-index mux reached only 151.0 MHz out of context, and one count per module fixed it.

| case | samples | checks | result | run time |
|---|---|---|---|---|
| timestream_2048 | 1,601,000 | 57 | passes, frames 2,048 and 4,096 | 3,525 s |
| timestream_multicast | 814,000 | 57 | passes, frames 256 and 512, then 1,024 and 2,048, to 01:00:5E:01:02:03 | 2,036 s |
| timestream_resets | 320,000 | 61 | passes | 610 s |
| short | 104,000 | 59 | passes | 208 s |
| timestream | 421,500 | 57 | passes | 845 s |

The unit testbench passes 28 checks at 64 and at 68 detectors and catches 14 of 14 planted
faults. It gained a second dsp reset 16 hops before a frame start, a read of
`status_stream_dropped` in the first eth cycle after an eth reset and a fault of 20 cycles
between two window openings. The last was added because planted fault 3 (flags sampled only
at window openings) was missed once the window openings took the warm-up, since the only
short fault of the run lasted a whole hop. Planted faults 7 and 8 give every module the
warm-up of module 0 and show the drop count in Gray code. `make model-test` passes 74 tests,
and its rewritten warm-up test fails on the model before the fix.

Not run: the complete image through synthesis and place and route, a second seed of either
unit, the gate-level smoke test, and the new cases at 68 detectors. `timestream_2048` and
`timestream_multicast` ran on a simulator built before a comment in the decimator was
reworded.
