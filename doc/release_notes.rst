Release notes
=============

Release 1.0
-----------

Release 1.0 is the production image of the eight-module readout board on the
LFE5U-85F-8BG756 at commit RELEASE_COMMIT. It holds every unit of the requirements at full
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
* The analysis split and the sample-path interleave are written so that Icarus compiles the
  whole design. The Verilator results are identical before and after.

What it was checked with
------------------------

RELEASE_CHECKS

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
