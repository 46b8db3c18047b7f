# Release 1.0

| field | value |
|---|---|
| command | `make release` on a fresh clone of be7c087 with an empty build folder |
| commit | be7c087 |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0 |
| machine | `chip` kind, 15 cores, 48 GB |
| run time | 101 minutes, its stages side by side |
| result | passed, 8 of 8 release checks: every clock met with hold on all four seeds, crossings 80 of 80, bitstream, coverage, gate-level smoke test, four-state run and random initial values |

Three earlier runs of `make release` decided the fixes in this release. They are described
under "Earlier release runs" below.

## Place and route

Seed table of be7c087 (`flow/seed_table.py`, `build/release/seeds.txt`):

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     159.0      142.4      193.0      179.1
$glbnet$clk25$TRELLIS_IO_IN                       146.8      126.8      137.1      139.9
$glbnet$clk_dsp                                   125.3      124.2      129.0      130.8
$glbnet$clk_eth                                   154.5      146.4      150.7      134.3
$glbnet$clk_sdram                                 129.0      120.1      119.8      120.6
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   182.3      176.8      182.4      187.8
clk20                                             931.1      915.8      989.1      931.1
clk_dac                                           104.5      108.2      107.2      104.2
ref_10mhz$TRELLIS_IO_IN                           768.6      684.9      839.6      648.1
hold violations                                        0           0           0           0
timing met                                           yes         yes         yes         yes
TRELLIS_COMB used                                  51895       51895       51895       51895
TRELLIS_FF used                                    63201       63201       63201       63201
DP16KD used                                          179         179         179         179
MULT18X18D used                                      121         121         121         121
routing (min)                                       18.3        13.6        59.3        16.6
place and route (min)                               50.3        46.4        90.2        46.4
* committed seed, ! below target
release timing: met (committed seed met, 3 of 3 other seeds met)
```

Every clock meets with hold on all four seeds, without `--timing-allow-fail`, with the
floorplan. The thinnest margins are adc_bit on seed 2 (142.4 MHz against 140.02 MHz,
1.7 %), dsp on seed 2 (3.5 %) and eth on seed 4 (134.3 MHz, 7.5 %). On the committed seed the
dsp clock keeps 4.4 %, adc_bit 13.6 % and eth 23.6 %. The worst dsp path differs from seed
to seed: the decimator's window start into its arm flag on seed 1 (1.65 ns of logic, 6.33 ns
of routing), the IRIG-B decoder's field enables on seed 2, and the engine's phase-coefficient
operand into its product register on seed 4:

```
Info:   clk-to-q  0.40  0.40 Source u_sample_path.engine.phase_coefficient.left_1_TRELLIS_FF_Q_11.Q
Info:    routing  1.95  2.35 Net u_sample_path.engine.phase_coefficient.left_1[11] (54,79) -> (54,58)
Info:      setup  0.00  7.65 Source u_sample_path.engine.phase_coefficient.product_1_TRELLIS_FF_Q_11.M
Info: 3.46 ns logic, 4.19 ns routing
```

Seed 3 routed in 59 minutes, the others in 14 to 18. Its router had 634 arcs left after
17 minutes and spent the other 42 on them. Its wire use is as even as on the other seeds
(busiest block of five by five tiles at 1.65 times the mean, against 1.58 to 1.62). The seed
table and the placement are those of the run of 33fd012 below: all 116,035 cells of seed 1
sit on the same sites, and only the run times differ.

Utilization of the committed seed: 51,895 logic cells (62.0 %), 63,201 flip-flops (75.6 %),
179 of 208 DP16KD, 121 of 156 MULT18X18D, 233 of 365 I/O. The units table of the
requirements estimated 51,200 LUTs, 144 RAMs and 104 multipliers (see the README).

The I/O cell check found the 128 DAC data registers, the 8 forwarded-clock ODDRX1F and the
ADC lanes' DELAYF and IDDRX1F in their own pins' I/O logic (144 of 144 pins), and the DAC pin
walk gives 0.400 ns to all 136 pins, on every seed. The wire use of the committed seed peaks
at 3,434 wires in one block of five by five tiles against a mean of 2,171 (`wire_use.txt`).
Placement picture of the committed seed: runs/placement.png.

## Crossings and bitstream

`make crossings SEED=1`, run by `make release`, checked 80 of 80 lines against their limits
with 0 problems and wrote every figure into the crossing table of `doc/clocks_resets.rst`.
The smallest margins are X3 (clk20 to dsp, 2.457 ns with the launching clock's route against
3.5 ns) and X5 (dsp to dac, smallest 0.878 ns against its limit of -5.6 ns). X29, the IRIG-B
level from its pin to the synchronizer, is 3.511 to 4.026 ns.

ecppack packed the committed seed into a compressed bitstream of 1,638,553 bytes (Project
Trellis ecppack 1.4-12-ge821bcb). The bitstream is not committed.

## Simulation stages

| stage | result | time |
|---|---|---|
| random initial values, seeds 2 and 3 (17 unit testbenches and `short` each) | passed | 29 min |
| line coverage, all 24 top-level cases | passed, 96.6 % (4,145 of 4,293 lines), 1,609 checks, 0 failed | 94 min |
| gate-level smoke test (`short` on the netlist) | passed, 60 of 60 | 64 min |
| four-state run in Icarus | passed, 36 of 36, every watched output also in the port list of the release netlist | 35 min |

Every one of the 24 top-level cases passed in the coverage build, among them `registers`
(57 checks), `snapshot` (61), `status_faults` (57) and `dco_sweep` (277). The longest was
`timestream_2048` at 69 minutes. The SDRAM device model reported 0 violations in `snapshot`. The coverage table and the uncovered lines with their
reasons are in runs/coverage.md.

Not run in this release: the rate runs (`make rates`, runs/rate-snapshot.md; the `rates`
case ran in the coverage stage), the model's nulling run (runs/model-nulling.md), the Murphi
models (last run for the power-up replay case) and any hardware.

## Earlier release runs

### f2a074f

Met every clock on seed 2 only. Seeds 3 and 4 missed the eth clock (120.70 and 118.69 MHz) on
the SPI masters' busy flag into the start sequencer's step enables, and seed 1 was still
routing after 84 minutes, with about 200 arcs left, when it was stopped:

```
Info:   clk-to-q  0.40  0.40 Source u_control.sequencer.adc_spi.start_LUT4_B_Z_TRELLIS_FF_CE_1.Q
Info:      logic  0.18  1.73 Source u_control.sequencer.adc_spi.busy_LUT4_Z.F
Info:    routing  2.75  4.47 Net u_control.sequencer.adc_busy (23,19) -> (29,61)
Info:      setup  0.00  8.43 Source u_control.sequencer.step_TRELLIS_FF_Q_1.CE
Info: 1.65 ns logic, 6.77 ns routing
```

The busy flag is now a flop of its own with an assertion that it equals the decode of the
state (01706e4, DR-66). A copy that leaves the flag set at the end of a frame stops
`tb_start_sequencer` on that assertion:

```
%Error: control_spi_master.sv:121: Assertion failed in tb_start_sequencer.dut.sequencer.synthesizer_spi: control_spi_master: busy flag disagrees with the state
```

Its coverage (96.6 %, 23 cases), gate-level smoke test (60 of 60), four-state run (36 of 36)
and random initial values passed.

### afc5c9c

The RTL of 01706e4, on which `make synth` and `make pnr SEED=1` to `SEED=4` in a clean
worktree had met every clock on all four seeds (seed 1: dsp 122.99, eth 147.73 MHz). In
`make release` of afc5c9c, a commit that changed only documents after it, seed 1 missed:

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     139.6!      144.4      164.3      169.5
$glbnet$clk_dsp                                   108.4!      126.1      124.9      127.6
$glbnet$clk_eth                                   143.9      155.4      161.1      137.7
$glbnet$clk_sdram                                 126.0      132.1      116.3      136.3
TRELLIS_COMB used                                  51851       51851       51851       51851
release timing: NOT met (committed seed missed, 3 of 3 other seeds met)
```

The image carries its commit in register `0x0001_0000`, and as a constant the commit was
folded into the read multiplexer: 01706e4 had 51,840 logic cells and afc5c9c 51,851, so every
commit drew another placement on each seed. The commit is now held in 33 LUT truth tables
(`build_word`, DR-67), and the netlist of the same RTL is the same for every commit. The two
paths that missed were registered as well:

```
Info:   clk-to-q  0.40  0.40 Source u_sample_path.gen_synthesis[1].carrier_slot_copy.slot_copy_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.64 Source u_sample_path.gen_synthesis[1].carrier.merge_start_TRELLIS_FF_Q_DI_LUT4_D.F
Info:    routing  4.59  9.23 Net u_sample_path.gen_synthesis[1].carrier.merge_start_TRELLIS_FF_Q_DI_LUT4_D_Z[1] (106,61) -> (47,18)
Info:      setup  0.00  9.23 Source u_sample_path.gen_synthesis[1].carrier.pending_module_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 7.93 ns routing
```

the merge start of each module decoded at slot 3 (DR-68), and

```
Info:   clk-to-q  0.40  0.40 Source u_adc_bit_reset.reset_TRELLIS_FF_Q.Q
Info:    routing  2.97  3.37 Net adc_bit_reset (42,74) -> (9,44)
Info:    routing  3.11  6.87 Net u_adc.trainer.stable_TRELLIS_FF_Q_LSR (9,44) -> (36,9)
Info:      setup  0.29  7.16 Source u_adc.trainer.stable_TRELLIS_FF_Q.LSR
Info: 1.04 ns logic, 6.12 ns routing
```

the lane trainer's tap judgement out of the reset block (DR-69). The changed units out of
context: runs/ooc-seed1-paths.md. The simulation stages of this run were cut off when its
clone was removed for the next run.

### 33fd012

The commit with those three fixes. Its clone was made in the place of the afc5c9c clone
while that run's coverage stage was still writing to the same folder, so its simulation
figures are not used here. Every clock met with hold on all four seeds, the crossings
(80 of 80) and the bitstream passed, and so did random initial values, the gate-level smoke
test (60 of 60) and the four-state run (36 of 36). The coverage stage reached 96.6 % with every
case passing, but failed its own check that every RTL file with behaviour has a coverage
record: it took the `?` of `build_word`'s parameter expression for behaviour, in a file that
holds only LUT4 instances:

```
coverage: 96.6% of 4293 RTL lines hit, threshold 90%, 5417 s
coverage: FAILED, rtl/bridge/build_word.sv has no coverage record
release: 7 passed, 1 failed in 98 minutes
```

be7c087 writes the truth tables as a replication; the report then passes on the same data.
The netlist of be7c087 equals that of 33fd012 cell for cell and net for net, except the truth
tables of the 33 build-word LUTs.
