# SDRAM read capture at both ends of the read window

| field | value |
|---|---|
| command | `bash tb/top/run.sh sdram_read_timing`, and the same for a copy with four other board delays (`sdram_read_edges`, not committed) |
| commit | 278bdac (1.0 controller, pin clock at 6.5 ns) and the merge of the controller fix with the figures of the commit that adds this record (pin clock at 6.0 ns, `+changes`) |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6 |
| options | seed 5, one simulation per variant |
| run time | 70 to 101 s per variant |
| result | passed at both ends on both designs (93 passed, 0 failed), and the readback fails 10 ps beyond either end |

## What the case does

`tb_top:sdram_read_timing` captures 2 pages of modules 0 to 3 and reads them back in four
block reads of 256 words, once per variant. The testbench wires the SDRAM pins without
delay, so the SDRAM model delays its read data by a board delay `B`, drives it from
`B + tAC` after the clock edge that precedes the word, and drives a random word from
`B + tOH` after the word's own edge. The variants set `B` so that the word's valid window
sits at the earliest and at the latest that the SDRAM budget of the interface timing
budgets allows.

At a pin clock phase `p` the input register takes the word four `clk_sdram` cycles after
the read command, `10 - p` after the pin clock edge that follows the word's own. In the
simulation the read hold margin is therefore `p - 10 + B + tOH` and the read setup margin
`20 - p - B - tAC`. To make these equal to the budget's slack, `B` takes in every figure
that the budget charges to the path, with the input register's hold or setup and the skew
between the two clocks counted as a shift of the data.

| end | `B` (ns) | made of | margin in the simulation (ns) | budget slack (ns) |
|---|---|---|---|---|
| earliest (read hold), `p` = 6.0 | 3.321 | clock out 2.558, traces 0.6, input buffer 0.921, route 0, less IREG hold 0.258 and skew 0.5 | 1.821 | 1.82 |
| latest (read setup), `p` = 6.0 | 6.123 | clock out 2.936, traces 1.2, input buffer 0.970, route 0.2, IREG setup 0.317, skew 0.5 | 1.877 | 1.88 |
| earliest, 1.0 budget, `p` = 6.5 | 1.160 | clock out 2.56, traces 0.6, less the assumed pin hold 2.0 | 0.16 | 0.16 |
| latest, 1.0 budget, `p` = 6.5 | 7.200 | clock out 5.0, traces 1.2, assumed pin setup 1.0 | 0.30 | 0.30 |

tAC is 6.0 ns and tOH 2.5 ns in every variant, the data sheet ends that the model and the
budget assume. The model's random word between them stands for every part whose output
changes anywhere in that range. The controller fix adds no read-delay register, because
both read paths keep more than 1.8 ns at the new phase, so no register setting goes with
either end.

## Results

| run | design | variant | words read back equal | result |
|---|---|---|---|---|
| `sdram_read_timing` | 1.0, `p` = 6.5 | `B` 1.160 and 7.200 ns | 1,024 of 1,024 each | 93 passed, 0 failed |
| `sdram_read_timing` | fix merged, `p` = 6.0 | `B` 3.321 and 6.123 ns | 1,024 of 1,024 each | 93 passed, 0 failed |
| `sdram_read_edges` | fix merged | hold end less 1.830 ns (margin -9 ps) | 4 of 1,024 | failed |
| `sdram_read_edges` | fix merged | hold end less 1.810 ns (margin +11 ps) | 1,024 of 1,024 | passed |
| `sdram_read_edges` | fix merged | setup end plus 1.885 ns (margin -8 ps) | 0 of 1,024 | failed |
| `sdram_read_edges` | fix merged | setup end plus 1.865 ns (margin +12 ps) | 1,024 of 1,024 | passed |

```
tb_top: case sdram_read_edges, variant 0: {'sdram_board_delay_ps': 1491, 'sdram_access_ps': 6000, 'sdram_output_hold_ps': 2500}
tb_top: FAIL: snapshot_read: 1024 words read back equal those written into the SDRAM (1020 differ)
tb_top: case sdram_read_edges, variant 2: {'sdram_board_delay_ps': 8008, 'sdram_access_ps': 6000, 'sdram_output_hold_ps': 2500}
tb_top: FAIL: snapshot_read: 1024 words read back equal those written into the SDRAM (1024 differ)
183 passed, 2 failed
```

Four of the 1,024 words still matched at the hold end, which was not looked into. Every
other check of the four edge runs passed.

The edge runs show that the simulated window ends where the arithmetic above puts them,
to within 20 ps, so the capture edge, the CAS latency and the pin clock phase of the PLL
model are those that the budget assumes.

## What this does and does not show

The simulation has no routed delays. Every nanosecond of the margins above is the budget's
own arithmetic fed into the model, and the case confirms only the reference points of that
arithmetic in the RTL: which `clk_sdram` edge captures a read word, the CAS latency, the
readback path behind the input registers and the pin clock phase set in `local_pll`. It
does not show that the input registers are placed in the I/O cells, the real delays of the
clock and data pins, the skew between the two global clocks, board loading, or that a
fitted part meets tAC and tOH. Those rest on the budget and its marked assumptions.
