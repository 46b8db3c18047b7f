# Engine and table port out of context with the read hold

| field | value |
|---|---|
| command | `make ooc UNIT=<unit>` for `detector_engine`, `engine_table`, `engine_complex_product` and `table_port_dsp` |
| commit | before: 5586a68, after: e976e49 (read hold) and 1f7e8ea (rounding) |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 |
| options | `synth_ecp5 -nowidelut`, `--out-of-context --freq 160 --placer static`, seed 1 |
| run time | 99 to 103 s for the engine, 20 to 39 s for the others |
| result | passed: every changed unit reaches 160 MHz, the engine at 168.92 MHz |

The read hold adds one flop to the engine table and one state to the dsp table port. With
that change alone the engine missed 160 MHz. Its worst path was not in the table but in the
demodulator, where the round-and-saturate of the complex product ran a 22-bit rounding add
and then the range compares in front of the output register:

```
Info:   clk-to-q  0.40  0.40 Source demodulator.sum_re_TRELLIS_FF_Q_3.Q
Info:    routing  1.02  1.41 Net demodulator.sum_re[18] (69,33) -> (70,35)
ooc: FAILED: clock clk reaches 152.23 MHz against 160.00 MHz
```

Before the change the engine passed with 1.0 % of margin, its worst path being the queue
read into the table's write register (6.19 ns). Both regions were that close to the target,
so the placement that the new netlist drew was enough to lose it.

The rounding now tests the range of the shifted sum beside an 18-bit increment of its low
bits, so only one short carry chain is left in that cycle. The function is unchanged. The
new form was compared with the old one on 440,030 sums (every sum near both rails and
random ones), and the engine cases of `tb/unit/engine` still equal the model in every bin.

| unit | before (5586a68) | read hold only (e976e49) | after (1f7e8ea) | worst path after |
|---|---|---|---|---|
| detector_engine | 161.63 MHz | 152.23 MHz | 168.92 MHz | ramp multiplier operand to product, 5.92 ns |
| engine_table | 202.35 MHz | | 187.58 MHz | queue read to the write register, 5.33 ns |
| engine_complex_product | 173.79 MHz | | 181.09 MHz | operand to product, 5.52 ns |
| table_port_dsp | 400.16 MHz | | 476.42 MHz | request synchronizer to the read strobe, 2.10 ns |

The engine uses 2,132 LUT4 after the change against 2,237 before, and the complex product
218 against 288. The read hold adds one flip-flop to the table and one to the port.

Not checked here: seeds other than 1, hold (nextpnr lists hold paths only where they fail),
and `sample_path` and `readout_top`, which change only by the new port and its connection and
were not run out of context. The complete image has not been placed and routed with the
change.
