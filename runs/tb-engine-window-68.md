# Engine window at 68 detectors

| field | value |
|---|---|
| command | `bash tb/unit/engine/run.sh`, then `python3 tb/unit/engine/plant.py --build build/engine/plant --nco rtl/dsp/tables/nco.hex 23` |
| commit | 7a9b849 (the engine files are those of 47f2c5f) |
| tools | Verilator 5.046 |
| options | none |
| run time | 57 s for the unit testbench, 14 s for the planted copy |
| result | passed: every contribution inside its window at 64 and 68 detectors, and the copy one stage too deep fails |

The engine testbench now checks every contribution against the latest window of its module
and fails it if it lands in cycle 180 or later, counted from 0 at the cycle after the
trigger. It prints the latest window cycle seen and the pipeline depth, which is that cycle
plus one, less two cycles per detector. The engine's nine multipliers now keep their operand
and product registers inside the blocks, in the cycles of the fabric registers they
replaced, so the depth is the same as in release 1.0.

```
detectors68: latest contribution at window cycle 166 of 180, pipeline depth 31 of 44
PASS detectors68.window (21573 compared)
random: latest contribution at window cycle 158 of 180, pipeline depth 31 of 52
```

The testbench passed 84 of 84 checks, every word of every bin equal to the model.

## Failing copy

`plant.py` fault 23 passes every engine output through 14 more registers, with every word
kept. At 68 detectors the last contribution then lands in cycle 180, one past the window,
and the window check fails on the first late contribution:

```
detectors68: latest contribution at window cycle 180 of 180, pipeline depth 45 of 44
FAIL detectors68.bins (298 of 347 differ, first: window at 26718 (module 0): bin 154 component 2 differs)
FAIL detectors68.timing (304 of 21566 differ, first: cycle 25554: contribution of module 1, bank bits 2)
FAIL detectors68.window (304 of 21566 differ, first: cycle 25554: contribution of module 1 at cycle 180 of its window, limit 179)
6 passed, 3 failed
```

The same copy built by hand with 13 registers instead of 14 passes all 9 checks, with the
last contribution in cycle 179 and a depth of 44, so the check sits exactly at the window's
edge.

| copy | latest window cycle | depth | window check |
|---|---|---|---|
| engine as committed | 166 | 31 | passes |
| 13 more output registers | 179 | 44 | passes |
| 14 more output registers (fault 23) | 180 | 45 | fails |

Not checked here: the synthesis banks' own use of a contribution in the last window cycle,
which `tb/unit/synthesis` and the top-level cases cover with the engine as committed, not
with a deeper one. The other planted faults of `plant.py` were not run again for this record.
