Release notes
=============

Release 1.2
-----------

Release 1.2 is the production image at commit 8060967. It adds the configuration flash to
release 1.1 at the same clocks, detector count and latency.

Changes since release 1.1
-------------------------

* A field update over the register port: the primary copy of the image in blocks 0 to 47 of
  the 128 Mbit configuration flash, written page by page with its CRC checked on the board,
  and a golden copy with the jump to it in the top block that only JTAG writes (DR-92,
  DR-95). A new image that is not confirmed within 600 s erases its first block and reboots
  onto the golden copy (DR-93). Both copies come from one routed design and differ in the
  role word of one block RAM, set with ecpbram (DR-94).
* Saved settings: every detector table field of the 544 detectors and the stored registers
  in two copies with sequence numbers and CRCs, restored at power-up before the outputs
  first ramp (DR-96).
* The board's MAC, IPv4 address and serial number from the identity block, with the build's
  addresses as the fallback.
* A reboot that ramps the combs down, waits until they have left the DAC pins and the reply
  has left the RGMII pins whole, and then drives PROGRAMN (DR-101, DR-105).
* The host tool ``tools/readout_flash.py``, whose session and flash code is the code that the
  testbenches drive, and which takes a board as back from a reboot only once it answers that
  no request has run since power-up (DR-106). ``make flash-image`` writes the factory image
  and the update file.
* The capture FIFO's read enable off the sdram critical path (DR-87), the DQ output enable in
  each pin's I/O cell with the SDRAM registers checked there on every seed (DR-88), and the
  DQ release shown in Icarus (DR-89).
* The flash logic's block RAMs share the engine's region, every register beside a unit's
  multipliers and block RAMs stays in the unit's region, and the control paths that the
  flash logic had pushed apart are registered: the sequencer step into the flash logic, the
  decimation ratio and masks, the IRIG-B sample tick, the packetizer's request and the
  receiver's copy of the MAC address (DR-107). The decimation ratio now counts one dsp cycle
  after its register write.
* The timestream module enable, destination address, port and MAC, the snapshot module
  select and length, and the flash address, length and CRC result keep their values through
  an eth reset, so the timestream resumes to the same destination after a relock of the local
  PLL with no host action.
* The dsp and eth resets assert on a clock edge, so a table, gain or decimation write in
  flight at a dsp reset lands whole or not at all, and every register kept through these
  resets takes no write while the reset is high. ``make kept-state`` checks the structure in
  CI. The LEDs go dark one edge after the eth reset.
* The routed DAC skew check leaves the budget's assumed terms their share: 0.93 ns of routed
  spread over all 136 pins and 0.23 ns within a bus, read from the budget table.
* Synthesis maps sync resets of fewer than eight registers into logic, which ended the static
  placer's legalisation stalls (DR-109), and the receiver's address byte is selected a cycle
  ahead (DR-108).
* clk20 takes a primary clock net through a DCCA, because on general routing its route to
  the sample-phase counter took most of the half dsp cycle of crossing X3.

What it was checked with
------------------------

The release runs are recorded in runs/release-1.2-8060967.md. The results below come from one
``make release`` on a fresh clone of 8060967.

* ``make ci`` on a fresh clone with an empty HOME: 10 stages passed, the kept-state check,
  ``oscillator_stop`` and ``flash_update`` among them, and 10 planted faults caught.
* Place and route on seeds 1 (committed), 2, 3 and 4: every clock met with hold on all four.
  The committed seed reaches dsp 137.65 MHz, eth 133.46, eth_rx 153.14, sdram 122.35,
  adc_bit 173.61, dac 123.58 and local 121.24 MHz.
* The I/O-cell check and the DAC skew check against its budget on every routed seed.
* The routed crossing check of seed 1: 84 of 84 lines within their bounds.
* Every top-level case (39) against the bit-exact model in the coverage build, 97.4 % (5,495
  of 5,642) of the RTL lines hit, every case passing.
* The gate-level smoke test (63 checks of ``short`` on the release netlist), the four-state
  run (51 checks), the kept-state check (76 registers and memories), and 21 unit testbenches
  and the short cases with ``oscillator_stop`` and ``flash_update`` on random initial values
  on seeds 2 and 3.
* The bitstream (1,706,843 bytes), the factory flash image with both copies and its
  read-back check (28 checks), and the update of the release's own update file through the
  flash logic with the host tool's code, 8.22 s of board time at the typical flash times and
  77.4 s at the maximum (29 checks).
* The model's nulling at 68 carriers per module (544 of 544, worst 58.5 dB), the 64 MB
  snapshot word for word, and 4,882 datagrams/s at decimation 128 at the RGMII pins.

It was not checked with an update of the full size over UDP at the top level, which would
take hours of Verilator, or on a board. The device's own dual boot is taken from the
assumptions of `Configuration and dual boot <configuration.rst>`_ and cannot be simulated.

Release 1.1
-----------

Release 1.1 is the production image at commit d2fb371. It runs 68 detectors in each of the
eight modules (544 in all) at the clocks and the latency of release 1.0: dsp at 120 MHz and
2,285 samples from the ADC pins to the DAC pins in every module after every reset. The
detector count is the ``DETECTORS`` parameter of ``readout_top``; the 64-detector build stays
a parameter value and runs the short case in every ``make ci``.

Changes since release 1.0
-------------------------

* 68 detectors per module: the detector engine's window holds 136 table cycles of the 180,
  the decimator sums grow to 1,088 words and the datagram body to 142 words. The build
  format register ``0x0001_0001`` gives the detector count in bits 7 to 0 and reads
  ``0x0000_0144`` from a clean tree.
* The nine engine multipliers use the input and output registers inside MULT18X18D, so the
  pipeline is 31 of the 44 cycles that the window leaves, and the engine testbench asserts
  that every contribution lands inside its module's window (DR-70).
* The decimator's window start, the IRIG-B decoder's width class, the lane trainer's
  compares and the packetizer's held word are registered (DR-71 to DR-74), and the snapshot
  capture registers its picked sample (DR-86): the worst paths of release 1.0 and of the
  first 68-detector placement.
* Every SDRAM output and the DQ enable change only on ``clk_sdram`` edges through an sdram
  reset, going to deselect with DQ released (DR-75). The SDRAM pin clock lags by 6.0 ns
  (216 degrees), centred in the window that the Trellis database's figures leave (DR-76).
* The snapshot capture and SDRAM controller branches that no input reached, and client 0 of
  the table arbiter, are removed (DR-77, DR-81).
* The gate-level test runs the netlist on Yosys's cell models wherever Yosys has one (DR-78).
  The planted faults F002 and F003 are decided again, and the engine's gain fault follows
  its line (DR-79).
* ``make release`` counts every check of every seed's stage and refuses to start without the
  tools it uses (DR-80), and runs the model's nulling, the 64 MB snapshot and the network
  rates as a stage of its own.

What it was checked with
------------------------

The release runs are recorded in runs/release-1.1.md. Every result in this list except the
first comes from one ``make release`` on a fresh clone of d2fb371, 41 checks passed and none
failed:

* ``make ci`` on a fresh clone with an empty HOME: 9 stages passed, including ``short`` at 68
  detectors and ``short_64``.
* Place and route on seeds 1 (committed), 2, 3 and 4: every clock met with hold on all four.
  The committed seed reaches dsp 133.12 MHz, eth 149.63, sdram 106.34, adc_bit 186.60,
  eth_rx 166.42, dac 99.90 and local 131.16 MHz.
* The routed crossing check of seed 1, 80 of 80 lines; the I/O-cell check and the DAC pin
  walk on every seed.
* Every top-level case (27) against the bit-exact model in the coverage build, every case
  passing, 96.8 % (4,164 of 4,301) of the RTL lines hit.
* The gate-level smoke test on the netlist (63 checks), the four-state run (36 checks), and
  the unit testbenches and the short cases with random initial values on seeds 2 and 3.
* The model's nulling at 68 carriers per module: 544 of 544 nulled, worst 58.5 dB, median
  81.4 dB; the 64 MB snapshot word for word; 4,882 datagrams/s and 24.76 Mbit/s at
  decimation 128.
* The bitstream packs with ecppack (1,641,007 bytes).

Release 1.0
-----------

Release 1.0 is the production image of the eight-module readout board on the
LFE5U-85F-8BG756 at commit be7c087. It holds every unit of the requirements at full
size: the ADC deserializers with lane training, two analysis banks of four modules, the
detector engine with 64 detectors per module, two nuller and two carrier synthesis banks,
the DAC formatters and I/O registers, the clock monitor and fault state machine, the
Ethernet MAC with ARP and ICMP echo, the UDP register bridge, the timestream decimator and
packetizer with the 48-bit frame counter and the IRIG-B time, the SDRAM controller with the
snapshot DMA, and the IRIG-B decoder. There is no CPU. The host controls the board through
the registers of `Interface <interface.rst>`_ over UDP.

Changes since the earlier commits
---------------------------------

* A read of a detector-table field that follows a write of the same field in one request
  now returns the new value. The dsp table port holds every read while a write to the table
  is queued in the engine window (DR-61).
* The local register space carries the lane training results, slot alignment, the DAC phase
  check and their sticky history, and a reset request register lets the host reset the dsp
  domain alone or retrain the ADC lanes (DR-62).
* Each module's timestream datagram carries its own warm-up flag, and the drop count reads
  the true value from the first cycle after an eth reset (DR-63).
* The MAC's transmit enable is cleared by the eth reset in its I/O cell, and every testbench
  runs with random initial values on three seeds.
* The SDRAM pin clock lags the controller clock by 6.5 ns (234 degrees), which keeps every
  SDRAM path positive under the Trellis database's figures as well as the assumed ones.
* The snapshot FIFO block RAMs are placed beside the SDRAM pins, and the synthesis banks
  register their frame ends a cycle ahead, the two paths that set the sdram and dsp figures
  of the commit before.
* The SPI masters keep their busy flag in a flop of their own. Decoded from their state beside
  the SPI pins, it missed the eth clock in the start sequencer's step enables on two of the
  four seeds of the first release run (DR-66).
* The analysis split and the sample-path interleave are written so that Icarus compiles the
  whole design. The Verilator results are identical before and after.
* The commit and clean flag of register ``0x0001_0000`` are held in LUT truth tables, so that
  the netlist of the same RTL, and with it the place and route of every seed, is the same
  for every commit (DR-67). As a constant, the commit had drawn a new placement for every
  commit, and a commit that changed only documents missed two clocks on the committed seed.
* The synthesis banks decode each module's merge start a cycle early (DR-68), and the lane
  trainer's tap judgement has no reset term in its enable (DR-69), the two paths that missed
  in that run.

What it was checked with
------------------------

The release runs are recorded in runs/release-1.0.md. Every result in this list except the
first and the last comes from one ``make release`` on a fresh clone of be7c087:

* ``make ci`` on a fresh clone with an empty HOME: lint, the model tests, 17 unit testbenches,
  the short top-level case against the model, synthesis, the pin check, ecppack of the packed
  design and six planted faults, 9 stages passed.
* Every top-level case (24) through the board's pins against the bit-exact model, in the
  coverage build: 1,609 checks, none failed, and 96.6 % (4,145 of 4,293 lines) of the RTL lines hit.
* The unit testbenches and the short case with random initial values on seeds 2 and 3 (and
  on seed 5 in ``make ci``).
* The short case on the synthesized netlist: 60 of 60 checks.
* The top level in Icarus with every register that no reset sets at X: no watched output
  unknown after its reset, 36 of 36 checks.
* Place and route on seeds 1 to 4 with the floorplan and without ``--timing-allow-fail``:
  every clock met with hold on all four, the DAC and ADC registers in their I/O cells, every
  clock crossing within its limit in the routed design of seed 1, and a bitstream of
  1,638,553 bytes from ecppack.
* The nulling of the model's resonator plant (worst carrier 57.7 dB down), the snapshot path
  over all 64 MB, and the timestream and readback rates, each in its own run record.

What was not checked
--------------------

* Nothing has run on a board. Every result comes from simulation of the RTL or of the
  synthesized netlist, and from the place-and-route reports of nextpnr.
* The external interface budgets (`Timing budgets <timing_budgets.rst>`_) rest partly on
  assumed figures of the FPGA's I/O cells, the PHY, the SDRAM, the ADC and the DACs, each
  marked as assumed with its source. nextpnr does not time pin-to-pin relationships, and its
  model gives every pip of the global clock network the same delay.
* The behaviour of ODDRX1F, IDDRX1F, DELAYF, DCSC and DP16KD is taken from the project's
  simulation models and Yosys's mappings, not from the vendor's models or hardware.
* 68 detectors per module are a later release. The decimator has been run at 68 detectors in
  its unit testbench and on its netlist, and the rest of the design has not.
* The known issues of the README list every miss and waiver that stands at this release.
