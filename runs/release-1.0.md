# Release 1.0

| field | value |
|---|---|
| command | `make release` on a fresh clone of f2a074f with an empty build folder; then, for the design of 01706e4, `make synth` and `make pnr SEED=1` to `SEED=4` side by side in a clean worktree, `make crossings SEED=1`, ecppack, and the gate-level, four-state and random-initial-value stages of `flow/release.sh` on a fresh clone of fd951d7 |
| commit | f2a074f (first release run), 01706e4 (release design: f2a074f with the SPI masters' busy flag in a flop and the top-level case `status_faults`); fd951d7 has the same RTL, testbenches and constraints as 01706e4 |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, Project Trellis ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0 |
| machine | `chip` kind, 15 cores, 48 GB |
| run time | `make release` of f2a074f 98 minutes, its stages side by side; place and route of 01706e4 37 to 42 minutes per seed, four at once |
| result | f2a074f: 5 of 8 release checks passed, timing missed on seeds 3 and 4 and seed 1 stopped in routing; 01706e4: every clock met with hold on all four seeds, crossings and bitstream passed |

## Place and route

The first release run, on f2a074f, met every clock on seed 2 only. Seeds 3 and 4 missed the
eth clock on the same path, the SPI masters' busy flag into the start sequencer's step
enables:

```
Info:   clk-to-q  0.40  0.40 Source u_control.sequencer.adc_spi.start_LUT4_B_Z_TRELLIS_FF_CE_1.Q
Info:      logic  0.18  1.73 Source u_control.sequencer.adc_spi.busy_LUT4_Z.F
Info:    routing  2.75  4.47 Net u_control.sequencer.adc_busy (23,19) -> (29,61)
Info:      setup  0.00  8.43 Source u_control.sequencer.step_TRELLIS_FF_Q_1.CE
Info: 1.65 ns logic, 6.77 ns routing
```

The busy flag was decoded from the master's three state bits beside the SPI pins and then
routed across the die. It is now a flop of its own, set and cleared with the state, with a
simulation assertion that it always equals the decode (01706e4). A copy that leaves the flag
set at the end of a frame stops `tb_start_sequencer` on that assertion:

```
%Error: control_spi_master.sv:121: Assertion failed in tb_start_sequencer.dut.sequencer.synthesizer_spi: control_spi_master: busy flag disagrees with the state
```
 The control unit testbenches
(32, 30, 48 and 44 checks), `tb_top:short` (60 checks) and `make ooc UNIT=control_top` (eth
170.6 MHz, local 176.0 MHz against 160 MHz) pass with it. Seed 1 of f2a074f was still routing
after 84 minutes, with about 200 arcs left, when it was stopped.

Seed table of 01706e4 (`flow/seed_table.py`):

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     146.2      157.8      161.3      189.6
$glbnet$clk25$TRELLIS_IO_IN                       127.2      132.8      124.8      131.9
$glbnet$clk_dsp                                   123.0      130.5      125.3      120.6
$glbnet$clk_eth                                   147.7      150.6      159.2      158.7
$glbnet$clk_sdram                                 131.5      134.7      133.7      134.8
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   175.4      171.0      177.4      169.3
clk20                                             931.1      984.3      984.3      984.3
clk_dac                                           112.5      113.1      109.3      107.0
ref_10mhz$TRELLIS_IO_IN                           568.2      768.6      806.5      752.4
hold violations                                        0           0           0           0
timing met                                           yes         yes         yes         yes
TRELLIS_COMB used                                  51840       51840       51840       51840
TRELLIS_FF used                                    63193       63193       63193       63193
DP16KD used                                          179         179         179         179
MULT18X18D used                                      121         121         121         121
routing (min)                                       12.7        18.3        12.6        11.1
place and route (min)                               38.1        42.2        36.6        41.6
release timing: met (committed seed met, 3 of 3 other seeds met)
```

| clock | target (MHz) | f2a074f seed 2 | f2a074f seed 3 | f2a074f seed 4 | 01706e4 seed 1 (committed) |
|---|---|---|---|---|---|
| dsp | 120 | 127.02 | 126.71 | 129.97 | 122.99 |
| eth | 125 | 134.77 | 120.70 (fail) | 118.69 (fail) | 147.73 |
| sdram | 100 | 133.01 | 128.98 | 127.08 | 131.49 |

The dsp clock keeps the thinnest margin, 0.5 % on seed 4 and 2.5 % on the committed seed.
Its worst paths are the engine's phase-coefficient product, whose multiplier runs without
its input and output registers (runs/pnr-frame-ends-guests.md), and routes inside the
synthesis banks. Utilization of the committed seed: 51,840 logic cells (62.0 %), 63,193
flip-flops (75.6 %), 179 of 208 DP16KD, 121 of 156 MULT18X18D, 233 of 365 I/O. The units table
of the requirements estimated 51,200 LUTs, 144 RAMs and 104 multipliers (see the README).

The I/O cell check found the 128 DAC data registers, the 8 forwarded-clock ODDRX1F and the
ADC lanes' DELAYF and IDDRX1F in their own pins' I/O logic, and the DAC pin walk gives 0.400 ns
to all 136 pins, on every seed. The wire use of the committed seed peaks at 3,550 wires in one
block of five by five tiles against a mean of 2,180 (`wire_use.txt`). Placement picture of the
committed seed: runs/placement.png.

## Crossings and bitstream

`make crossings SEED=1` on 01706e4 checked 80 of 80 lines against their limits with 0 problems,
and wrote every figure into the crossing table of `doc/clocks_resets.rst`. The smallest
margins are X3 (clk20 to dsp, 2.56 ns with the launching clock's route against 3.5 ns) and X5
(dsp to dac, smallest 0.86 ns against its limit of -5.6 ns). The same check on seed 2 of
f2a074f also passed 80 of 80.

ecppack packed the committed seed of 01706e4 into a compressed bitstream of 1,642,763 bytes
(Project Trellis ecppack 1.4-12-ge821bcb). The bitstream is not committed.

## Simulation stages

| stage | commit | result | time |
|---|---|---|---|
| random initial values, seeds 2 and 3 (17 unit testbenches and `short` each) | f2a074f | passed | 28 min |
| random initial values, seeds 2 and 3 | fd951d7 | passed, 17 unit testbenches and `short` on each seed | 22 min |
| line coverage, all 23 top-level cases | f2a074f | passed, 4,136 of 4,282 lines (96.6 %), 1,552 checks, 0 failed | 79 min |
| gate-level smoke test (`short` on the netlist) | f2a074f | passed, 60 of 60 | 55 min |
| gate-level smoke test | fd951d7 | passed, 60 of 60 | 52 min |
| four-state run in Icarus | f2a074f | passed, 36 of 36 | 30 min |
| four-state run in Icarus | fd951d7 | passed, 36 of 36, every watched output also in the port list of the release netlist | 33 min |

Every one of the 23 top-level cases passed in the coverage build of f2a074f, among them
`registers` (57 checks) and `snapshot` (61). The coverage table and the uncovered lines with
their reasons are in runs/coverage.md. The coverage of 01706e4 was not measured again. Its
RTL differs from f2a074f only in `control_spi_master`, whose busy flop is set and cleared on
lines that the start sequence runs in every case.

Not checked in this release: the rate runs (`make rates`, runs/rate-snapshot.md and the
`rates` case, which ran in the coverage stage), the model's nulling run
(runs/model-nulling.md), the Murphi models (last run for the power-up replay case) and any
hardware.
