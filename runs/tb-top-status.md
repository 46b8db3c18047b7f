# Status registers and the requested dsp reset

| field | value |
|---|---|
| command | `python3 tb/top/run.py CASE --build build/tb_top` for `short`, `registers`, `resets`, `reset_adc_bit` and `faults`, `bash tb/unit/control/run.sh verilator`, `make ooc UNIT=control_top`, `make ooc UNIT=fault_hold`, `bash flow/lint.sh`, `make synth` |
| commit | 9e9fa25 for the results below, e4de654 and dfdef38 for the first runs |
| tools | Verilator 5.046, Yosys 0.69+post, nextpnr-0.11.1, Python 3.11.7, NumPy 2.4.6 |
| options | seed `+verilator+seed+5`, good time 2,500 local cycles, as in `runs/tb-top-ethernet.md`, two simulations at a time |
| run time | short 254 s, registers 965 s, resets 371 s, reset_adc_bit 290 s, faults 483 s, control testbenches 75 s, control_top out of context 36 s, synthesis 391 s |
| result | every case passes except the listed miss of `registers` (1 of 57, a read after a write in one request) |

The case `short` now asks for its dsp reset with a write of 1 to the reset request register
(`0x0002_0008`) at the head of a request that carries 121 probe writes, instead of forcing
the sequencer's request net. The sequencer left step 8 when the write arrived, held dsp in
reset for 64 samples while it wrote the ADC test mode off again, and was back at step 8 with
the first access 8 eth cycles after the release. Every probe write behind the request got
status 1 until then and none got 4, and each ran exactly once when retried. Every DAC word
of every module still equals the model, so the latency is 2,285 samples before and after
the reset.

```
tb_top: sequencer at step 6 at sample 95006
tb_top: sequencer at step 8 at sample 95071
tb_top: first dsp access 8 eth cycles after the reset ended at sample 95071
tb_top: probe_dsp1: statuses in order 16 x 1, 105 x 0
tb_top: pass: latency [2285] in every module, model 2285
tb_top: pass: status_adc_bit_reset: lane training 000100ff, alignment 3, sticky status 2 and 2 after a clear (adc_bit_reset: 000100ff, 3, 2, 2; statuses [0, 0, 0, 0, 0])
tb_top: pass: status_clock_stop: lane training 000201ff, alignment 3, sticky status 2 and 0 after a clear (clock_stop: 000201ff, 3, 2, 0; statuses [0, 0, 0, 0, 0])
```

A requested reset drops `sample_path_ready`, so the fault state machine goes to Hold and
forces the DACs to midscale two samples after the dsp reset. That can clear the last word
that the model still expects from before the reset, so the testbench now records the forced
midscale together with the dac resets, and the compare expects midscale inside it and skips
two words at its start (63 samples in `short`).

The first `reset_adc_bit` run passed, but its log showed the lane retrain passing steps 2,
3 and 4 in one sample. The retrain held adc_bit and dac in reset for a single eth cycle, and
step 3 could take a ready flag from before that reset. Step 2 now lasts at least 125 cycles
(1 µs), which the start and restart paths always exceeded. The first `faults` run failed
`status_clock_stop`, which expected the slot alignment bit set after the clock stop. Neither
alignment flag changed through the stop and relock, because the sample PLL restarts all its
output dividers together, so the expectation was wrong and now reads 2 (lanes not trained
during the retraining).

A copy of the RTL whose sequencer ignores the dsp request ran `short`. The check first
stopped with a `NameError` when it found no reset, which 9e9fa25 fixed, and then failed three
checks. The planted fault `status_sticky` (`--reuse --plant`) fails the status check of
`faults`.

```
tb_top: FAIL: probe_dsp1: reset request written with status 0, one dsp reset at [] between the send at sample 94038 and the reply at 95692, 0 forced
tb_top: FAIL: probe_dsp1: the writes after the request refused with status 1 until the sequencer released the dsp domain, then done ([0])
tb_top: FAIL: probe_dsp1: first dsp-space access None eth cycles after the reset ended
52 passed, 3 failed
```

| figure | before (5586a68) | after (9e9fa25) |
|---|---|---|
| dsp reset of `short` made by | forced sequencer request | register write over UDP |
| dsp held in reset in `short` | 1,200 samples | 64 samples |
| probe statuses in `short` | 122 x 0, 22 x 4, 100 x 0 | 16 x 1, 105 x 0 |
| first dsp access after the release | 5 eth cycles | 8 eth cycles |
| checks of `short`, `reset_adc_bit`, `faults` | 59, 49, 59 | 60, 52, 62 |
| control_top out of context, clk_local and clk_eth | 182.52 and 195.27 MHz | 177.30 and 191.94 MHz |
| control_top LUT4, CCU2C, FF | 459, 85, 364 | 566, 89, 456 |

The control testbenches pass (32, 30, 46 and 44 checks), and `tb_start_sequencer` sets each
sticky bit from its input and runs both requests and a request during a restart.
`fault_hold` reaches 470 MHz alone. The gate-level smoke test was not run, and
`tb/unit/gate/smoke.py` calls `run.top_copy`, which `tb/top/run.py` does not define. The
cases `dco_sweep`, `clock_stop`, `ref_loss`, `powerup`, `long`, `timestream`, `drift`,
`errors`, `rates` and `snapshot` were not run again. No top-level case shows a slot alignment
or DAC phase fault after power-up, so those two sticky bits are seen set by a fault only in
the unit testbench. The complete image synthesizes (`utilization: 47737 LUT, 63313 FF, 179
EBR, 121 MULT in the flattened netlist`) and was not placed and routed.
