# Gate-level smoke test of the top level

| field | value |
|---|---|
| command | `python3 tb/unit/gate/smoke.py --build build/release/gate/smoke --threads 4`, the gate-level stage of `make release` |
| commit | f2a074f (release 1.0, fresh clone, empty build folder) |
| tools | Yosys 0.69+post, Verilator 5.046 |
| options | the case `short` of `tests/cases/tb_short.json` (104,000 samples), netlist model built with `--threads 4` |
| run time | 55 min: synthesis 7.0 min, Verilator build 21.3 min, 26.8 min for the two passes and the model, beside the other release stages |
| result | passed, 60 of 60 checks |

The smoke test runs the case `short` of the top-level testbench on a netlist of
`readout_top`, synthesized with `synth_ecp5 -nowidelut` and flattened, with the project's
models for every primitive and Yosys's models for the rest. The script synthesizes again with
the parameters that `tb_top` gives `readout_top` (`GOOD_CYCLES` 2,500, `SAMPLES_PER_BIT` 200,
`PHY_RESET_CYCLES` 1,250), because the case cannot wait out 10 ms of PHY reset and 10 ms of good
clocks, builds the testbench of `tb/top/run.py` around the netlist and lets that script run and
check the case.

Every check passes on the netlist, the dsp reset included. The case now asks for that reset
with a write of the reset request register over UDP, so it reaches the netlist through its
pins, where the earlier run forced an internal net that the netlist does not keep.

```
tb_top: pass: module 7 nuller: 96877 of 96877 words equal
tb_top: pass: latency [2285] in every module, model 2285
tb_top: pass: probe_dsp1: reset request written with status 0, one dsp reset at [95006] between the send at sample 94038 and the reply at 95661, 0 forced
tb_top: pass: probe_dsp1: first dsp-space access 8 eth cycles after the reset ended
tb_top: pass: timestream: I and Q equal the model, 1024 values (0 datagrams differ, first [])
60 passed, 0 failed
```

| Run | Commit | Threads | Result | Time |
|---|---|---|---|---|
| earlier record | 96304ab+changes | 1 | 57 passed, 2 failed (forced reset lost) | about 3 h |
| release | f2a074f | 4 | 60 passed, 0 failed | 55 min |
| release design | fd951d7 (RTL of 01706e4) | 4 | 60 passed, 0 failed | 52 min |

In a trial on the netlist of 5586a68 with six simulation threads, the model ran the sample
path at about 200 samples per second, against 23 on one thread in the earlier record. The
release run took 26.8 minutes for two passes of 104,000 samples with four threads, on a machine
that also ran place and route and the coverage cases.

Not checked: the netlist after place and route (nextpnr's routed netlist), other cases on the
netlist, and timing in simulation, which the smoke test does not model.

The earlier record found four things to fix before the netlist would build with the testbench,
which still apply: kept top-level nets that `tb_top` probes, probed nets below the top renamed
with double underscores, an alias with the RTL's dimensions for the packed probe `samples`, and
Yosys's own gate model for the 34 tristate buffers (`$_TBUF_`).

## Release 1.0 (be7c087)

The gate-level stage of `make release` on a fresh clone of be7c087 passed 60 of 60 checks in
64 minutes (3,823 s), beside the other release stages. The netlist model now takes the
project's LUT4 model (`sim/ecp5/LUT4.v`) for every LUT of the netlist, as the gate stage
takes the project's model of each primitive it has; the build word's LUTs are among them.

## Yosys cell models (b9a0573)

The gate-level stage now takes Yosys's own simulation model of every cell type that Yosys
models, and the project's model only where Yosys declares the cell without behaviour
(DR-78). The netlist of `short` therefore runs every LUT on Yosys's `LUT4`, and the
project's `LUT4` is left out of the netlist model. The stage listed the model of each cell
type:

```
gate: $_TBUF_                 34  yosys /usr/local/share/yosys/simcells.v
gate: CCU2C                 9040  yosys /usr/local/share/yosys/ecp5/ccu2c_sim.vh
gate: DP16KD                 179  project sim/ecp5/DP16KD.v
gate: LUT4                 27603  yosys /usr/local/share/yosys/ecp5/common_sim.vh
gate: MULT18X18D             121  project sim/ecp5/MULT18X18D.v
gate: TRELLIS_FF           62668  yosys /usr/local/share/yosys/ecp5/common_sim.vh
```

The other project models in use were `DCSC`, `DELAYF`, `EHXPLLL`, `IDDRX1F` and `ODDRX1F`,
and `TRELLIS_DPR16X4` came from Yosys. The command was
`python3 tb/unit/gate/smoke.py --build build/release/gate/smoke --threads 3` in a worktree of
b9a0573 (the arbiter of DR-81 included, later commits change no RTL or gate flow), with three threads instead of the release's four,
on a machine whose load stayed between 14 and 17.

```
tb_top: pass: module 7 nuller: 96877 of 96877 words equal
tb_top: pass: latency [2285] in every module, model 2285
tb_top: pass: timestream: I and Q equal the model, 1024 values (0 datagrams differ, first [])
60 passed, 0 failed
```

| Run | Commit | LUT4 model | Threads | Result | Time |
|---|---|---|---|---|---|
| release 1.0 | be7c087 | project | 4 | 60 passed, 0 failed | 64 min |
| Yosys cell models | b9a0573 | Yosys | 3 | 60 passed, 0 failed | 66 min (synthesis 7.6, build 33.9, case 24.8) |

A netlist cell type without a model now stops the stage. This was seen on the release netlist
of be7c087 with `DP16KD` taken out of the model list (`gate: FAILED, DP16KD has no
behavioural model`). Not checked: the project's models of the seven cells that Yosys does not
model are still the only models of them, and they are not compared with the vendor's.
