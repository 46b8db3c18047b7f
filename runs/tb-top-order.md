# Order of a table read after a table write

| field | value |
|---|---|
| command | `python3 tb/top/run.py CASE --build build/tb_top` for `order`, `registers` and `short`, `make unit JOBS=1`, `make pack`, `python3 tb/unit/engine/plant.py` and `tb/unit/control/planted_faults.py` for the new faults |
| commit | 1f7e8ea with the testbench of 29e55ee (`+changes`), simulator key 260bb11bf5a1c821 |
| tools | Verilator 5.046 (`--binary --timing`), Python 3.11.7 |
| options | seed `+verilator+seed+5`, as in `tb/top/run.py` |
| run time | 208 s (`order`), 845 s (`registers`), 196 s (`short`), 53 s (engine unit) |
| result | passed: `registers` 57 of 57, `order` 52 of 52, `short` 59 of 59 |

`tb_top:registers` had failed one check. A request that wrote a detector field and read it
back got the old value in 2 of its 122 pairs (`read_after_write0`, operation 3 at 0x0208:
read 0x00000000, expected 0x0BAD0041). The write had been strobed during the module's engine
window, so it waited in the table queue until the window's last table read, while the read
took the table's host port at once.

The engine table now registers a hold flag, high while a write is queued or about to land,
and the dsp table port keeps a read in a new wait state until the flag is low. Writes, the
queue and the window are unchanged, so the model and the DAC words are too. An assertion
in the engine table stops the simulation if a host read meets a queued write.

The new case `order` cycles 61 operation pairs per request over the eight modules, so that
some writes fall in their module's window. The testbench records each write with its window
(from the engine's window marker) and whether it was queued (the hold flag three cycles
after the strobe), and each read with the cycles it waited at the port.

```
tb_top: write_then_read: 10 pairs in the window, 0 queued behind another module's write, 112 direct
tb_top: pass: write then read of one field inside the engine window: 10 of 10 reads return the new value, 9 of them held (0 to 81 dsp cycles, limit 165)
tb_top: pass: read then write of one field inside the engine window: 5 of 5 reads return the old value (held 0 to 0 dsp cycles behind earlier writes), and 61 of 61 reads in the next request the new one
tb_top: pass: write in the engine window, then a read of another module: 4 of 4 reads return that module's value, 4 of them held until the queue drained (40 to 67 dsp cycles)
```

A held read keeps the next operation back until the queue has drained, so in these requests
no write ever queued behind another module's write. One window write landed before its read
arrived, because it came at the end of the window.

The checks were run on a copy of the RTL with the flag tied low and the assertion removed,
which behaves as the design did before. With the assertion left in, the copy stopped at the
first read (`host read of 1a02 overtakes a queued table write`) and failed 28 of 49 checks.

| check | before (flag tied low) | after |
|---|---|---|
| `registers`, write and read pairs returning the new value | 120 of 122 (recorded run) | 122 of 122 |
| `order`, write then read inside the window | 3 of 10, none held | 10 of 10, 9 held |
| `order`, write then read outside the window | 109 of 112 | 112 of 112 |
| `order`, read of another module behind a window write | 5 of 5, none held | 4 of 4, all held |
| `order`, checks failed | 4 of 52 | 0 of 52 |
| engine case `order`, reads with the last value written | 326 of 375 | 375 of 375 |
| `tb_table_handshake`, reads behind queued writes | 32 wrong, 131 strobed past a queued write | 0 and 0, 56 held |

The engine and handshake testbenches keep these faults in their planted lists
(`reads overtake queued writes` and `reads held for ever` in `tb/unit/engine/plant.py`,
`read let past a queued table write` in `tb/unit/control/planted_faults.py`), and each
fails its check. In the same engine run the older fault `gain cut to three bits` was
reported missed, because its original text no longer occurs in the engine table since the
gain was clamped to 14.

`make unit JOBS=1` passed all 17 unit testbenches in 22.7 min, among them `tb/unit/engine`
(73 checks, the 8 of case `order` included) and `tb/unit/control` (`tb_table_handshake` 48
checks). `make pack` synthesized and packed the whole design (47,561 LUTs, 179 block RAMs,
121 multipliers, 144 of 144 I/O cells checked).

Not checked here: the longest hold that the specification allows (165 dsp cycles) needs a
read right behind the first write of a window, which the bridge's spacing of about 33 dsp
cycles per operation does not produce at the pins. The engine testbench, whose host strobes
every 6 cycles, reached 124 cycles. The other top-level cases, the gate-level smoke test and
the complete image's place and route were not run with the change.
