# Slot alignment and DAC phase faults read over UDP

| field | value |
|---|---|
| command | `python3 tb/top/run.py status_faults --build build/tb_top`, the same with `--reuse --plant fault_not_sticky`, and `python3 tb/top/run.py short --build build/tb_top` |
| commit | e4083a8 with the flag hold check of the commit that adds this record (`+changes`) for the last runs, earlier forms of the testbench for the first two |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6 |
| options | seed `+verilator+seed+5`, good time 2,500 local cycles, one simulation at a time |
| run time | status_faults 162 s, short 179 s |
| result | `status_faults` passes 57 checks, `short` passes 60 checks, and the planted fault fails two checks of `status_faults` |

Every sample-path clock comes from the one sample PLL, whose dividers share a VCO, so a
disturbance of the FCO pin moves the slot counter, the DAC parity and the dsp slots
together. `tb_top:faults` shows this for a clock stop, where neither alignment flag
changes. A fault that these two checks report needs one capture of the sample phase to
disagree with the others, and no pin reaches one capture alone. The case therefore holds
one capture register over one clock edge, so that it takes a step of the sample phase one
cycle late, as it would after a clock edge that arrives late at that register. The slot
counter's `captured` is held over one dsp edge after sample 70,000, and the DAC parity's
`captured` over one dac edge after sample 85,000. The host reads the lane training,
alignment and sticky status registers 2,000 samples before each fault and 100 samples
after it, writes the other sticky bits with 1, and then the fault's own bit.

The first run held each register with `force x = x`. Verilator evaluates that force
continuously, so it followed the register and nothing happened. Neither flag rose and both
sticky checks failed, which shows that the checks fail when a fault does not reach the
register. The testbench now forces a copy taken before the edge and releases it at the
next falling edge. Verilator then shows the register's own value again, so the step is
seen one cycle late.

```
tb_top: FAIL: slot: after the fault lane training, alignment and sticky status read ['101ff', '3', '0'], ...
tb_top: FAIL: dac: after the fault lane training, alignment and sticky status read ['101ff', '3', '0'], ...
53 passed, 4 failed
```

In the second run both faults reached their sticky bits, but the slot slip moved the DAC
words of samples 70,003 to 70,005 and 70,008 to 70,009 by one sample (every module, except
at 70,008, where only modules 4 to 7 moved). Each of these words is the model's word of
the sample before. Every word from 70,010 to 100,000 equals the model, and the latency stays 2,285
samples, so the slip leaves no lasting effect in the loop. The case now leaves samples
70,003 to 70,009 out of the compare (`not_compared` in the case, read by `tb/top/run.py`).
The DAC parity slip moves no word, because the output registers take their slot bit from
the dsp domain and the parity only feeds the check.

```
tb_top: FAIL: module 0 nuller: 92880 of 92884 words equal, first mismatch at sample 70003: got 4728, expected 5105
tb_top: pass: latency [2285] in every module, model 2285
41 passed, 16 failed
```

```
tb_top: pass: slot: the slot alignment fault flag rose once, stayed up at least 2 samples and fell within eight samples of the fault (level, sample: [(1, 70000), (0, 70004)])
tb_top: pass: slot: after the fault lane training, alignment and sticky status read ['101ff', '3', '1'], the sticky bit 1 survives a write of the other bits and clears on a write of 1 (['6', '1', '1', '0']; expected ['101ff', '3', '1', '6', '1', '1', '0'])
tb_top: pass: dac: the DAC phase fault flag rose once, stayed up at least 3 samples and fell within eight samples of the fault (level, sample: [(1, 85002), (0, 85007)])
tb_top: pass: dac: after the fault lane training, alignment and sticky status read ['101ff', '3', '4'], the sticky bit 4 survives a write of the other bits and clears on a write of 1 (['3', '4', '4', '0']; expected ['101ff', '3', '4', '3', '4', '4', '0'])
```

| figure | first run | second run | last run |
|---|---|---|---|
| slot alignment flag after the slip | never rose | samples 70,000 to 70,004 | samples 70,000 to 70,004 |
| DAC phase flag after the slip | never rose | samples 85,002 to 85,007 | samples 85,002 to 85,007 |
| sticky status after the slot and the DAC fault | 0 and 0 | 1 and 4 | 1 and 4 |
| DAC words that differ from the model | none | 5 samples in each module | 7 samples not compared, none |
| checks passed, failed | 53, 4 | 41, 16 | 57, 0 |

The planted fault `fault_not_sticky` clears the sticky bits in the replies read after the
faults, and both sticky checks fail on it (51 passed, 2 failed, without the four checks
that only a full run makes).

The live alignment bits are held low for only 16 dsp or 8 dac cycles, so no read over UDP
can catch them low. Their fall and rise are taken from the testbench log instead. The force
relies on Verilator's release, and Icarus, which keeps a released value until the next
edge, would make the step two cycles late. A clock glitch on the dsp or dac clock net itself
was not modelled, so the effect of such a glitch on the DAC output registers is not shown.
The window of seven samples was taken from the run, not derived from the RTL. The gate-level
netlist and the other top-level cases were not run again.
