# Eight-module bolometer readout image

This is the FPGA image of an eight-module bolometer readout board on a Lattice
LFE5U-85F-8BG756 (ECP5-85, speed grade 8). Each module digitizes one SQUID output at
20 MS/s, splits it into 256 bins of 39.0625 kHz with a 512-point, four-tap polyphase
analysis bank oversampled by two, nulls up to 64 carriers (68 in the next release) with
per-detector integrators, and rebuilds the nuller and carrier combs with synthesis banks for
the module's dual DAC. The sample path runs at 120 MHz from a PLL locked to the ADC frame
clock, and its ADC-pin-to-DAC-pin latency is a fixed 2,285 samples (114.25 us) in every module
after every reset.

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
`make model-nulling`, `make model` (the Murphi models), `make ooc UNIT=<module>`,
`make pnr SEED=<n>` and `make release` (place and route on four seeds, coverage, the
gate-level smoke test, the four-state run and the bitstream).

## Status

Figures come from the commits and runs named in `runs/`. The simulation figures were taken at
commit 621c153 (476a2a6 passes the short case, the sample-path and ADC unit tests), the place-and-route figures at 87a03af,
4b1da69, bfdd3db and 621c153. The last RTL change, 476a2a6, has been simulated but not yet
placed and routed.

| Requirement | Status | Figure | Run |
|---|---|---|---|
| Latency at or under 2,400 samples, identical in every module after every reset | met in simulation | 2,285 samples in all eight modules, after power-up, a dsp reset, an adc_bit reset, a sample-clock stop and a reference loss, and over six DCO phases with lane skew | `runs/tb-top-cases.md` |
| RTL equal to the model sample for sample | met for the seven cases run | every carrier and nuller word of every module at the pins | `runs/tb-top-cases.md` |
| Every carrier nulled by 40 dB at steady state | met in the model | worst 57.7 dB of 512, median 80.6 dB; the RTL gives the same DAC words in the long case | `runs/model-nulling.md` |
| Carrier bank spur on neighbouring bins (review finding R1) | measured | 63.9 dB below the carrier, two bins away | `runs/model-nulling.md` |
| Combs at zero within 1 ms of a reference loss | met in simulation | 615 us | `runs/tb-top-cases.md` |
| DAC outputs at midscale within 1 ms of a sample-clock stop | met in simulation | 0.24 us | `runs/tb-top-cases.md` |
| Restart from stored settings with no host action | met in simulation | full restart after a 100 us clock stop | `runs/tb-top-cases.md` |
| Every unit a third faster than its clock out of context (160 MHz) | met except one unit | 163 to 737 MHz; the analysis bank reaches 158.7 MHz | `runs/ooc-units.md` |
| Full-size place and route, every clock met | open | every clock met except dsp: best 114.9 MHz against 120 MHz (bfdd3db) | `runs/pnr-first.md`, `runs/pnr-slot-copies.md`, `runs/pnr-unit-copies.md`, `runs/pnr-engine-trigger.md` |
| Every port with its pin and I/O standard | met | 233 port bits, checked against the pin plan by `make check-pins` | `doc/pins.rst` |
| Clock crossings bounded in the routed design | met where measured | clk20 to dsp 0.92 ns (bound 3.5 ns), adc_bit to dsp 3.19 ns, dsp to dac 5.20 ns (window 16.7 ns) | `runs/pnr-slot-copies.md` |
| Bitstream packs | not run | `make release` | |
| 90 % line coverage, gate-level smoke test, four-state run, four seeds | not run | `make release` | |

Utilization after place and route (commit 4b1da69): 42,504 logic cells (50.8 %), 56,766
flip-flops (67.9 %), 162 of 208 block RAMs, 121 of 156 multipliers, 233 of 365 I/O. The units
table of the architecture estimated about 53,000 LUTs, 146 RAMs and 121 multipliers; the
synthesis banks need 28 RAMs each against 19 (nine frame slots, exact bin sums and the
prototype ROM), see `doc/specification.rst`.

## Known issues

- The Ethernet MAC, UDP and register bridge, the timestream decimator and packetizer, the
  SDRAM controller and snapshot DMA, and the IRIG-B decoder are not built. Their ports exist
  with outputs at a safe idle level (PHY held in reset, SDRAM deselected with CKE low, data
  pins released), and their rules are in `doc/interface.rst`. Until the bridge exists the
  testbench drives the table-write interface of the control block directly.
- The frame counter and the time-invalid flag are not built, so review finding R5's frame
  counter check is not run.
- The dsp clock does not close at full size. Exploratory runs (`--timing-allow-fail`) reached
  87.8 MHz, then 95.0 MHz with per-unit slot copies, then 114.9 MHz with per-unit copies of the
  sample reader's outputs and the dsp reset (`runs/pnr-unit-copies.md`). The next run, with
  the engine's trigger decode registered ahead, fell to 92.6 and 86.6 MHz on two seeds because
  the inverter of an inverted reset copy was placed across the die; 476a2a6 stores the copies
  plainly and has not been placed and routed yet (`runs/pnr-engine-trigger.md`). After that,
  the limits are the schedule logic depth inside the units and the spread of each bank over
  the die, for which region constraints per bank are the next step. Release runs without
  `--timing-allow-fail` and on four seeds have not been made.
- The analysis bank reaches 158.7 MHz out of context with the static placer, under the
  160 MHz target (179 MHz with the default placer). Its worst path is the FFT core's frame
  marker, which fans out to the butterfly control.
- The Icarus four-state run does not compile: Icarus fails on member selects of arrays of
  structures in the analysis split and the FFT core. The gate-level smoke test needs a DP16KD
  model, which the project has not written. Coverage has not been measured.
- Lane training runs one lane at a time and takes about 0.92 ms; a restart after a
  sample-clock fault therefore takes about 1.3 ms before the sample path runs again.
- The DACs must be strapped for straight (offset) binary input. The image sends offset binary
  and sets midscale (0x8000) asynchronously; nothing on the board programs the DACs.
- The behaviour of ODDRX1F (two cycles from D0/D1 to the pin) and IDDRX1F (Q0 the earlier
  bit) is taken from the primitives' simulation models, not confirmed on hardware. If ODDRX1F
  were off by one cycle, carrier and nuller would swap clock edges.
- The crossing bounds of `doc/clocks_resets.rst` (in particular clk20 to dsp, which must stay
  under about 3.5 ns) are not yet read from a routed design, because nextpnr does not check
  hold between clocks.
- The register bridge's Murphi model shows that a resent write can run twice across an eth
  reset; the current request header cannot prevent it (`doc/design_review.rst`).
- A table access in the first eth cycle after a dsp reset ends is always refused, because
  the eth side has not yet seen the dsp domain ready. A host must retry it.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design: `top/`, `clock/`, `adc/`, `dac/`, `io/`, `dsp/`, `control/`, `stub/`, `pkg/` |
| `sim/ecp5/` | the project's behavioural models of the ECP5 primitives it instantiates |
| `model/` | the bit-exact model (`model/run`), its tests and the Murphi models |
| `tb/unit/`, `tb/top/` | unit testbenches and the top-level testbench |
| `tests/cases/` | model and testbench cases |
| `constraints/` | LPF files; `pins.lpf` is generated by `flow/pinplan.py` |
| `flow/` | Yosys and nextpnr scripts, report parsers, the CI stages |
| `mutation/` | the planted-fault table and its scripts |
| `doc/` | specification, interface, clocks and resets, pins, review table, test plan, model |
| `runs/` | run records |

## Reference

The timing conventions of the earlier readout platform are taken from "ICE: a scalable,
low-cost FPGA-based telescope signal processing and networking system", sections "Timing
System" and "Multiplexed Bolometer Readout: Cosmic Microwave Background Experiments".
