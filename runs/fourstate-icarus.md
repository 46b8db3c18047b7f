# Four-state run of the top level in Icarus

| field | value |
|---|---|
| command | `make fourstate`, then `python3 flow/fourstate.py --plant phy_reset` |
| commit | a93e7c0 |
| tools | Icarus Verilog 13.0, Verilator 5.046, Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | the `tb_top` parameters of `readout_top` (`GOOD_CYCLES` 2,500, `SAMPLES_PER_BIT` 200, `PHY_RESET_CYCLES` 1,250) |
| run time | 2,470 s (41 minutes) for 1.66 ms of board time on a machine with a load average near 22 on 15 cores, and 2,236 s for the plant |
| result | passed, 36 of 36 checks, and the planted PHY reset fault is caught |

Icarus stopped on two constructs before it reached the top level. The analysis split kept its
pipeline controls in an unpacked array of structures and cleared `valid` by member select in
its reset, on which Icarus 13 aborts (`elab_expr.cc:2677: failed assertion`). The sample path
interleaved the bank words with a variable index into a packed array inside `always_comb`,
which Icarus rejects ("Array index expressions must be constant here"). The controls are now a
packed array whose reset clears `valid` through a function, and the interleave is a generate
loop. The FFT core needed no change: Icarus compiles it, and its forward unit testbench passes
24 of 24 checks in Icarus.

The rewrite (32a7b7e) was checked against the commit before it (5586a68) in Verilator. Each unit
testbench was built a second time with a port dump bound into `fft_r22sdf`, `analysis_split`
and `sample_path`, and every dump, log and capture below is equal line for line apart from
paths and run times.

| run | before | after |
|---|---|---|
| `tb/unit/fft/run.sh` | 58 passed, 0 failed | 58 passed, 0 failed |
| `tb/unit/analysis/run.sh` | 127 passed, 0 failed | 127 passed, 0 failed |
| `tb/unit/sample_path/run.sh` | 3 passed, 0 failed | 3 passed, 0 failed |
| port dumps (15 files, FFT outputs, split bin writes and reads, sample path outputs) | 553,461 lines | equal |
| `tb_top:short` | 59 passed, 0 failed | 59 passed, 0 failed |
| `tb_top:short` DAC captures, PHY logs, records, SDRAM and IRIG-B records, vectors | 1,634,627 capture lines per pass | equal |
| `make ooc UNIT=analysis_bank`, 160 MHz | 178.03 MHz, 2,131 LUT4, 1,320 CCU2C, 6,595 FF | 189.86 MHz, 2,128 LUT4, 1,320 CCU2C, 6,595 FF |
| `synth_ecp5` of `sample_path` | 20,310 LUT4, 7,913 CCU2C, 53,820 FF, 162 EBR, 121 MULT18 | 20,285 LUT4, 7,924 CCU2C, 53,820 FF, 162 EBR, 121 MULT18 |

The synthesis bank holds no changed code and was not run again (175.99 MHz before). The
sample path was synthesized but not placed out of context, because its interleave is wiring
and its only changed logic is the split, which the analysis bank run times.

The run starts every register without a reset or an initial value at X, and every memory
without an initial value. The sequencer reached step 8 at 1,308.5 µs and the outputs were
allowed at 1,408.7 µs. Every watched output was known from configuration, except the LEDs,
which have no reset and take their value at the first eth clock edge:

```
fourstate: pass: event dac_release at 356.607 us
fourstate: pass: event dsp_release at 1308.518 us
fourstate: pass: dac_data known from 0.000 us, required from configuration (0.000 us), 4659 changes
fourstate: pass: led known from 0.148 us, required from eth_release (163.852 us), 6 changes
fourstate: pass: sdram_cs_n known from 0.000 us, required from sdram_release (163.860 us), 339 changes
```

The board answered the ARP request and both register requests. After step 8 the DAC words
changed 4,658 times, 3,748 of them away from midscale, so words from the sample path reached
the pins.

The check was run once on a copy of the design in which the PHY reset register of
`ethernet_link` (`phy_reset_n`) lost its reset. Only that output failed:

```
fourstate: FAIL: phy_reset_n known from 173.844 us, required from configuration (0.000 us), 1 changes
35 passed, 1 failed
fourstate: plant phy_reset caught: failed phy_reset_n, expected phy_reset_n
```

The run takes far longer than two minutes, so it stays out of CI. `flow/tests/test_fourstate.py`
runs in CI and shows the port check and the judgement failing on a missing output, an output
known late or unknown at the end, a run without its end line, DAC words that stay at midscale,
and a design that Icarus cannot compile.

Not checked here: a timestream datagram (the first one at the default decimation of 512
would come 6.5 ms after the warm-up), an SDRAM capture or readback (DQ stays released), a
decoded IRIG-B input (held low), clock offsets and DCO phases other than those of the models,
and resets after power-up. Icarus warns that `prototype.hex` and `nco.hex` are longer than
their arrays, which the design reads in part on purpose.

## Release 1.0 (be7c087)

The four-state stage of `make release` on a fresh clone of be7c087 passed 36 of 36 checks in
2,088 s (35 minutes), with every watched output also in the port list of the release netlist.
The planted PHY reset fault was not run again in that release run.
