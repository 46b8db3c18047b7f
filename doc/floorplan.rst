Floorplan
=========

The LFE5U-85F has three multiplier rows of 52 MULT18X18D each (tile rows 10, 34 and 58) and
four block RAM rows of 52 DP16KD each (rows 22, 46, 70 and 82) on a grid of 125 by 94 tiles.
Each sample-path bank uses the multipliers and block RAMs of one row pair and keeps its logic
beside them, because a bank spread over the die puts die-crossing routes inside its own
schedule logic. The floorplan therefore cuts the die into three bands, one per multiplier
row, each ending halfway between its last block RAM row and the next multiplier row. The
units of a band are placed from left to right.

Bands and regions
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Band
     - Tile rows
     - Resource rows
     - Units, left to right
   * - 1
     - 0 to 28
     - MULT 10, EBR 22
     - analysis bank A, nuller bank A
   * - 2
     - 29 to 52
     - MULT 34, EBR 46
     - analysis bank B, nuller bank B
   * - 3
     - 53 to 93
     - MULT 58, EBR 70 and 82
     - carrier bank A, detector engine, carrier bank B

A synthesis bank needs 18 multipliers and 28 block RAMs, so two synthesis banks never fit in
one of the upper bands (56 block RAMs against 52). Each upper band therefore pairs an
analysis bank with a nuller bank (38 multipliers, 47 block RAMs), and the bottom band, which
has two block RAM rows, takes both carrier banks and the engine (45 multipliers, 68 block
RAMs). The analysis banks sit on the left, next to the ADC pins of bank 7, and the synthesis
banks reach the right half, where the DAC banks lie (see `Pins <pins.rst>`_).

Each region is a rectangle that spans its band. It grows from the left edge of the band one
tile column at a time until it holds the unit's multipliers and block RAMs plus one spare of
each, and until the unit's flip-flops and LUTs would fill no more than three quarters of
those in it. The last unit of a band takes the rest of the band with no spare block.

The regions printed by ``make pnr`` for the release commit be7c087, the same on every seed,
are:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Unit
     - Tile columns
     - Tile rows
     - MULT used of
     - EBR used of
     - FF used of
   * - Analysis bank A
     - 0 to 49
     - 0 to 28
     - 20 of 21
     - 19 of 21
     - 6,604 of 9,600
   * - Nuller bank A
     - 50 to 124
     - 0 to 28
     - 18 of 31
     - 28 of 31
     - 9,409 of 15,000
   * - Analysis bank B
     - 0 to 52
     - 29 to 52
     - 20 of 22
     - 19 of 22
     - 6,661 of 8,976
   * - Nuller bank B
     - 53 to 124
     - 29 to 52
     - 18 of 30
     - 28 of 30
     - 9,409 of 12,672
   * - Carrier bank A
     - 0 to 44
     - 53 to 93
     - 18 of 19
     - 28 of 38, and 3 of the snapshot unit
     - 9,409 of 13,072
   * - Detector engine
     - 45 to 69
     - 53 to 93
     - 9 of 10
     - 12 of 20
     - 3,620 of 7,600
   * - Carrier bank B
     - 70 to 124
     - 53 to 93
     - 18 of 23
     - 28 of 46
     - 9,409 of 16,720

What is constrained
-------------------

The unit's multipliers and block RAMs are placed in its region, and so is every register
outside the units whose loads all lie in that one unit. That covers the unit's copy of the
dsp reset, the table port registers of the engine and the reader's sample copies of the
analysis banks. The logic of a bank is not constrained. It is drawn to the blocks it feeds,
which the placer fixes early, and it stays clear of the die-wide spread without a
constraint of its own.

The three block RAMs of the snapshot unit's FIFOs are placed in carrier bank A's region as
well, beside the SDRAM pins of bank 6, where 10 of the region's 38 block RAMs are free. The
capture FIFO's read side closes a loop through the SDRAM controller within one sdram cycle,
and when its two block RAMs were left to the placer they landed 41 tiles apart and the loop
missed 100 MHz (runs/pnr-eth-pipelining.md).

The sample-phase counter has no region. clk20 reaches it on a primary clock net, as dsp
reaches its loads (`Clocks and resets <clocks_resets.rst>`_, "Clocks"), so wherever the
counter settles among its four loads no clock route counts against crossing X3. Regions of
a few tiles for single registers are not used, because the static placer stayed in strict
legalisation for over half an hour on one or more seeds with each of them, at 3 x 3 and at
12 x 12 tiles (runs/release-1.2-18f4e4b.md, runs/crossings-x3-x45.md).

Every other cell is placed freely. In the routed designs of b59f2d5 (seed 1) and of the
release (seed 2) the Ethernet MAC and the register bridge settle in the middle of the die, in
the spare logic between the nuller bank B region and the engine (tile columns 45 to 72, rows
25 to 90 for nine tenths of their cells), close to the engine's table port that the bridge
drives. The snapshot unit
lies in the lower left, next to the SDRAM pins of bank 6, the ADC deserializers beside their
lanes in bank 7, and the DAC formatters in the right half beside the DAC banks.
The data registers of the DAC buses and the ADC lane cells are in the I/O logic of their own
pins, which ``flow/check_io_cells.py`` checks on every routed design.

Placement
---------

.. image:: ../runs/placement.png
   :alt: Placement of the committed seed, cells coloured by unit

The picture is drawn from the routed design of the committed seed by
``flow/placement_picture.py``. Each tile is coloured by the unit that owns most of its
cells. The run that made it is named in the README's status table.

How it is applied
-----------------

The regions are set by ``flow/floorplan.py``, which nextpnr runs before placement
(``--pre-place``) in ``make pnr``. It reads the tile grid and the rows of the multipliers and
block RAMs from the chip database through nextpnr's Python API, counts each unit's cells in
the packed design and prints the regions. The flow stops with an error when a unit does not
fit its band.

Note that nextpnr's static placer honours a region only when it legalizes a cell, by
searching outward from where its analytic step left the cell. With the logic of every bank
constrained as well (``FLOORPLAN_SCOPE=all``) that search did not end within 33 minutes, and
HeAP could not legalize the same constraints at all, so only the blocks and the copies are
constrained by default.

Every register of a logic tile shares one clock and one LSR signal, so a register with a
reset that few others share can only go into a tile of its own. Near full, the static
placer's legaliser did not find such a tile and stayed in strict legalisation for over an hour on
about one seed in three (DR-109). Synthesis therefore maps every sync reset of fewer than
eight registers into logic, which leaves 161 tile control sets.

Wire use and routing time
-------------------------

The routing time of the complete image depends strongly on the seed and the netlist. Seeds 2
and 1 of b59f2d5 took 19.5 and 71 minutes, seed 1 of f2a074f was still routing after 84
minutes with about 200 arcs left when it was stopped, and seeds 1, 2 and 4 of the release
took 14 to 18 minutes and seed 3 took 59, of which 42 on its last 634 arcs. In each long
run router1 spends most of its time on its last few hundred arcs, while the wire use of the
routed design is spread evenly over the die.
``flow/wire_use.py``, which ``make pnr`` runs on every routed design, counts the routing
wires over blocks of five by five tiles. On seed 1 of b59f2d5 the busiest block (tile
columns 50 to 54, rows 55 to 59, between the engine and the Ethernet units) uses 3,570 wires
against a mean of 2,175, and the next four lie in the nuller regions and analysis bank A at
3,388 to 3,564. On the committed seed of the release the busiest block (columns 50 to 54,
rows 60 to 64) holds 3,434 wires against a mean of 2,171, and on seed 3 the busiest holds
1.65 times the mean, against 1.58 to 1.62 on the other three. No region stands out, so the long tail is a handful of arcs that compete for
the input wires of single cells rather than a congested region of the floorplan, and no
region was cut back for it.
