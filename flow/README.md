# Build flow

You build and check the readout image through the top-level Makefile, from a clean checkout with the installed tools. Each stage writes under `build/<stage>/`, and `build/` is a link to `/var/cache/readout-build`, so results of long runs outlive a fresh checkout. The Makefile makes the link when `build/` is missing.

A stage runs again only when the content of its inputs, its command or a tool version has changed. `flow/stamp.py` hashes all three and keeps the hash in `build/<stage>/stamp` beside the stage's log (`stage.log`). Touching a file does not rerun a stage, editing it does. A failed stage leaves no stamp. Set `FORCE=1` if you want a stage to run anyway. For your own experiments, set `BUILD=build/<your-name>` so that the stages write there instead.

## Targets

| target | what it runs | output under `build/` | in CI |
|---|---|---|---|
| `make flow-test` | pytest on `flow/tests/`, the flow's own scripts against good and bad inputs | `flow-test/` | yes |
| `make lint` | Verilator `--lint-only -Wall` on `readout_top` with the primitive models, each primitive model alone, Yosys `read_slang` elaboration | `lint/` | yes |
| `make model-test` | pytest on `model/tests/` | `model-test/` | yes |
| `make unit` | every `tb/unit/<name>/run.sh` | `unit/<name>/` | yes |
| `make tb-short` | the short cases of `tb/top/cases.txt` | `tb/short/<case>/` | yes |
| `make tb-long` | the long cases of `tb/top/cases.txt` | `tb/long/<case>/` | no |
| `make synth` | `synth_ecp5 -nowidelut` of `readout_top`, utilization by unit | `synth/readout_top.json`, `synth/utilization.txt` | yes |
| `make check-pins` | `flow/check_pins.py` | `check-pins/` | yes |
| `make pack` | I/O standards against the bitstream database, constants on multiplier cascade pins, nextpnr `--pack-only`, then the I/O cell check | `pack/report.json`, `pack/io_cells.txt` | yes |
| `make mutation` | the planted-fault table (see `mutation/README.md`) | `mutation/<row>/` | yes |
| `make ooc UNIT=name` | one unit out of context at 160 MHz | `ooc/<name>/timing.txt` | no |
| `make pnr SEED=n` | full place and route on one seed | `pnr/seed<n>/` | no |
| `make crossings SEED=n` | the routed delay of every clock crossing against its limit, written into the clock plan | `pnr/seed<n>/crossings.txt` | no |
| `make fourstate` | `readout_top` in Icarus from configuration until the outputs have been allowed for 250 us, every watched output known after its reset | `fourstate/work/` | no |
| `make coverage` | every case of `tb/top/cases.txt` with line coverage, three at a time, merged and checked against `COVERAGE_THRESHOLD` | `coverage/coverage.txt`, `coverage/uncovered.txt` | no |
| `make release` | four seeds, the crossings of the committed seed, coverage, gate-level smoke test, four-state run, bitstream | `release/` | no |
| `make model` | the Murphi models in `model/murphi/` with rumur | `model/` | no |
| `make model-nulling` | `python3 -m readout nulling steady`, the plant run of the model to steady state (`NULLING_CASE`) | `model-nulling/` | no |
| `make ci` | the CI stages, three at a time | `ci/<stage>.log` | |

A target whose inputs do not exist yet fails and names what is missing. `make check-pins` runs `python3 flow/check_pins.py` from the top of the checkout without arguments, and the script exits non-zero when a port lacks its pin, bank or I/O standard. The device, package, speed grade, placer, seeds and thresholds are set once in `flow/settings.mk`. `make tools` installs the Debian and Python packages that the flow uses (the install part of `.ci/run`).

## Source lists

`flow/rtl_files.f` lists the synthesizable RTL in compile order, packages first. `flow/sim_files.f` lists the project's own models of ECP5 primitives, which are used for simulation only and are never read by synthesis, where Yosys supplies the primitives as black boxes. Both files hold one path per line, relative to the top of the checkout, with `//` comments. Every tool of the flow reads them, so a new RTL file is added there and nowhere else.

## Testbench conventions

A unit testbench lives in `tb/unit/<name>/` and is started as `bash tb/unit/<name>/run.sh` from the top of the checkout. It may write only under `$BUILD_DIR`. It prints its progress as it runs and ends with the line `N passed, N failed`. It exits non-zero on any failure. The runner fails a testbench whose last such line is missing, whose failed count is not zero or whose passed count is zero. Unit testbenches run three at a time (`JOBS`).

The top-level testbench is started as `bash tb/top/run.sh CASE`, with the same rules for output and exit code. `tb/top/cases.txt` lists the cases, one per line, as `short NAME` or `long NAME`. `make tb-short` and `make tb-long` run one set each. The script must also honour the variables below.

| variable | meaning |
|---|---|
| `BUILD_DIR` | folder the case may write into |
| `TB_SET` | `short`, `long` or `rates` |
| `SHARED_BUILD_DIR` | folder shared by the cases, where a compiled model can be kept between cases (cases of one set run one after another) |

`tb/top/run.py CASE --coverage` builds the testbench with Verilator `--coverage-line` under
a build key of its own and writes `coverage1.dat` and `coverage2.dat`, one per pass, into the
case folder. `make coverage` (`flow/coverage_report.py`) runs every case that way, merges the
files with `verilator_coverage` and fails if a case stops early, a file is missing, an RTL file
with procedural code has no record or the total is under the threshold. A case whose checks
fail still counts and is listed apart. Only lines that synthesis drops are left out of the
count (`ifndef SYNTHESIS` blocks, `translate_off` regions and simulation messages), each one
listed in `build/coverage/coverage.txt`. `--report-only` reports the data of the last run
again.

The gate-level smoke test (`tb/unit/gate/smoke.py`, called by `make release`) synthesizes
`readout_top` flattened with the testbench's parameters (good time, IRIG-B bit and PHY reset
shortened as in the top-level cases), writes it as a netlist and runs the short top-level
case on it. `flow/gate_sources.py` picks a model for every cell type of the netlist. Yosys's
own simulation model (`ecp5/cells_sim.v` and the files it includes, under
`yosys-config --datdir`) is taken wherever it has behaviour, generic gates included, so every
LUT runs on Yosys's `LUT4` and not on the project's. The project's models of
`flow/sim_files.f` are taken only for the cells that Yosys declares without behaviour
(`DP16KD`, `MULT18X18D`, `DCSC`, `DELAYF`, `EHXPLLL`, `IDDRX1F`, `ODDRX1F`). The stage prints
one line per cell type with its count and the file its model comes from (`models.txt`
beside the source list), and fails and names any cell type that has no model. One run
takes about an hour with four threads.

## Synthesis and utilization

The design is read with `read_slang --best-effort-hierarchy`, which names the module of every instance `definition$readout_top.instance.path`. The modules of the instances directly below `readout_top`, and the modules that `flow/units.csv` maps to a unit of the architecture's estimate table, are kept apart through `synth_ecp5`, counted, and then flattened before the netlist is written. Cells of a module that no pattern matches count towards the nearest enclosing unit, or towards the top-level glue. Update the patterns when instance names change. The LUT figure counts `LUT4`, two per `CCU2C` and six per `TRELLIS_DPR16X4`, which is how nextpnr counts them. The stage fails if a generic cell is left in the netlist or if any resource exceeds the LFE5U-85F.

## Pack

`flow/io_types.py` checks that every `IO_TYPE` in the constraints exists as a PIO setting of the Trellis database for the port's direction. nextpnr accepts `IO_TYPE=LVDS25` on an input but ecppack cannot set `INPUT_LVDS25`, so the true-differential input standard must be written `IO_TYPE=LVDS`. `flow/cascade_pins.py` fails a netlist in which a `MULT18X18D` shift input (`SRIA`, `SRIB`) is tied to a constant. Only the neighbouring multiplier can drive those pins, so nextpnr packs and places such a design and then fails to route `$PACKER_GND_NET`, after the whole routing run. Leave unused cascade inputs open. The pack itself fails on any nextpnr error, on an unconstrained port (no allow-unconstrained option is used) and on a device whose resources are not those of the LFE5U-85F.

`flow/check_io_cells.py` then reads the packed design (`pack/packed.json`) and fails unless each of the 128 DAC data registers sits in the output register of the I/O logic (IOLOGIC or SIOLOGIC) at its own pin's site, each of the 8 forwarded DAC clocks in an ODDRX1F there, each of the 8 ADC lanes in a DELAYF and IDDRX1F there, and all DAC I/O cells share one clock net. nextpnr binds the I/O logic to its site while packing, so the check does not need a placement. Note that nextpnr stops with an error by itself when a flop that carries `syn_useioff` cannot be packed (for example because it also drives fabric logic), but a data flop that has lost the attribute is left in the fabric without a message, and only this check finds it. `make pnr` runs the check again on the routed design.

## Place and route

`make pnr SEED=n` runs nextpnr with `--placer static`, which is quicker here than the default and uses less wire. Before placement nextpnr runs `flow/floorplan.py` (`FLOORPLAN` in `flow/settings.mk`), which sets one region per sample-path bank and for the detector engine and prints them to `floorplan.txt`. The regions and how they are sized are described in the specification, section "Floorplan". The flow fails when a unit does not fit its band or when no region was printed. `ALLOW_TIMING_FAIL=1` adds `--timing-allow-fail` for a first exploratory run. The report then says so, and such a run never counts for a release. `flow/timing_report.py` reads the JSON report and the log and writes `timing.txt` and `summary.json`.

| section | content |
|---|---|
| Utilization | used and available bels |
| Clocks | target, achieved frequency and margin of every clock |
| Hold | number of hold violations and their paths |
| Crossings | largest routed delay between each pair of clock domains |
| Worst paths | the five longest paths with their end points |

Note that nextpnr lists hold paths only when it finds violations, so a clean run has no hold lines and is reported as zero violations. The reader fails on a missing report section, on a missing timing section after routing and on any log line after routing that it does not recognize. A unit run out of context (`make ooc`) must reach 160 MHz, which leaves a third of margin over the 120 MHz dsp clock.

After routing, `flow/check_io_cells.py` checks the I/O cells of the routed design (`io_cells.txt`), and `flow/dac_skew.py`, run inside nextpnr on the routed design with `--run`, walks the routed dac clock and data nets of the 136 DAC pins and writes their clock-to-pin delays and spreads to `dac_skew.txt`. It reads its limits and the assumed terms from the spread table of the DAC buses budget in `doc/timing_budgets.rst`, and fails on a budget table it cannot read, on a pin it cannot time and on a routed spread over what the assumed terms leave.

`make crossings SEED=n` runs `flow/crossings.py` inside nextpnr on `pnr/seed<n>/routed.json`. For every line of `flow/crossings.csv` it selects the launching and capturing cells by name and clock, follows the logic between them and adds up the clock-to-out, routed pip and cell delays, taking the cell delays from the Trellis timing database for the speed grade as nextpnr does. Every arrival time it computes at a capture pin is compared with the one in `report.json`, so the report must come from the same run. It fails on a line without a path, on a figure over its limit and on a flop reached from another clock by cells that no line names, and it then writes the figures into the crossing table of `doc/clocks_resets.rst` all the same. One run takes about 2.5 minutes, most of it spent loading the routed design.

`flow/placement_picture.py` draws `placement.png` from the routed design. Each tile takes the colour of the unit that has the most cells on it, and the legend gives each unit's cell count.

`flow/wire_use.py` counts the routing wires of every routed net, the clock nets aside, over blocks of five by five tiles, and writes the mean, the busiest blocks and a map to `wire_use.txt`. It fails when the design holds no routed wire.

Each check of the seed writes one line to `checks.txt` in the seed's folder, with the result `passed`, `failed` or, for the timing report alone, `missed`.

| check | passes when |
|---|---|
| `floorplan` | the pre-place script printed its regions |
| `timing` | the report was read and every clock and hold is met (`missed` when only those fail) |
| `place_and_route` | nextpnr wrote the routed design, report and configuration, and ended without error or with a timing miss alone |
| `io_cells` | `flow/check_io_cells.py` passes on the routed design |
| `dac_skew` | the DAC pin walk passes |
| `placement_picture` | `placement.png` was drawn (it needs `rsvg-convert`) |
| `wire_use` | `wire_use.txt` was written |

`flow/timing_report.py` exits with 3 when the only failures are missed clocks or hold violations, and with 1 on any other failure, so the two can be told apart. nextpnr also ends with an error on a timing miss, which is why its status is judged together with the report. `bash flow/pnr.sh <seed> --checks-only` runs every check again on the routed design already in `build/pnr/seed<seed>/`, without routing, for example after a fix to a check.

## Release

`make release` refuses to start unless every tool it uses is installed: Yosys, nextpnr-ecp5, ecppack, Verilator with `verilator_coverage` and `g++`, Icarus Verilog, `rsvg-convert`, make, git, Python 3 and NumPy. `make tools` installs the Debian and Python packages that provide them (`bash .ci/run --install-only`).

The release synthesizes once and then starts, side by side, the committed seed and the three others of `flow/settings.mk` (one core each), `make random-init`, `make coverage` (90% of the RTL lines of `flow/rtl_files.f` are required), the gate-level smoke test on the synthesized netlist (threaded) and `make fourstate`. Each stage writes its own log and exit status in `release/`. When all have ended, `flow/seed_checks.py` reads the `checks.txt` of every seed and writes `release/seed_checks.txt`, one line for each check of each seed and one for the stage's exit status, which must agree with its checks. A seed's check that failed or was never recorded fails the release. A timing miss does not fail there. The seed table `release/seeds.txt` reports every seed, and the release passes its timing only if the committed seed and at least one other meet every clock and hold. It then runs `make crossings` on the committed seed, which writes that seed's figures into the clock plan, and ecppack of the committed seed into `build/release/readout_top.bit`, whose size and tool version go to `release/bitstream.txt`.

The closing line counts every check: the gate-level model list, the four simulation stages, the 32 seed checks of four seeds (eight each), the seed table, the crossings and the bitstream, 40 in all.

The four-state run is `make fourstate` with `FOURSTATE_NETLIST` set to the release netlist, so the watched outputs are checked against its port list as well as against the one Icarus elaborates. The test plan, under "Four-state run", gives the testbench, the event from which each output must stay known, and what else fails the run.

## Murphi models

`make model` runs `model/murphi/run.sh`, which generates a checker for each configuration of the two models with rumur, compiles it with `-O2 -mcx16` and runs it on one thread, including the configurations kept as expected counterexamples and the planted bugs. A run that finds an unexpected error, fails to compile or runs past five minutes (`MURPHI_TIME_LIMIT`) fails.

## Continuous integration

`.ci/run` installs the Debian packages (librsvg2-bin, rumur, make, gcc, g++) and the Python packages (numpy, pytest) that the flow uses, refuses to start if any tool is missing, and then runs `make ci`. The stages run three at a time, each with its log in `build/ci/<stage>.log`, and the unit testbenches and the planted faults run three at a time within their stages. Pack waits for synthesis, and the planted faults wait for every check they use, because a fault caught by a check that already fails on the unchanged design proves nothing. The run ends with a table of the stages and the line `N passed, N failed`, counted in stages.
