# Eight-module bolometer readout image

This is the FPGA image of an eight-module bolometer readout board on a Lattice
LFE5U-85F-8BG756 (ECP5-85, speed grade 8). Each module digitizes one SQUID output at
20 MS/s, splits it into 256 bins of 39.0625 kHz with a 512-point, four-tap polyphase
analysis bank oversampled by two, nulls up to 64 carriers (68 in the next release) with
per-detector integrators, and rebuilds the nuller and carrier combs with synthesis banks for
the module's dual DAC. The sample path runs at 120 MHz from a PLL locked to the ADC frame
clock, and its ADC-pin-to-DAC-pin latency is a fixed 2,285 samples (114.25 us) in every module
after every reset.

The decimated nuller I/Q of all 512 detectors leaves as a UDP timestream over gigabit
Ethernet (RGMII), one datagram per module with a 48-bit frame counter and the IRIG-B time.
The host controls the board through registers over the same UDP port, and a 16 M x 32 SDR
SDRAM records raw snapshots of up to four modules at once. There is no CPU.

The repository holds the RTL (SystemVerilog), the bit-exact Python model with its resonator
plant, the testbenches, the constraints, the flow and the documents (`doc/index.rst`).

## Test command

```
make ci
```

`.ci/run` installs the packages it needs and calls it. It lints the RTL, runs the model tests,
every unit testbench and the short top-level case against the model, synthesizes the whole
design, packs it for the device and plants the faults of `mutation/table.json`. It ends with
one `N passed, N failed` line.

The runs outside CI are make targets: `make tb-long` (the other top-level cases),
`make rates` (the snapshot path over all 64 MB, and the timestream and readback rates at the
RGMII pins), `make model-nulling`, `make model` (the Murphi models), `make ooc UNIT=<module>`,
`make pnr SEED=<n>`, `make crossings SEED=<n>`, `make coverage`, `make fourstate`,
`make random-init` and `make release`, which runs place and route on four seeds, random
initial values on two more seeds, coverage, the gate-level smoke test and the four-state run
side by side, then the seed table, the routed crossings and the bitstream.

The board's MAC and IPv4 address are build parameters of `readout_top` (`BOARD_MAC`,
default 02:52:44:00:00:01, and `BOARD_IP`, default 192.168.1.100). The image carries the
commit it was built from and whether the tree was clean, readable at register
`0x0001_0000`.

## Status

Release 1.0 is commit be7c087. Every unit of the requirements is built at full size.
`make release` ran on a fresh clone of be7c087 with an empty build folder on a 15-core,
48 GB machine of the `chip` kind and took 101 minutes, its stages side by side, and every
figure of the table below that names `runs/release-1.0.md` comes from that one run. Later
commits change only documents and run records. `make ci` passes on a fresh clone of
be7c087 with an empty HOME (9 passed, 0 failed, 12 minutes with the release run beside it).
Simulation figures that `make release` does not make come from the commits named in their run
records. What 1.0 contains and what it was checked with is in `doc/release_notes.rst`.

| Requirement | Status | Figure | Run |
|---|---|---|---|
| Latency at or under 2,400 samples, identical in every module after every reset | met in simulation | 2,285 samples in all eight modules, after power-up, a dsp reset (requested over UDP or after a fault), an adc_bit reset, a sample-clock stop, a reference loss, and over six DCO phases with lane skew | `runs/release-1.0.md` (coverage stage, every case), `runs/tb-top-retimed.md` |
| RTL equal to the model sample for sample | met for every case run | every carrier and nuller word of every module at the pins, in every top-level case | `runs/release-1.0.md` |
| Every carrier nulled by 40 dB at steady state | met in the model | worst 57.7 dB of 512, median 80.6 dB; the RTL gives the same DAC words in the long case | `runs/model-nulling.md` |
| Carrier bank spur on neighbouring bins (review finding R1) | measured | 63.9 dB below the carrier, two bins away | `runs/model-nulling.md` |
| Combs at zero within 1 ms of a reference loss | met in simulation | 615 us | `runs/tb-top-cases.md` |
| DAC outputs at midscale within 1 ms of a sample-clock stop | met in simulation | 0.24 us | `runs/tb-top-cases.md` |
| Restart from stored settings with no host action | met in simulation | restart after a clock stop and after a reference loss, with the timestream running | `runs/tb-top-ethernet.md` (`faults`) |
| Timestream of all 512 detectors over UDP, 48-bit frame counter, IRIG-B time | met in simulation | every datagram at decimation 128, 256, 512, 1,024 and 2,048, and to a multicast group, equal to the model for every detector, each module with its own warm-up flag, counters consecutive, time equal to the code sent; 4,882 datagrams/s (23.5 Mbit/s) at decimation 128 | `runs/tb-top-timestream-cases.md`, `runs/tb-top-ethernet.md` (`rates`) |
| Register bus over the same port, sequence rules, exactly-once writes | met in simulation | every register and table read back, reads in request order behind queued table writes, loss, duplication, reordering, host restart, resends across an eth reset, a write refused during a restart and retried once, a write replayed across a power-up as the specification states | `runs/tb-top-order.md`, `runs/tb-top-ethernet.md`, `runs/release-1.0.md` |
| Snapshots of up to four modules at 160 MB/s, 0.4 s in 64 MB | met in simulation | all 16,777,216 words of a four-module capture equal to the samples, 419.5 ms, no word lost, refresh gap at most 12.8 us; at the top level four-module captures word for word across refreshes, stopped by an sdram reset, armed behind a block read, aborted and refused | `runs/rate-snapshot.md`, `runs/release-1.0.md` |
| Snapshot readback while the timestream flows | measured | 8.87 M words/s (35.5 MB/s) at the RGMII pins with two requests in flight, no timestream frame lost | `runs/tb-top-ethernet.md` (`rates`, `errors`) |
| Reset of each domain alone, with an access in the first cycle after it | met in simulation | eth_rx, eth, sdram, dsp, adc_bit and dac; first dsp access 8 eth cycles after a requested dsp reset ends | `runs/tb-top-status.md`, `runs/tb-top-ethernet.md` (`resets`) |
| Drifting clocks | met in simulation | RXC and local oscillator at +-100 ppm, no timestream frame lost or duplicated | `runs/tb-top-ethernet.md` (`drift`) |
| Every unit a third faster than its clock out of context | met | dsp units 160 MHz and above (analysis bank 189.9, synthesis bank 178.7, detector engine 168.9, decimator 166.8 MHz), eth units 167 MHz and above (register bridge 173.5 MHz), lane trainer 214.6 MHz against 187 MHz, SDRAM controller 139.2 MHz against 133 MHz | `runs/ooc-units.md`, `runs/ooc-engine-read-hold.md`, `runs/ooc-network-units.md`, `runs/ooc-seed1-paths.md`, `runs/fourstate-icarus.md`, `runs/pnr-frame-ends-guests.md`, `runs/tb-top-timestream-cases.md` |
| Every clock met with hold on the committed seed and one other of four, no allow-fail option | met on all four seeds | committed seed 1: dsp 125.30, eth 154.51, eth_rx 182.35, sdram 128.98, adc_bit 159.03, dac 104.46, local 146.80 MHz; seeds 2 to 4 meet too (dsp 124.2 to 130.8, eth 134.3 to 150.7, adc_bit 142.4 to 193.0 MHz); 0 hold violations on every seed; 43 to 91 minutes per seed | `runs/release-1.0.md` |
| DAC and ADC registers in their I/O cells | met | 128 DAC data registers, 8 forwarded-clock ODDRX1F and the 8 lanes' DELAYF and IDDRX1F at their own pins | `runs/release-1.0.md` |
| Every clock crossing listed, synchronized and bounded in the routed delays | met | X1 to X43, 80 lines, each with its own largest routed delay (and smallest where the table bounds it) on seed 1, 0 over their limits; tightest X3, 2.46 ns against 3.5 ns | `doc/clocks_resets.rst`, `runs/release-1.0.md` |
| A timing budget for each external interface, assumed figures marked | met | RGMII both ways, SDRAM at the 234 degree pin clock and CAS latency 3 (smallest margin 0.16 ns, read hold with the database clock-to-out), 136 DAC pins, ADC lanes, SPI, IRIG-B | `doc/timing_budgets.rst`, `runs/sdram-pin-phase.md` |
| Every port with its pin and I/O standard | met | 233 port bits, checked against the pin plan by `make check-pins` | `doc/pins.rst` |
| 90 % line coverage from the testbench | met | 96.6 % (4,145 of 4,293 lines) over all 24 top-level cases, every case passing (1,609 checks) | `runs/release-1.0.md`, `runs/coverage.md` |
| Gate-level smoke test on the synthesized netlist | met | 60 of 60 checks of `short` on the netlist, every DAC word, the latency and every datagram equal to the model, the dsp reset requested over UDP | `runs/release-1.0.md`, `runs/gate-smoke.md` |
| No unknown control output after reset (four-state run in Icarus) | met | 36 of 36 checks, every watched output known from its reset to 250 us after the outputs are allowed; fails on a copy with the PHY reset left without reset | `runs/release-1.0.md`, `runs/fourstate-icarus.md` |
| Unit testbenches and the short case with random initial values | met | 17 unit testbenches and `short` on seeds 2 and 3 (and seed 5 in CI) | `runs/release-1.0.md` |
| Bitstream packs | met | 1,638,553 bytes compressed, committed seed, ecppack 1.4-12-ge821bcb (not committed) | `runs/release-1.0.md` |

Utilization of the committed seed after place and route: 51,895 logic cells (62.0 %),
63,201 flip-flops (75.6 %), 179 of 208 block RAMs (86 %), 121 of 156 multipliers (78 %), 233
of 365 I/O. Synthesis gives 47,835 LUTs. The units table of the requirements
estimated 51,200 LUTs, 144 RAMs and 104 multipliers; the synthesis banks take 28 RAMs each
against 19 (nine frame slots, exact bin sums, the prototype ROM), see the specification's
memory table and `flow/units.csv`.

## Known issues

- The place and route of a seed drew other figures for every commit until the commit left
  the netlist (DR-67). `make release` of afc5c9c, whose RTL was that of 01706e4 that had met
  on all four seeds, missed dsp (108.4 MHz) and adc_bit (139.6 MHz) on the committed seed.
  The commit is now held in LUT truth tables and the two paths are registered (DR-68,
  DR-69), but the margins that remain are thin on some seeds: adc_bit 1.7 % and dsp 3.5 % on
  seed 2, eth 7.5 % on seed 4, dsp 4.4 % on the committed seed. A change of RTL anywhere
  draws a new placement, and any of these clocks can then miss on a given seed. The worst
  dsp paths move between the decimator, the IRIG-B decoder, the engine's phase-coefficient
  product (whose multiplier runs without its input and output registers, with operands up
  to 21 rows away) and the synthesis banks.
- Routing time depends strongly on the seed. In the release run seed 3 routed in 59 minutes
  against 14 to 18 for the others, 42 of them on its last 634 arcs, while its wire use is as
  even as on the other seeds (busiest 5 x 5 block at 1.65 times the mean, `flow/wire_use.py`),
  so no region of the floorplan was relieved for it. `make release` takes as long as its
  slowest seed or its coverage stage.
- In the coverage build of `tb_top:snapshot` the SDRAM device model flags a hold violation
  when the forced sdram reset clears the controller's pins in the middle of a burst. That
  build leaves the dsp reset 136 samples earlier than the normal build, which comes from
  registers that no reset sets starting at other random values. An sdram reset in the
  middle of a burst can therefore put a spurious command on the SDRAM pins. The controller
  initializes the SDRAM again after every sdram reset, and the capture in progress is
  reported aborted, but the contents of the memory after such a reset are not defined.
- In `tb_top:snapshot` the arm that follows a block read reaches the SDRAM controller after
  the read's bursts. The bridge takes the arm only after the last word of the block read,
  so the top level cannot make them meet inside the controller, which only
  `tb/unit/sdram` shows (test plan, `tb_top:snapshot`).
- A copy of a write that ran before a power-up and arrives after it runs again, because a
  power-up clears the last sequence number (DR-53). `tb_top:power_replay` shows it, and the
  interface gives the host rule that avoids it. The last sequence number survives a
  local-PLL relock only if the block RAM is not corrupted while the clock is lost.
- The slot alignment and DAC phase faults of `tb_top:status_faults` are made by holding one
  capture register of the sample phase over one clock edge. Every sample-path clock comes
  from the sample PLL, so no stimulus at the pins sets either fault alone.
- The timing budgets of the external interfaces rest partly on assumed figures of the I/O
  cells and the parts, each marked in `doc/timing_budgets.rst`. The smallest margin is the
  SDRAM read hold, 0.16 ns with the database's clock-to-out, which rests on an assumed input
  hold of 2.0 ns at the pin. nextpnr does not time pin relationships and gives every pip of
  the global clock network the same delay, so the crossing bounds between clocks assume
  0.5 ns of skew, and the margin of X3 rests on where clk20 happens to be routed.
- Lane training runs one lane at a time and takes about 0.92 ms, so a restart after a
  sample-clock fault takes about 1.3 ms before the sample path runs again.
- The DACs must be strapped for straight (offset) binary input. The image sends offset binary
  and sets midscale (0x8000) asynchronously. Nothing on the board programs the DACs.
- The behaviour of ODDRX1F, IDDRX1F, DELAYF, DCSC and DP16KD is taken from the project's
  simulation models and Yosys's mappings, not confirmed on hardware or against the vendor's
  models. The gate-level stage takes the project's model of every primitive ahead of Yosys's
  cell of the same name, and since the build word (DR-67) that includes LUT4, so every LUT of
  the netlist runs on the project's four-line LUT4 model, not on Yosys's.
- The four-state run takes about 30 to 40 minutes in Icarus, so it runs in `make release`
  and not in CI. The Icarus runs start at X, and the C++ harnesses of `tb/unit/engine` and
  `tb/unit/sample_path` start at zero, not at random values.
- 148 RTL lines stay uncovered by the top-level cases (saturation clamps, windows of a cycle
  or two that a host cannot aim at, timeouts that need a stopped clock, lane training
  failure, default arms and others, listed with reasons in `runs/coverage.md`). Among them
  some branches look unreachable (`snapshot_capture` lines 139 to 156,
  `sdram_controller` lines 151 and 340 to 343, client 0 of the table arbiter, which the
  later reload engine will use).
- No top-level case runs at 68 detectors. The decimator runs at 68 detectors in its unit
  testbench and on its netlist.
- The planted fault "gain cut to three bits" of `tb/unit/engine/plant.py` no longer has its
  line, since the gain is clamped to 14, and is reported as missed. The timestream model's
  planted faults have no script.
- The MAC, bridge, timestream and snapshot units together take about 7,000 LUTs against the
  6,500 of the requirements' estimate for them.


## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design: `top/`, `clock/`, `adc/`, `dac/`, `io/`, `dsp/`, `control/`, `eth/`, `bridge/`, `timestream/`, `sdram/`, `irig/`, `fifo/`, `pkg/` |
| `sim/ecp5/` | the project's behavioural models of the ECP5 primitives it instantiates |
| `model/` | the bit-exact model (`model/run`), its tests and the Murphi models |
| `tb/unit/`, `tb/top/`, `tb/fourstate/` | unit testbenches, the top-level testbench with its RGMII PHY and host, SDRAM device and IRIG-B source, and the four-state testbench |
| `tests/cases/` | model and testbench cases |
| `constraints/` | LPF files; `pins.lpf` is generated by `flow/pinplan.py` |
| `flow/` | Yosys and nextpnr scripts, report parsers, the CI stages |
| `mutation/` | the planted-fault table and its scripts |
| `doc/` | specification, interface, clocks and resets, timing budgets, pins, floorplan, review table, test plan, model, release notes |
| `runs/` | run records |

## Reference

The timing conventions of the earlier readout platform are taken from "ICE: a scalable,
low-cost FPGA-based telescope signal processing and networking system", sections "Timing
System" and "Multiplexed Bolometer Readout: Cosmic Microwave Background Experiments".
