Interface timing budgets
========================

The fast external interfaces of the image are launched and captured by registers in the I/O
cells of their own pins, and the slow ones (SPI and IRIG-B) by fabric flops. nextpnr does not
time the relationship between a pin and its clock, so each interface is budgeted here by
hand. A budget starts from the clock relationship at the pins, takes off every term and
ends with its margin.

A figure marked "routed" comes from seed 1 of the release commit be7c087 in ``make release``
(the other seeds give the same unless stated), through ``flow/dac_skew.py``, ``flow/check_io_cells.py`` or ``make crossings``. Every
other figure is assumed, and its source is named. Figures of the FPGA's I/O cells are taken
from the Project Trellis timing database for speed grade 8, the data that nextpnr's own
timing model is built from. They must be replaced by the pin-referred figures of the "ECP5
and ECP5-5G Family Data Sheet", section "External Switching Characteristics", before the
board is signed off. No part number is fixed for the ADC, the DAC, the PHY or the SDRAM, so
their figures are those of a common part of the kind, and you must replace them with the
data sheet of the part that is fitted.

In the routed design every interface register is placed in the I/O cell of its pin: the 128
DAC data registers and the eight forwarded DAC clocks (ODDRX1F), the DELAYF and IDDRX1F of
the eight ADC lanes, the IDDRX1F and ODDRX1F of all twelve RGMII pins, and the output and
input registers of the SDRAM command, address and DQ pins and the tristate registers of the
DQ pins, with an ODDRX1F for the SDRAM clock. The SPI, IRIG-B, LED and SDRAM DQM pins are driven or sampled by fabric flops.

DAC buses
---------

Every DAC data pin is launched by the output register of its own I/O cell and every
forwarded clock by the ODDRX1F of its own I/O cell, all on the one dac clock net. A word
therefore changes on a rising dac edge, and the forwarded clock edge that latches it comes
half a dac period (12.5 ns) later, on the falling edge. The DAC sees 12.5 ns of setup and
12.5 ns of hold, less the terms below.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Half dac period
     - 12.5
     - 12.5
     - 40 MHz dac clock
   * - Output register (1.018 ns) against the clock's ODDRX1F (0.739 to 0.743 ns)
     - -0.28
     - +0.28
     - assumed, Trellis database
   * - Two LVCMOS33 output buffers (1.819 to 2.193 ns each), full range
     - -0.37
     - -0.37
     - assumed, Trellis database
   * - Routed clock-to-pin spread within one bus
     - 0.00
     - 0.00
     - routed, seeds 1 to 4
   * - Clock tree skew within one bank, which nextpnr's model gives as zero
     - -0.20
     - -0.20
     - assumed, data sheet to replace
   * - Duty-cycle error of the dac clock at the ODDRX1F
     - -0.50
     - -0.50
     - assumed
   * - Jitter of the sample PLL output
     - -0.20
     - -0.20
     - assumed
   * - DAC setup and hold time
     - -2.00
     - -1.50
     - assumed, common 16-bit parallel DAC
   * - Board trace mismatch within one bus
     - -0.20
     - -0.20
     - assumed, board layout
   * - Margin
     - 8.75
     - 9.81
     -

The same words reach all eight converters, and the loop phase of each detector is set once on
the built board, so the skew across converters must also stay bounded. The specification
limits the spread over all 136 pins to 2.0 ns, which moves the phase of a 5 MHz carrier by at
most 3.6 degrees from one build to the next. The 17 pins of one bus are held to 1.0 ns.

The spread at the pins is the routed clock-to-pin spread plus the terms that nextpnr does not
see. Every bus lies in one bank, so within a bus the clock tree term is the skew within one
bank and the board term is the trace mismatch within one bus. The output register and buffer
range applies in full to both. What the assumed terms leave of each limit is the limit on the
routed spread.

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 28

   * - Term
     - One bus (ns)
     - All buses (ns)
     - Source
   * - Limit on the spread at the pins
     - 1.00
     - 2.00
     -
   * - Clock tree skew, within one bank or between banks 1 to 4, which nextpnr's model gives as zero
     - 0.20
     - 0.50
     - assumed, data sheet to replace
   * - Output register and LVCMOS33 buffer range
     - 0.37
     - 0.37
     - assumed, Trellis database
   * - Board trace mismatch, within one bus or between buses
     - 0.20
     - 0.20
     - assumed, board layout
   * - Assumed terms
     - 0.77
     - 1.07
     -
   * - Limit on the routed clock-to-pin spread
     - 0.23
     - 0.93
     -
   * - Routed clock-to-pin spread
     - 0.00
     - 0.00
     - routed, seeds 1 to 4
   * - Margin
     - 0.23
     - 0.93
     -

The offset of 0.28 ns between a data register and the forwarded clock's ODDRX1F is fixed and
the same on every bus. It is charged in the setup and hold table and is left out of the
spread.

The routed clock-to-pin delay of each of the 136 pins is the delay of the dac clock from its
DCSC to the pin's I/O cell plus the route from the I/O cell to the pad, walked over the pips
of the routed design by ``flow/dac_skew.py`` in ``make pnr``. Every pin has 0.400 ns (0.300 ns
of clock routing and 0.100 ns to the pad) on all four seeds. Note that nextpnr gives every
pip of the primary clock network the same delay, so the routed figures show the shape of each
pin's clock path (a DCSC, quadrant, spine and branch path of six pips) rather than the
silicon skew of the clock tree. The assumed clock tree terms stand for that.

The check fails when the routed spread of a bus or over all buses exceeds its limit on the
routed clock-to-pin spread, judged to the picosecond that it prints. It reads the limits and
every assumed term from the spread table, so you change a figure there and nowhere else. A
further row marked assumed is added to the terms of its columns. The check also fails when
the table, its limit row or one of the three terms above is missing, when a figure cannot be
read, or when the "Assumed terms" or "Limit on the routed clock-to-pin spread" row does not
match the sum worked from the other rows.

``flow/check_io_cells.py`` fails the pack and the routed design when a DAC data register, a
forwarded-clock ODDRX1F or an ADC lane's DELAYF and IDDRX1F is not in the I/O logic at its
own pin's site, or when the DAC I/O cells are on more than one clock net. A data register
left in the fabric, for example a flop that has lost its I/O register attribute, would launch
its pin through a route of unknown length, outside the budgets above.

ADC lanes
---------

Each lane carries 14 bits per sample, DDR on the 140 MHz DCO, so a bit lasts 3.571 ns. The
IDDRX1F of every lane is clocked by the DCO from its PCLK pin over the primary clock
network, and the lane's DELAYF moves the data against that clock. Training scans all 128
steps of the DELAYF with the test pattern, finds the widest run of steps at which the word
is read correctly and sets the delay to its centre. Static skews between a lane and the DCO
(the ADC's own, the board's and the clock insertion delay) are therefore taken out lane by
lane, and the budget is left with the terms that move or that the scan cannot see.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - Time (ns)
     - Source
   * - Bit period, 280 Mbit/s
     - 3.571
     - 140 MHz DCO, DDR
   * - Data edges against the DCO, uncertainty from bit to bit
     - -0.60
     - assumed, common 14-bit octal serial-LVDS ADC
   * - DCO and data jitter
     - -0.10
     - assumed
   * - IDDRX1F setup (0.305 ns) and hold (0.197 ns)
     - -0.50
     - assumed, Trellis database
   * - Window in which the word is read correctly
     - 2.37
     -
   * - DELAYF range, 128 steps of 25 ps
     - 3.20
     - assumed, the project's DELAYF model
   * - Half a step lost to the quantization of the centre
     - -0.01
     -
   * - Drift of the window after training (temperature, supply)
     - -0.10
     - assumed
   * - Margin each side, window inside the scan
     - 1.07
     -
   * - Margin each side, worst placement of the scan
     - 0.39
     -

The scan covers 3.2 ns, less than one bit. When the unsettled part of the bit (1.20 ns) lies in
the middle of the scan, the scan sees two runs of (3.2 - 1.2) / 2 = 1.0 ns, and the centre
of the one chosen is 0.50 ns from its nearer edge. That case sets the margin at 0.39 ns.
The trainer accepts a lane only when its window is at least 20 steps (0.5 ns), which alone
guarantees 0.25 ns to the nearer edge. Training runs again after every relock, so drift only
counts from the last training. The FCO drives only the sample PLL and has no budget of its
own. Its phase against the lanes is the crossing X1 of `Clocks and resets
<clocks_resets.rst>`_.

RGMII
-----

The PHY must be strapped to add the delay on its receive clock and not on its transmit clock.
RXC then arrives centred on the receive data, and the image samples it with IDDRX1F cells
clocked by RXC directly, from its PCLK pin and with no DELAYF. On the transmit side the image
launches TXD and TX_CTL from ODDRX1F cells on ``clk_eth`` and TXC from an ODDRX1F on
``clk_eth90`` (D0 = 1, D1 = 0), so each TXC edge lies a quarter period (2.0 ns) after the
data change. The PHY's limits come from the RGMII specification, version 2.0, timing table.
A PHY that also delayed TXC would move its sampling edge onto the next data change, and a PHY
without receive delay would sample RXD at its transitions. Both must be avoided.

.. list-table:: Receive, at the IDDRX1F
   :header-rows: 1
   :widths: 52 12 12 24

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - PHY output with receive delay, data valid around RXC (TsetupT, TholdT minimum)
     - 1.2
     - 1.2
     - RGMII specification
   * - RXC against RXD and RX_CTL on the board, matched traces
     - -0.1
     - -0.1
     - assumed, board layout
   * - IDDRX1F requirement at the pin with RXC on a PCLK pin
     - -0.6
     - -0.6
     - assumed, data sheet to replace
   * - Margin
     - 0.5
     - 0.5
     -

The Trellis database gives the IDDRX1F 0.305 ns of setup and 0.197 ns of hold at its own
input, but the requirement at the pin also depends on the RXC insertion delay over the
primary clock network, which neither it nor nextpnr gives. The assumed 0.6 ns stands for
both until the data sheet's figure for a centred DDR input on a PCLK clock replaces it.

.. list-table:: Transmit, at the PHY
   :header-rows: 1
   :widths: 52 12 12 24

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - TXC edge in the middle of a 4.0 ns half period
     - 2.0
     - 2.0
     - 125 MHz, 90 degrees
   * - Phase error between ``clk_eth`` and ``clk_eth90``
     - -0.1
     - -0.1
     - assumed
   * - Output delay of data against TXC, one bank, LVCMOS25 fast slew
     - -0.3
     - -0.3
     - assumed, data sheet to replace
   * - Duty cycle of the PLL outputs, 48 to 52 %
     - -0.2
     - -0.2
     - assumed
   * - TXC against TXD and TX_CTL on the board, matched traces
     - -0.1
     - -0.1
     - assumed, board layout
   * - PHY input without transmit delay (TsetupR, TholdR minimum)
     - -1.0
     - -1.0
     - RGMII specification
   * - Margin
     - 0.3
     - 0.3
     -

Data and TXC leave through the same kind of cell and buffer (ODDRX1F, 0.739 to 0.743 ns,
and LVCMOS25, 1.736 to 1.766 ns, in the Trellis database), so the assumed 0.3 ns stands for
the clock tree and pad skew between the pins rather than for a difference of cells.

SDRAM
-----

The command and address registers and the output, tristate and input registers of every DQ
pin are placed in the I/O cells on ``clk_sdram``, and ``flow/check_io_cells.py`` checks this
on every seed. Each DQ pin has a tristate register of its own (an OFS1P3JX that the reset
sets), which drives the buffer's T input directly. The SDRAM clock pin is driven by an
ODDRX1F from ``clk_sdram_pin``, the local PLL's CLKOS3, which runs 6.0 ns (216 degrees)
behind ``clk_sdram``. DQM stays in the fabric, because the four DQM pins carry one value,
and it changes only when initialization ends. The SDRAM runs at CAS latency 3.

Every figure of the FPGA that the Trellis database gives is taken from it, and
``tb/unit/sdram/pin_budget.py`` reads them where the database is installed. The database
has no clock network delays and no DELAYF step. ``clk_sdram`` and ``clk_sdram_pin`` reach
their I/O cells over two global nets of the same PLL, so their insertion delays cancel
except for an assumed skew. The figures of the SDRAM are those of a common 100 MHz
16 M x 32 part at CAS latency 3.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Figure
     - Value (ns)
     - Source
   * - Output register, clock to output (OREG)
     - 1.018
     - Trellis database
   * - Tristate register, clock to output (TSREG)
     - 0.763
     - Trellis database
   * - ODDRX1F, clock to output
     - 0.739 to 0.743
     - Trellis database
   * - LVCMOS33 output buffer (PADDO to pad)
     - 1.819 to 2.193
     - Trellis database
   * - LVCMOS33 enable to driven pad (PADDT to pad)
     - 2.113 to 2.542
     - Trellis database
   * - LVCMOS33 input buffer (pad to PADDI)
     - 0.921 to 0.970
     - Trellis database
   * - Input register (IREG) setup and hold at its input
     - 0.317, 0.258
     - Trellis database
   * - Fabric flop, clock to output
     - 0.329 to 0.395
     - Trellis database
   * - Route from PADDI to the input register
     - 0 to 0.2
     - assumed
   * - Skew between ``clk_sdram`` and ``clk_sdram_pin`` at the I/O cells
     - 0.5
     - assumed
   * - Board trace, each signal
     - 0.3 to 0.6, clock and data matched to 0.1
     - assumed, board layout
   * - SDRAM access time tAC, output hold tOH
     - 6.0 max, 2.5 min
     - assumed, common part
   * - SDRAM input setup tIS and hold tIH
     - 1.5, 1.0
     - assumed, common part
   * - SDRAM output to high impedance tHZ
     - 5.4 max
     - assumed, common part

A data pin therefore leaves 2.837 to 3.211 ns after its ``clk_sdram`` edge, the clock pin
2.558 to 2.936 ns after its ``clk_sdram_pin`` edge, and the enable drives DQ 2.876 to
3.305 ns after its ``clk_sdram`` edge. The database gives each buffer at its own test load.
A heavier load on the board slows the clock pin and the data pins alike, which cancels in the
write paths and moves a read word later by the same amount.

A command or data word leaves its I/O register at a ``clk_sdram`` edge and is sampled by the
SDRAM at the pin clock edge that follows ``p`` later, so setup takes ``p`` and hold takes the
rest of the 10 ns period. A read word sampled by the SDRAM at pin clock edge ``j`` is valid
at the FPGA from pin edge ``j + 2`` plus tAC until pin edge ``j + 3`` plus tOH, both delayed
by the clock's trip out and the data's trip back. The input register takes it at the
``clk_sdram`` edge four cycles after the edge that launched the read command, which is six
cycles after the controller decides the column. Every path between the two clocks loses the
skew.

.. list-table:: Slack at ``p`` = 6.0 ns
   :header-rows: 1
   :widths: 28 56 16

   * - Path
     - Slack
     - ns
   * - Write setup
     - ``p`` - (data out max - clock out min) - skew - mismatch - tIS
     - 3.25
   * - Write hold
     - 10 - ``p`` - (clock out max - data out min) - skew - mismatch - tIH
     - 2.30
   * - First write word
     - ``p`` + clock out min - enable max - skew - mismatch - tIS
     - 3.15
   * - Read setup
     - 20 - ``p`` - clock out max - tAC - 2 traces max - input buffer max - route max -
       IREG setup - skew
     - 1.88
   * - Read hold
     - ``p`` - 10 + clock out min + tOH + 2 traces min + input buffer min + route min -
       IREG hold - skew
     - 1.82
   * - DQ turnaround, write after read
     - 20 + enable min - ``p`` - clock out max - 2 traces max - tHZ - skew
     - 6.84

The read setup and the read hold add up to 3.70 ns whatever the phase, and ``p`` moves slack
from one to the other. The read capture is centred at ``p`` = 6.03 ns, and 6.0 ns is the PLL
step nearest to it. The read hold is then the smallest slack, 1.82 ns. Every path is positive
for ``p`` between 4.18 and 7.87 ns, where the read hold sets the lower end and the read setup
the upper (``python3 tb/unit/sdram/pin_budget.py``, `runs/pnr-capture-read-enable.md`).

.. list-table:: Slack against the pin clock phase
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - ``p`` (ns)
     - CPHASE, FPHASE
     - First write word
     - Write hold
     - Read setup
     - Read hold
     - Smallest
   * - 5.50
     - 6, 6
     - 2.65
     - 2.80
     - 2.38
     - 1.32
     - 1.32
   * - 5.75
     - 6, 7
     - 2.90
     - 2.55
     - 2.13
     - 1.57
     - 1.57
   * - 6.00
     - 7, 0
     - 3.15
     - 2.30
     - 1.88
     - 1.82
     - 1.82
   * - 6.25
     - 7, 1
     - 3.40
     - 2.05
     - 1.63
     - 2.07
     - 1.63
   * - 6.50
     - 7, 2
     - 3.65
     - 1.80
     - 1.38
     - 2.32
     - 1.38

Both read paths keep more than 1.8 ns, so the read capture has no adjustable delay. If the
data sheets of the FPGA and the fitted part give another window, run
``python3 tb/unit/sdram/pin_budget.py`` with their figures in place of the database's and
the assumed ones, move the phase with CLKOS3_CPHASE and CLKOS3_FPHASE in ``local_pll`` in
steps of 0.25 ns (one eighth of a VCO cycle), and work this table again. The script fails
when a path has no slack or when another PLL step centres the read capture better.

After a read the SDRAM drives DQ until at most tHZ after the edge that samples its last
word, which is two edges after the burst terminate at edge ``t``. The schedule allows a
write command at edge ``t + 4`` at the earliest, and its enable leaves the I/O cells on the
same ``clk_sdram`` edge as the command. The turnaround row counts from the SDRAM letting go to
the FPGA driving, with the release delayed by both traces before it reaches the FPGA pins.
If a part measures tHZ from the edge after its last word instead, the slack falls by 10 ns,
and the two would overlap by up to 3.6 ns. The schedule never reaches this turnaround in
practice, because block reads are refused during a capture and a block read accepted before
an arm ends at least 1,000 cycles before the first capture page is complete. In the other
direction the enable falls no later than the edge that launches the read command, and the
SDRAM drives DQ two pin edges after that command at the earliest, which leaves over 20 ns.

During an sdram reset the pins change only on ``clk_sdram`` edges (see `Clocks and resets
<clocks_resets.rst>`_, "Resets"), so a reset adds no path to this budget.

The unit testbench uses 4.0 ns out for every pin, 5.0 ns for the enable, 0.45 ns traces,
tAC 6.0 ns, tOH 2.5 ns and the pin clock phase of 6.0 ns. It drives a poison word on DQ
outside each read word's valid window, so that a capture edge one cycle off fails every
read, it flags any cycle in which the FPGA and the SDRAM drive DQ together, and it counts
every pin change that does not fall on a ``clk_sdram`` edge. The top-level testbench takes
the pin clock from the PLL model, connects the pins without delay and adds 4.9 ns (4.0 ns
out and two traces) to the read data.

SPI
---

Both SPI masters only write (the image never reads ``synth_sdo`` or ``adc_sdio``). They run
in eth with a half period of 8 cycles (64 ns, SCLK at 7.8125 MHz). Chip select, SCLK and the
data come from fabric flops on the same eth edge. The data changes as SCLK falls and the
slave samples it at the next rising edge, so both setup and hold start from a half period.
Chip select falls with the first bit, a half period before the first rising edge, and rises a
half period after the last falling edge.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - SCLK half period
     - 64
     - 64
     - 125 MHz, 8 cycles
   * - Skew between the SCLK and data pins, fabric routes and LVCMOS25 buffers
     - -5
     - -5
     - assumed, not timed by nextpnr
   * - Slave setup and hold
     - -10
     - -10
     - assumed, common synthesizer and ADC
   * - Board
     - -1
     - -1
     - assumed, board layout
   * - Margin
     - 48
     - 48
     -

SPI flash
---------

The configuration flash runs in mode 0 at ``clk_eth`` divided by 6 (20.83 MHz, a 48 ns
period). Chip select, D0 and the SPI clock come from fabric flops of the flash controller on
the same eth edge, and the clock reaches the MCLK ball through USRMCLK. The clock is low for
three eth cycles and high for three. D0 changes as the clock falls and the flash samples it
at the next rising edge. The flash drives D1 after each falling edge, and the controller
samples it with the eth edge that raises the clock, 24 ns after the fall that launched it.
Between bytes the clock can stay low for as long as a client stalls, which only lengthens a
low time.

.. list-table:: Assumed figures of the pins and the flash
   :header-rows: 1
   :widths: 50 14 36

   * - Figure
     - Value (ns)
     - Source
   * - Flop to ball for chip select and D0, fabric route and LVCMOS33 buffer
     - 3.0 to 8.0
     - assumed, not timed by nextpnr
   * - Flop through USRMCLK to the MCLK ball
     - 3.0 to 7.0
     - assumed, not in the Trellis database
   * - Ball to capture flop for D1, LVCMOS33 buffer and fabric route
     - 1.5 to 4.0
     - assumed, not timed by nextpnr
   * - Capture flop setup
     - 0.2
     - assumed
   * - Board trace, each way
     - 0.5
     - assumed, board layout
   * - Flash data setup and hold at its clock (tDVCH, tCHDX)
     - 2.0, 3.0
     - assumed, common 128 Mbit part
   * - Flash clock to data valid (tCLQV)
     - 8.0
     - assumed, common 128 Mbit part
   * - Flash clock high and low time (tCLH, tCLL)
     - 9.0
     - assumed, 45 % of the 50 MHz read clock
   * - Chip select setup and hold at the clock (tSLCH, tCHSH)
     - 5.0
     - assumed, common 128 Mbit part
   * - Chip select high between commands (tSHSL)
     - 50
     - assumed, common 128 Mbit part

The read of D1 is the tight path. The falling edge leaves the flop at ``t``, reaches the
flash at most 7.0 ns later and starts the next bit, which arrives at the capture flop before
the eth edge at ``t`` + 24 ns. Its other side is never close, since the flash holds a bit
until the following falling edge, 24 ns after the capture edge.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - D0 into the flash, half a period from fall to rise
     - 24.0
     - 24.0
     - 125 MHz, 3 cycles
   * - Clock against data at the balls, slowest against fastest
     - -5.0
     - -4.0
     - the figures above
   * - Board
     - -1.0
     - -1.0
     - assumed
   * - Flash setup and hold
     - -2.0
     - -3.0
     - assumed
   * - Margin, D0
     - 16.0
     - 16.0
     -
   * - D1 into the controller, fall to the capture edge
     - 24.0
     - 24.0
     - 125 MHz, 3 cycles
   * - Clock to the MCLK ball
     - -7.0
     - 3.0
     - assumed
   * - Board, clock out and data back
     - -1.0
     - 1.0
     - assumed
   * - Flash clock to data valid, no hold assumed
     - -8.0
     - 0.0
     - assumed
   * - Ball to capture flop, and its setup
     - -4.2
     - 1.5
     - assumed
   * - Margin, D1
     - 3.8
     - 29.5
     -

The chip select rules hold with the clock and select paths at their extremes. Chip select
falls at least 32 ns (four eth cycles) before the first rising clock, rises 24 ns after the
last falling clock (48 ns after the last rising one), and stays high for at least 112 ns
(14 cycles). Against the flash figures, with 5.0 ns of skew between the clock and select
paths and 1.0 ns of duty distortion (assumed), the smallest margin is 14.0 ns on the clock
high and low times. The wait after the last falling clock keeps the clock low at the flash
whenever chip select rises, as mode 0 needs.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Rule
     - Controller (ns)
     - Flash (ns)
     - Margin (ns)
   * - Clock rate, read command 0x03
     - 48.0 period
     - 20.0 period
     - 28.0
   * - Clock high and low time
     - 24.0
     - 9.0
     - 14.0
   * - Chip select to first rising clock
     - 32.0
     - 5.0
     - 22.0
   * - Last rising clock to chip select high
     - 48.0
     - 5.0
     - 38.0
   * - Last falling clock to chip select high
     - 24.0
     - 0
     - 19.0
   * - Chip select high
     - 112
     - 50
     - 57.0

The D1 margin rests on the assumed USRMCLK delay. If the fitted part or a measured USRMCLK
delay leaves less than 1 ns, capture D1 one eth cycle later, which adds 8 ns of setup and
still leaves 21.5 ns of hold.

IRIG-B
------

The IRIG-B level passes a two-flop synchronizer in dsp and is sampled once per sample period,
so every pulse width is measured in whole periods of 50 ns. A symbol is accepted within a
tenth of a bit (1 ms) of its nominal width, and the budget is that window against the
measuring error. The routed delay from the pin to the synchronizer is 3.51 to 4.03 ns (routed,
crossing X29), the same for both edges of a pulse, so it does not change a width.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Term
     - Time (µs)
     - Source
   * - Window around the nominal width, a tenth of a 10 ms bit
     - 1000
     - IRIG-B, 100 pulses per second
   * - Sampling once per sample period, one period at each edge
     - -0.10
     - 20 MS/s
   * - Synchronizer, one dsp cycle at each edge
     - -0.02
     - 120 MHz
   * - Difference of rise and fall at the pin from the source and its cable
     - -1.0
     - assumed, DC level shift distribution
   * - Margin
     - 998.9
     -

The on-time mark is seen 8 to 67 ns after the edge at the pin, and ``irig_sample_count``
dates every sample period from that mark.

Field update
------------

An update sends the image a page at a time with one request in flight: a request of 66
operations (64 page buffer words, the address and the program command), its reply, and then
status reads until the page is programmed, because the page buffer refuses writes while a
program runs. The host tool reads the status at once and then every 1 ms. The board's share
of a request is measured in ``tb_top:flash_update`` (``runs/tb-top-flash-cases.md``): 42.5 us
from the first byte of a page request at the PHY to the first byte of its reply, and 1.9 us
for a status read. The flash side of each command is measured in ``make flash-full``
(``runs/flash-full-size.md``) with the flash model at the part's typical and maximum times,
which remain the assumed figures of the interface. The host's own turnaround of 0.2 ms a
request is assumed for a host on the board's network.

.. list-table:: Flash side of each command, measured through the flash logic
   :header-rows: 1
   :widths: 40 30 30

   * - Command
     - Typical flash times
     - Maximum flash times
   * - Program page (0.1013 ms of it on the SPI bus)
     - 0.5013 ms
     - 3.1016 ms
   * - Erase block
     - 150.003 ms
     - 2,000.003 ms
   * - CRC, 0.3840 us a byte
     - 660.45 ms for the slot
     - 660.45 ms
   * - Confirm (header read and a 4-byte program)
     - 0.417 ms
     - 3.017 ms

The slot of the release size holds 1,719,920 bytes with its pad, so the tool programs 6,718
pages (the pad page is blank and left out) and erases the header block and 27 blocks of the
slot.

.. list-table:: Update of the 1.64 MB release bitstream
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Typical (s)
     - Maximum (s)
     - Source
   * - 6,718 pages: the request and its reply (0.25 ms), a status read at once, then reads
       1.2 ms apart until the program has ended (1.65 ms a page typical, 4.05 ms maximum)
     - 11.1
     - 27.2
     - measured and assumed
   * - 28 block erases
     - 4.2
     - 56.0
     - measured on the flash model
   * - CRC of the slot on the board, before the header and again before the confirm
     - 1.3
     - 1.3
     - measured
   * - Reboot: ramp-down and 4,800 samples, then configuration at the default 2.4 MHz master
       clock
     - 5.5
     - 5.5
     - worked from the bitstream size, not measured
   * - Total
     - 22.1
     - 90.0
     -

The update takes 22.1 s at the typical figures, against the 60 s that the plan allows, so
it keeps 38 s for a slower host. Without the network and the host, the flash logic alone
takes 8.25 s from the first erase to the header at the typical figures and 77.6 s at the
maximum (``runs/flash-full-size.md``). A host that reads the status every 0.5 ms instead of
every 1 ms saves about 3 s. At the maximum figures the erases alone take 56 s.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface
     - Smallest margin
     - Set by
   * - DAC bus, data against its clock
     - 8.75 ns
     - setup
   * - DAC bus, spread within one bus
     - 0.23 ns
     - the 1.0 ns limit
   * - DAC buses, skew across converters
     - 0.93 ns
     - the 2.0 ns limit
   * - ADC lanes
     - 0.39 ns
     - worst placement of the scan
   * - RGMII receive
     - 0.5 ns
     - setup and hold
   * - RGMII transmit
     - 0.3 ns
     - setup and hold
   * - SDRAM
     - 1.82 ns
     - read hold at 216 degrees
   * - SPI
     - 48 ns
     - setup and hold
   * - SPI flash
     - 3.8 ns
     - D1 setup at the rising clock, assumed USRMCLK delay
   * - IRIG-B
     - 998.9 µs
     - pulse width window
