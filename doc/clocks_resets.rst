Clocks and resets
=================

The image has two clock families. The sample family (adc_bit, clk20, dsp, dac) follows the
ADC frame clock, which the board synthesizer derives from the observatory's 10 MHz
reference. The local family (local, eth, sdram) runs from the 25 MHz oscillator on the board.
The nulling loop stays inside the sample family, and every transfer between the two families
is outside it. The control logic that starts the sample family and watches it lives in the
local family and keeps working while the sample clocks are absent.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 11 11 33 45

   * - Clock
     - Frequency
     - Source
     - Drives
   * - adc_bit
     - 140 MHz
     - ADC DCO on a PCLK pair of bank 7
     - DELAYF, IDDRX1F, gearbox, tag synchronizer and ring writes, lane trainer, DCO divider
   * - clk20
     - 20 MHz
     - Sample PLL CLKOS2 (divide 24), also the PLL feedback, through a DCCA onto a primary
       clock net
     - The 2-bit Gray sample-phase counter, nothing else
   * - dsp
     - 120 MHz
     - Sample PLL CLKOP (divide 4)
     - Ring reads, the whole sample path, DAC holding registers, dsp table port
   * - dac
     - 40 MHz
     - Sample PLL CLKOS (divide 12) through a DCSC whose other input is local
     - DAC output registers and the eight forwarded DAC clocks
   * - local
     - 25 MHz
     - Oscillator on the LLC PLL input of bank 6
     - Power-on counter, clock monitor, fault state machine, DAC fallback clock
   * - eth, eth90
     - 125 MHz
     - Local PLL (feedback divide 5), second output at 90 degrees
     - Start sequencer, SPI masters, table arbiter, and later the MAC and register bridge
   * - eth_rx
     - 125 MHz
     - PHY RXC on a PCLK pin of bank 0
     - RGMII receive, CRC check and the write side of the RX FIFO
   * - sdram
     - 100 MHz
     - Local PLL CLKOS2, with CLKOS3 6.0 ns behind it for the SDRAM clock pin
     - SDRAM controller and snapshot DMA
   * - ref_mon
     - 10 MHz
     - Reference buffer on bank 7
     - The reference divider (divide by 8), nothing else

The sample PLL runs its VCO at 480 MHz with ``CLKI_DIV = 1`` and ``CLKFB_DIV = 1`` and takes
its feedback from clk20, which makes the clk20 rising edge the sample boundary after any lock.
The FCO pin drives only the PLL, because nextpnr packs an IDDRX1F or DELAYF only on a pin
with no other load.

Resets
------

Each domain has its own reset, released on the third clean edge of its own clock. A domain in
reset accepts no transfer at any port.

The adc_bit, dac and sdram resets assert asynchronously. The dsp and eth resets assert on a
clock edge, the second or third after the request, because only the first flop of their
synchronizers (``ON_EDGE``) takes the request asynchronously. State that these domains keep
through their resets is written by logic that their resets clear, and a clear between two edges
could land in the setup window of a write and leave a multi-bit register with part of its new
value. With the reset on an edge, a write in flight lands whole or not at all. Registers of
kept state whose write logic is cleared asynchronously also take no write while the reset is
high. Their ready flags (``dsp_ready``, ``eth_ready``) still fall at once. The structure is
checked on the synthesized netlist by ``make kept-state``, which fails if an asynchronously
asserted reset, or a flop that one clears, reaches the write side of a kept register.

The sdram domain is the exception. The snapshot memory passes ``sdram_reset`` through two
more ``clk_sdram`` flops, and every sdram-side register takes the reset from the second of
them. The domain therefore enters reset on the second or third ``clk_sdram`` edge after
``local_domain_reset`` rises and leaves it two edges after ``sdram_reset`` falls. The
command registers and the SDRAM I/O registers reset synchronously, one edge after the rest,
so the SDRAM pins change only on ``clk_sdram`` edges, also at the start and end of a reset.
A register cleared between two edges would move a pin inside the hold time of the SDRAM.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain
     - Reset source
   * - local
     - Power-on counter (4,096 cycles of the 25 MHz oscillator after configuration). Never
       again.
   * - eth
     - Power-on, or the local PLL out of lock.
   * - adc_bit, dac, dsp
     - The start sequencer (``adc_bit_reset``, ``dac_reset``, ``dsp_reset``). It asserts all
       three at power-up and at each restart, and asserts adc_bit and dac again after a
       failed lane training, while dsp is still held. On a host reset request it asserts
       dsp alone, or all three for a lane retrain (see `Reset requests`_).
   * - eth_rx
     - ``local_domain_reset``, the PHY held in reset, or RXC absent (`Interface
       <interface.rst>`_, "PHY management").
   * - sdram
     - Power-on, or the local PLL out of lock (``local_domain_reset``, as for eth).
   * - clk20, ref_mon
     - None. The sample-phase counter and the dividers run freely, because any start value
       is correct for them.

The DCO divider in adc_bit and the reference divider in ref_mon are outside all resets. If
the adc_bit reset also stopped the DCO divider, the monitor would see the sample clock stop
and turn a reset of adc_bit into a sample-clock fault.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Domain
     - Lost
     - Kept
     - Ports meanwhile
   * - adc_bit
     - The lane trainer's state. A training in progress is abandoned.
     - The DELAYF taps, the gearbox boundaries, the ring and the DCO divider. Samples keep
       flowing into the ring at their tagged positions, and the latency does not change.
     - ``adc_bit_ready`` low. ``train_request`` is not answered and ``train_acknowledge``
       stays low. The dsp domain reads the ring as usual.
   * - dsp
     - Integrators, NCO phases, ramp (back to 0), warm-up counts, frame origin, and the
       contents of the analysis and synthesis pipelines. A new frame origin is fixed at
       the release.
     - The detector table and gain registers (block RAM and registers without reset), the
       decimation, the sample history and frame slots (not cleared, hidden by the warm-up), the
       clk20 slot counter, and the frame counter and IRIG-B time, which are reset only at
       power-up. A table write in flight at the reset lands whole or not at all.
     - The table arbiter answers a host access with ``host_error`` at once and raises no
       table request. The DAC holding registers are cleared (see `DAC words at a dsp
       reset`_), and each DAC shows midscale until the first output sample of frame 16 of
       its module.
   * - dac
     - The output registers, set to midscale (0x8000 at the pins).
     - Everything in dsp, and the dac cycle parity, which has no reset. The loop keeps
       running with both combs off at the SQUID.
     - The forwarded clocks keep toggling in their normal phase from the cycle parity, and
       the DACs latch midscale. After the release the words resume at the next handoff slot
       with their own slot bits.
   * - eth
     - The start sequencer, which starts again from its first step. The sample domains
       are reset, the synthesizer and ADC reprogrammed and the lanes retrained. The SPI
       masters, the table arbiter state, the MAC state, and the register request in progress
       with any access in flight.
     - The local domain and the fault state. Block RAM contents, including the detector table
       and, later, the settings master copy. The registers that only ``eth_power_up_reset``
       clears: the bridge's last sequence number, stored reply and stored address, the
       timestream module enable, destination address, port and MAC, the snapshot module
       select and length, the flash address, length, CRC result and status, and the boot and
       settings results of the flash controller. The timestream drop count, which is kept in
       dsp and read through X43.
     - ``host_acknowledge`` stays low. No table request is raised, and after the release the
       arbiter waits for ``table_acknowledge`` to stay low for 16 cycles before it grants
       again. SPI chip selects are high. Later the RGMII transmitter is idle.
   * - eth_rx
     - The RX FIFO (both halves) and any partly received datagram.
     - Everything else.
     - The bridge receives nothing.
   * - sdram
     - The SDRAM contents, which are not refreshed during the reset. A capture or readback in
       progress is aborted and the capture and readback FIFOs are flushed on both sides.
       The status, pages written and start frame return to their reset values.
     - Module select and length, held in eth.
     - Snapshot accesses are answered as in reset. From the third ``clk_sdram`` edge after
       the reset rises until the sdram side has left it, the SDRAM pins show deselect (CS
       high) with CKE low, DQM high and DQ released, every change on a clock edge. A burst
       in progress is not terminated. CKE low suspends it, and with DQM high it neither
       writes nor drives DQ until the precharge of the power-up sequence ends it. After the
       release the controller runs that sequence before it accepts a capture.
   * - local
     - Everything. It happens only at power-up, together with eth.
     -
     - The DCSC selects the local clock in plain multiplexer mode, all DACs are forced to
       midscale and the sample PLL is held in reset.

DAC words at a dsp reset
~~~~~~~~~~~~~~~~~~~~~~~~

The formatter clears its holding registers at the end of the dsp cycle in which the dsp reset
arrives. In period ``P`` the dac clock takes the nuller word of DAC index ``P`` at the end of
slot 2 and the carrier word of DAC index ``P + 1`` at the end of slot 5. A holding register
that changes on the same edge still gives its old value. For a reset that arrives in slot
``sigma`` of period ``P``, the first words that are zero (midscale at the pins) are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset in slot
     - Nuller words zero from
     - Carrier words zero from
   * - 0 or 1
     - ``P``
     - ``P + 1``
   * - 2 to 4
     - ``P + 1``
     - ``P + 1``
   * - 5
     - ``P + 1``
     - ``P + 2``

The top-level testbench records the period and slot of each dsp reset and gives the model
these indices as the epoch's ``nuller_zero_from`` and ``carrier_zero_from``.

Start sequence
--------------

The start sequencer runs in eth and works before the synthesizer has been programmed and
before any sample clock exists. It shows its step on ``sequencer_state`` and restarts from
step 0 when the sample clock is lost at step 3 or later, or when a step other than 0 and 8
lasts 100 ms (12,500,000 eth cycles).

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Step
     - Name
     - Action and condition to leave
   * - 0
     - Start
     - All three sample domains in reset. Wait 125 cycles.
   * - 1
     - Synthesizer
     - Write the synthesizer registers through SPI (reset, reference divider 1, feedback
       divider 200, output divider 100, output enable, lock detect on its pin, run).
   * - 2
     - Wait clocks
     - Wait for synthesizer lock and for the fault state machine's ``clock_ready`` (DCO good,
       sample PLL locked and settled, DAC clock back on the PLL), and at least 125 cycles.
       Release adc_bit and dac.
   * - 3
     - Release ADC
     - Wait for ``adc_bit_ready`` and ``dac_ready``.
   * - 4
     - ADC test
     - Write the ADC through SPI: two's complement output, one-bit-high test pattern.
   * - 5
     - Train
     - Four-phase request to the lane trainer, which trains one lane at a time (about
       0.92 ms for the eight lanes). If ``train_ok`` is low when it acknowledges, reset
       adc_bit and dac and go back to step 0.
   * - 6
     - ADC normal
     - Write the ADC test pattern off. Release dsp.
   * - 7
     - Release dsp
     - Wait for ``dsp_ready``.
   * - 8
     - Ready
     - ``sample_path_ready`` high. The fault state machine may now allow outputs.

In ``tb_top:short`` the dsp domain is released about 1.3 ms after power-up, most of it spent
in lane training.

Reset requests
~~~~~~~~~~~~~~

A host asks for a reset through the reset request register of the local space (`Interface
<interface.rst>`_, "local space"). The request reaches the sequencer over a four-phase
handshake (crossings X36 and X37), and the sequencer acts on it only at the steps below.
At any earlier step the request is answered without action, because the sequence in
progress already holds the same domains in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Request
     - Acted on at
     - Action
   * - dsp reset
     - Steps 7 and 8
     - Assert dsp and go to step 6, which writes the ADC test mode off once more (no change
       at the ADC) and then releases dsp. adc_bit and dac keep running.
   * - Lane retrain
     - Steps 6, 7 and 8
     - Assert adc_bit, dac and dsp and go to step 2. The synthesizer is not programmed
       again, so step 2 ends after its 125 cycles and the lanes are trained from step 4.

A restart (time-out, lost sample clock or the restart command) in the same cycle wins over
both, and a lane retrain wins over a dsp reset. Because ``sample_path_ready`` falls, the fault
state machine moves from Run to Hold and the outputs come back after the good time, as
after a sample-clock fault.

The sequencer does not reload the detector table, which survives each restart in block
RAM. After configuration it is all zero, which leaves each detector disabled until it
is written.

Fault state machine
-------------------

One fault state machine in local, outside all sample-domain resets, decides when the
outputs may be on. It watches the reference and DCO rates, the synthesizer lock pin, both PLL
locks and ``sample_path_ready``.

Clock monitor
~~~~~~~~~~~~~

Both watched clocks arrive divided so that the 25 MHz sampling cannot alias them: the DCO by
32 (4.375 MHz) and the reference by 8 (1.25 MHz). Each divided level passes a two-flop
synchronizer, and its rising edges are counted over a shared window.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting
     - DCO
     - Reference
   * - Window
     - 1,000 local cycles (40 µs)
     - same window
   * - Expected count
     - 175
     - 50
   * - Pass limits (inclusive)
     - 171 to 179
     - 48 to 52
   * - Always passes (one count of quantization each side)
     - 137.6 to 142.4 MHz
     - 9.8 to 10.2 MHz
   * - Stall limit (level unchanged)
     - 16 cycles (half period is 2.9)
     - 64 cycles (half period is 10)

A stall marks the clock bad at once. A wrong rate marks it bad at the end of the window. With
the divide by 32, a 60 MHz DCO counts 75 and a 100 MHz DCO counts 125, and both fail. A DCO
would have to run near 660 MHz to alias back into the pass limits, far beyond anything the
ADC can produce.

States
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - State
     - Outputs
     - Leaves when
   * - Fallback
     - DCSC on local in plain multiplexer mode, DAC forced to midscale, outputs not allowed.
       The sample PLL is held in reset while the DCO is bad, then released after 25 cycles,
       and reset again 20 ms after its release unless the state has been left by then.
     - DCO good and PLL locked without a break for 2,500 cycles (100 µs): to Switch mode.
   * - Switch mode
     - DCSC set to glitchless mode, still on local.
     - After 16 cycles: to Switch select.
   * - Switch select
     - DCSC selects the sample PLL 40 MHz. Both inputs run and the glitchless switch completes.
     - After 16 cycles: to Hold, with ``clock_ready`` high.
   * - Hold
     - Outputs not allowed. The ramp goes to zero and the integrators freeze. Midscale is
       forced until the sequencer reaches step 8.
     - All conditions good for the good time (250,000 cycles, 10 ms): to Run.
   * - Run
     - ``outputs_allowed`` high. The ramp goes to full level.
     - Any condition bad: to Hold.

From any state other than Fallback, a bad DCO rate or an unlocked sample PLL goes to
Fallback at once. ``clock_ready`` then falls, the sequencer restarts, and the dsp domain is
reset, and the integrators restart from zero through the warm-up. A lost reference or an
unlocked synthesizer only moves Run to Hold, because the synthesizer holds its output and the
sample clock keeps running. If the PLL then drops lock as well, the restart goes through
Fallback and Hold again, and the outputs stay off until all conditions have been good for
the good time.

The state machine drives four frame flags, synchronized into dsp for the timestream:
reference lost, synthesizer unlocked, sample clock lost (or not yet ready), and ramping. The
ramping flag stays high from the moment outputs are disallowed until 13,750 cycles (550 µs)
after they are allowed again, which covers the 409.6 µs ramp and the bank delay.

Reference loss to zero output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 1 ms. The worst case is a reference at a wrong rate rather than a
stopped one, because a stop is caught by the stall limit within 2.7 µs.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - Detection at the end of the second window
     - 80.0 µs
   * - Synchronizer, fault state machine to Hold, two dsp flops
     - 0.2 µs
   * - Wait for module 0's next frame start, where ``r`` first steps down
     - 12.8 µs
   * - 31 further steps of 2,048 to ``r = 0``
     - 396.8 µs
   * - Module 7's first frame at ``r = 0`` ends 224 samples later, and its output is zero
       after seven more hops and the 238-sample offset, 2,150 samples after the last step
     - 107.5 µs
   * - Total
     - 597.3 µs

Sample-clock stop to midscale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 1 ms.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Bound
   * - Divided DCO level unchanged for the stall limit, counted from its last change
     - 0.64 µs
   * - Input synchronizer, rate flag and fault state machine register
     - 0.16 µs
   * - DCSC switch in plain multiplexer mode and asynchronous preset of the DAC output
       registers to midscale
     - under 0.01 µs
   * - Next forwarded clock edge from the 25 MHz fallback
     - 0.04 µs
   * - Total
     - 0.85 µs

A DCO that keeps running at a wrong rate is caught at the end of the second window, which
gives 80.2 µs. A PLL that drops lock is caught through its two-flop synchronizer in 0.1 µs.

Configuration flash and reboot
------------------------------

The flash controller runs on eth. Its SPI engine divides eth by six for a 20.8 MHz SCK,
which leaves the device through USRMCLK, and launches MOSI and the chip select from eth
registers. MISO is captured on the eth edge that raises SCK (`Interface timing budgets
<timing_budgets.rst>`_, "SPI flash"). The device itself configures from the same flash at the
default master clock of 2.4 MHz, before any user clock runs.

Two resets reach the flash logic. ``eth_reset`` clears the SPI engine, the access layer,
the register port and the command state, so an eth reset cuts a command in flight and the
flash is left as the interface describes for that case. ``eth_power_up_reset`` follows only
the power-on reset and clears what must last through an eth reset: the image register and
its confirmation timer, the settings status and restore done, and the reload register that
drives PROGRAMN. The identity is read again after every eth reset, and the PHY stays in
reset until that read is done, which keeps eth_rx in reset while the board addresses
change (X44).

At power-up the local power-on counter runs first, then the local PLL locks and eth leaves
reset. The boot engine reads the identity, the role word, the header and both settings
copies in eth, while ``outputs_hold`` (X45) keeps the fault state machine out of run. The
settings engine writes the restored values once the start sequencer reaches step 8, and
the hold falls with restore done, after which the outputs ramp up at the end of the good
time.

A reboot crosses three domains in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Step
     - Domain
     - Event
   * - 1
     - eth
     - The boot engine raises ``outputs_hold`` for a reboot command or at the end of the
       confirmation timer.
   * - 2
     - local
     - The hold arrives through X45 and the fault state machine leaves run, so the ramp
       level falls to zero as on a reference loss.
   * - 3
     - dsp
     - ``combs_zero`` rises once the ramp level has read zero for 4,800 samples, and
       reaches eth through X46. With the sample clock stopped it never rises, and the boot
       engine goes on after 2 ms.
   * - 4
     - eth
     - A commanded reboot waits for the transmitter to mark the reply sent, and 64 eth
       cycles more, so the frame leaves the RGMII pins whole.
   * - 5
     - eth
     - The reload register sets and ``reload_n`` pulls PROGRAMN low. The device
       reconfigures, every user pin goes to high impedance, and each clock stops until the
       new image starts them again.

The reload register is cleared only by ``eth_power_up_reset``, so PROGRAMN stays low through
any eth reset that the PLL might see while the device starts to reconfigure.

Crossings
---------

Each crossing is listed here with its method, the delay bound it needs and its routed
delay. The routed figures are from seed 1 of commit 8060967. ``make crossings SEED=n``
measures them on the routed design of that seed and writes them into this table
(``PNR_DIR`` and ``COMMIT`` name another routed design). ``flow/crossings.csv`` names the
cells of every crossing by the hierarchical names of the RTL, one line per group of
signals, with the launching and capturing clock and the numeric limits of the check. When
you add a crossing, add its row here and its lines there, because the check fails on a row
without lines and on a line without a row.

A figure is the largest delay over the pins of a line, from the clock edge at the launching
cell to the input of the capturing flop. It contains the clock-to-out of the launching cell
and the routed nets and logic, from nextpnr's timing model of the routed design. Where a
line has a lower limit, the smallest delay is given too, taken with the fast cell and pip
delays. The routed clock net up to the launching flop is added to the largest delay, and
that sum is checked. The reference input of ref_mon runs on general routing, so its
crossings carry a figure in parentheses with its clock route. Nothing is added for the
global clock network, which nextpnr times as zero, so the clock skew between domains is left
to the bounds. clk20 takes a primary clock net through a DCCA, as dsp does, because on
general routing its route to the counter counted against the half dsp cycle of X3.

Bounds written with clock terms are checked with 0.5 ns of skew and 0.2 ns of setup or
hold. The DCSC delay counts as zero against the largest delay of X5 and as 2.0 ns (assumed)
against its smallest, which gives X5 the limits 16.0 ns and -5.6 ns. The half dsp cycle of
X3 gives it a lower limit of -3.4 ns.

The check fails when a line finds no path, when one of its cell patterns matches no cell
on its clock, when a figure breaks its limit, when an arrival time that it computes differs
by more than 2 ps from nextpnr's own report of the same pin, and when a flop is reached from
another clock through cells that no line names.

.. list-table::
   :header-rows: 1
   :widths: 5 12 17 26 22 18

   * - No.
     - From, to
     - Signals
     - Method
     - Bound needed
     - Routed delay
   * - X1
     - clk20 to adc_bit
     - Sample phase (2-bit Gray)
     - Two-flop synchronizer, then delayed four cycles so that it is sampled mid-word, about
       25 ns from either counter step. Tags the ring entry.
     - Maximum path delay under 7.1 ns (one adc_bit cycle).
     - 1.82 ns
   * - X2
     - adc_bit to dsp
     - Ring, 4 entries of 8 x 14 bits
     - Written at the tagged position, read at slot 3 of period ``p`` from position
       ``(p - 2) mod 4``, while the entry is at rest (margins in the specification, "Input
       and the ring").
     - Maximum delay from ring flop to dsp flop under 16.7 ns. No minimum.
     - 3.96 ns
   * - X3
     - clk20 to dsp
     - Sample phase
     - Captured on the falling dsp edge, 4.17 ns after the counter steps at the shared edge
       that starts slot 0, then on the rising edge that starts slot 1. A status bit flags a
       change seen at any other slot.
     - Maximum delay under 3.46 ns (4.17 ns less 0.5 ns of skew and 0.2 ns of setup). Hold
       is met by the half cycle. nextpnr reports the delay of this cross-clock path but does
       not check hold between clocks, so the routed delay is read from the report.
     - 0.85 ns, smallest 0.64 ns
   * - X4
     - clk20 to dac
     - Sample phase
     - Captured on the falling dac edge, 12.5 ns from the counter step, because the DCSC
       delays the dac clock against clk20 and the shared rising edge would be a hold race.
     - Maximum delay under 12.5 ns.
     - 0.91 ns
   * - X5
     - dsp to dac
     - Eight 16-bit DAC words and their slot bits, which the phase check samples too (``slot_seen``)
     - Holding registers change at slots 4 and 1, the dac clock captures at slots 0 and 3.
       Each word is stable two dsp cycles before its capture edge and one after.
     - Maximum delay under 16.7 ns plus the DCSC delay, less skew and setup. Minimum delay
       above the DCSC delay plus skew and hold, less 8.3 ns.
     - 4.99 ns, smallest 0.88 ns
   * - X6
     - local to dsp
     - ``outputs_allowed``, ``frame_fault_flags[3:0]``
     - Two-flop synchronizer per bit. The flags are independent levels, read once per hop.
     - Maximum delay under 8.3 ns.
     - 1.11 ns
   * - X7
     - local to DCSC
     - ``dac_clock_select``, ``dac_clock_plain_mux``
     - Direct to SEL and MODESEL. Plain mode switches at once away from a dead clock,
       glitchless mode synchronizes inside the DCSC with both clocks running.
     - None.
     - 5.46 ns
   * - X8
     - local to dac
     - ``dac_force_midscale``
     - Asynchronous preset of all DAC output registers to midscale (0x8000), together with
       the dac reset, through
       a reset synchronizer on the dac clock that releases on the third dac edge. The release
       comes within a few local cycles of ``sample_path_ready``, while the dsp warm-up still
       holds all words at zero (the first word that is not zero leaves at least 229 µs after
       the dsp release).
     - Release path under one dac cycle (25 ns). None for the clear.
     - 1.38 ns
   * - X9
     - eth to dsp
     - ``table_request`` and the payload ``table_write``, ``table_address``,
       ``table_data``
     - Four-phase handshake. The payload is set one eth cycle before the request rises and
       held until the acknowledge is seen. The receiver acts only on a request that rises
       after it has seen it low since its own reset.
     - Payload maximum delay under 16.7 ns (the two dsp cycles of the request synchronizer).
     - | payload 2.28 ns
       | request 1.11 ns
   * - X10
     - dsp to eth
     - ``table_acknowledge``, ``table_read_data``
     - Two-flop synchronizer with reset value 1 for the acknowledge. Read data set one dsp
       cycle before the acknowledge and held while it is high.
     - Read data maximum delay under 16 ns (two eth cycles).
     - | read data 2.56 ns
       | acknowledge 1.90 ns
   * - X11
     - adc_bit, dsp, dac to eth
     - ``adc_bit_ready``, ``dsp_ready``, ``dac_ready``
     - Two-flop synchronizer per bit (reset status for the sequencer, the arbiter and later
       the bridge).
     - Maximum delay under 8 ns.
     - | adc_bit ready 1.58 ns
       | dsp ready 1.36 ns
       | dac ready 1.38 ns
   * - X12
     - eth to adc_bit and back
     - ``train_request``, ``train_acknowledge``, ``train_ok``
     - Four-phase handshake. ``train_ok`` is set before the acknowledge rises and read only
       while it is high.
     - ``train_ok`` maximum delay under 16 ns.
     - | request 1.21 ns
       | acknowledge 1.40 ns
       | train_ok 1.72 ns
   * - X13
     - eth to each sample domain
     - ``adc_bit_reset``, ``dac_reset``, ``dsp_reset``
     - Asynchronous assertion, release through a three-flop reset synchronizer in the target
       domain.
     - Release path under one target clock cycle.
     - | adc_bit reset 0.88 ns
       | dac reset 0.95 ns
       | dsp reset 1.38 ns
   * - X14
     - local and eth
     - ``clock_ready`` (to eth), ``sample_path_ready`` (to local)
     - Two-flop synchronizer per bit.
     - Maximum delay under 8 ns into eth, under 40 ns into local.
     - | clock_ready 1.84 ns
       | sample_path_ready 2.08 ns
   * - X15
     - pins to local and eth
     - ``synth_lock_pin``, ``sample_pll_lock``, ``local_pll_lock``
     - Two-flop synchronizer per bit (``synth_lock_pin`` into both domains).
     - None beyond the synchronizer.
     - | synthesizer lock to eth 2.60 ns
       | synthesizer lock to local 3.93 ns
       | PLL locks 4.88 ns
   * - X16
     - adc_bit to local
     - ``dco_divided`` (DCO divided by 32, 4.375 MHz)
     - Free-running divider, two-flop synchronizer, edge count per window.
     - Maximum delay under 40 ns. The half period is 114 ns.
     - 1.43 ns
   * - X17
     - ref_mon to local
     - ``ref_divided`` (reference divided by 8, 1.25 MHz)
     - Free-running divider, two-flop synchronizer, edge count per window.
     - Maximum delay under 40 ns. The half period is 400 ns.
     - 1.74 ns (2.45 ns with the launching clock's route)
   * - X18
     - local to sample PLL
     - ``sample_pll_reset``
     - Asynchronous PLL reset input.
     - None.
     - 5.03 ns
   * - X19
     - local to eth, dsp, sdram and eth_rx
     - Power-on reset (``por``) and ``local_domain_reset`` (``por`` or the local PLL out of
       lock)
     - Asynchronous assertion, release through a three-flop reset synchronizer in each
       domain. eth, sdram and eth_rx take ``local_domain_reset``. dsp and the power-up reset
       of eth take ``por`` alone. In sdram two more flops then assert and release the reset
       on ``clk_sdram`` (see `Resets`_).
     - Release path under one cycle of the target clock.
     - | power-on reset to eth 3.83 ns
       | power-on reset to dsp 1.05 ns
       | power-on reset to sdram 1.93 ns
       | power-on reset to eth_rx 2.89 ns
       | local PLL lock to eth 7.34 ns
       | local PLL lock to sdram 5.44 ns
       | local PLL lock to eth_rx 6.40 ns
   * - X20
     - eth to local
     - ``local_request`` and the payload ``local_write``, ``local_address``, ``local_data``
     - Four-phase handshake. The payload is set one eth cycle before the request rises and
       held until the acknowledge is seen. The receiver acts only on a request that rises
       after it has seen it low since its own reset.
     - Payload maximum delay under 80 ns (the two local cycles of the request synchronizer).
     - | payload 5.91 ns
       | request 1.15 ns
   * - X21
     - local to eth
     - ``local_acknowledge``, ``local_read_data``, ``local_error``
     - Two-flop synchronizer for the acknowledge, reset high in the bridge. Read data and
       error set one local cycle before the acknowledge and held while it is high.
     - Read data maximum delay under 16 ns (two eth cycles).
     - | read data and error 3.71 ns
       | acknowledge 1.39 ns
   * - X22
     - eth to sdram
     - Snapshot accesses: command, register offset or word address, count, module select
       and length
     - Four-phase handshake. The payload is set one eth cycle before the request rises and
       held until the acknowledge is seen. The receiver acts only on a request that rises
       after it has seen it low since its own reset.
     - Payload maximum delay under 20 ns (the two sdram cycles of the request synchronizer).
     - | payload 6.19 ns
       | request 0.94 ns
   * - X23
     - sdram to eth
     - Acknowledge, status and read data of X22, and the sdram domain out of reset
     - Two-flop synchronizers, the acknowledge's with reset value 1. Status and read data
       are set one sdram cycle before the acknowledge and held while it is high.
     - Status and read data maximum delay under 16 ns (two eth cycles).
     - | status and read data 2.12 ns
       | acknowledge 1.22 ns
       | sdram ready 1.65 ns
   * - X24
     - dsp to eth
     - Timestream datagrams
     - Asynchronous FIFO with Gray pointers, reset rule below.
     - Pointer maximum delay under 8 ns and pointer bit skew under 8 ns.
     - | write pointer 1.18 ns
       | read pointer 1.38 ns
       | flush flags to eth 1.37 ns
       | flush flags to dsp 1.06 ns
   * - X25
     - eth_rx to eth
     - Received bytes
     - Asynchronous FIFO with Gray pointers, reset rule below.
     - As X24.
     - | write pointer 1.36 ns
       | read pointer 1.55 ns
       | flush flags to eth 1.15 ns
       | flush flags to eth_rx 1.17 ns
   * - X26
     - dsp to sdram
     - Snapshot samples
     - Asynchronous FIFO with Gray pointers, reset rule below.
     - Pointer maximum delay and bit skew under 8.3 ns.
     - | write pointer 1.17 ns
       | read pointer 1.02 ns
       | flush flags to sdram 1.19 ns
       | flush flags to dsp 1.13 ns
   * - X27
     - sdram to eth
     - Snapshot readback
     - Asynchronous FIFO with Gray pointers, reset rule below.
     - Pointer maximum delay and bit skew under 8 ns.
     - | write pointer 1.32 ns
       | read pointer 1.52 ns
       | flush flags to eth 1.44 ns
       | flush flags to sdram 1.33 ns
   * - X28
     - eth_rx to eth
     - RXC presence (divided RXC toggle)
     - RXC divided by eight outside every reset, two-flop synchronizer. Absent after 32 eth
       cycles without a change, present after 15 changes.
     - Maximum delay under 8 ns.
     - 0.91 ns
   * - X29
     - pin to dsp
     - IRIG-B level
     - Two-flop synchronizer.
     - None beyond the synchronizer.
     - 2.70 ns
   * - X30
     - eth to eth90, sdram to its shifted copy
     - RGMII transmit clock, SDRAM pin clock
     - Outputs of one PLL, timed by nextpnr as related clocks.
     - Met by the routed timing report.
     - | RGMII transmit clock no data path
       | SDRAM pin clock no data path
   * - X31
     - sdram to dsp
     - Capture enable, module select and length
     - Four-phase handshake with X32. The enable passes a two-flop synchronizer with reset
       value 1, so the dsp side acts only on an enable that rises after it has seen it low.
       Module select and length are set when the capture is armed, at least one sdram cycle
       before the enable rises, and held until it falls.
     - Settings maximum delay under 16.7 ns (the two dsp cycles of the enable synchronizer).
     - | capture settings 1.21 ns
       | capture enable 0.97 ns
   * - X32
     - dsp to sdram
     - Capture acknowledge
     - Two-flop synchronizer with reset value 1. The dsp side lowers it only after the
       capture FIFO shows empty, so the sdram side has taken the end marker first.
     - None beyond the synchronizer.
     - 1.19 ns
   * - X33
     - dsp to local
     - ``slot_alignment_fault``
     - Held high by ``fault_hold`` for 16 dsp cycles (133 ns) after each fault, then a
       two-flop synchronizer with reset value 1.
     - Maximum delay under 40 ns. The held flag spans more than three local cycles.
     - 0.78 ns
   * - X34
     - dac to local
     - ``dac_phase_fault``
     - Held high by ``fault_hold`` for 8 dac cycles (200 ns, or 320 ns on the local
       fallback clock) after each fault, then a two-flop synchronizer with reset value 1.
     - Maximum delay under 40 ns.
     - 1.93 ns
   * - X35
     - adc_bit to local
     - ``lane_ok[7:0]``, ``train_ok``
     - Two-flop synchronizer per bit. Each bit is a level that changes only at the start
       and the end of a training, and ``train_ok`` also at an adc_bit reset.
     - Maximum delay under 40 ns.
     - 1.56 ns
   * - X36
     - eth to local
     - ``train_request``, reset request acknowledge
     - Two-flop synchronizer per bit. ``train_request`` stays high for the whole training
       (about 0.92 ms).
     - Maximum delay under 40 ns.
     - 1.85 ns
   * - X37
     - local to eth
     - Reset request and ``reset_kind[1:0]``
     - Four-phase handshake with the acknowledge of X36. The kind is set one local cycle
       before the request rises and held until the acknowledge is seen. The request
       synchronizer resets to 1, so a request already high when eth leaves reset is
       acknowledged without action.
     - Kind maximum delay under 56 ns (one local cycle of lead and the two eth cycles of
       the request synchronizer).
     - | reset request 1.28 ns
       | reset kind 5.20 ns
   * - X38
     - pin to eth
     - MDIO (``mdio_in``), read data of the PHY status poll
     - Two-flop synchronizer. A read bit is taken at the eth edge three cycles before MDC
       rises and 61 cycles (488 ns) after the rising edge that the PHY answers, and the PHY
       changes MDIO 0 to 300 ns after that edge.
     - Maximum delay under 24 ns, the three eth cycles before MDC rises.
     - 3.21 ns
   * - X39
     - local to eth
     - ``outputs_allowed``, ``frame_fault_flags[2:0]`` for the LEDs
     - Two-flop synchronizer per LED. The bits are independent levels that drive only the
       LED pins. Flags 0 and 1 are ORed in local ahead of the synchronizer, so a change of
       both in one local cycle can give a pulse of one eth cycle, too short to see.
     - Maximum delay under 8 ns.
     - 2.13 ns
   * - X40
     - eth to eth_rx
     - eth_rx reset request (``hold``, the PHY in reset or RXC absent)
     - Asynchronous assertion through ``rx_reset_request``, ORed with
       ``local_domain_reset`` of X19, release through a three-flop reset synchronizer on
       RXC. Without RXC the synchronizer cannot release, so eth_rx stays in reset until RXC
       returns.
     - Release path under one RXC cycle (8 ns).
     - 1.53 ns
   * - X41
     - eth_rx to eth
     - ``rx_ready`` (eth_rx out of reset)
     - Two-flop synchronizer, then gated by ``hold`` in eth, so ``eth_rx_ready`` falls in the
       same cycle as eth requests the reset. Status for the bridge only.
     - Maximum delay under 8 ns.
     - 1.00 ns
   * - X42
     - eth_rx to eth
     - Receive error counts (``crc_error_gray``, ``length_error_gray``, ``dropped_gray``)
     - Three 2-bit Gray counts without reset, two-flop synchronizer. Each count steps at most
       once a frame, at least two RXC cycles apart, and eth adds the distance modulo 4 from
       its previous sample, which is exact up to three steps between samples.
     - Maximum delay and bit skew under 8 ns.
     - 1.45 ns
   * - X43
     - dsp to eth
     - Timestream drop count (``dropped_gray``, 16 bits)
     - Gray-coded register of a count that steps by one, two-flop synchronizer without
       reset, decoded in eth.
     - Bit skew under 8 ns (one eth cycle).
     - 1.45 ns
   * - X44
     - eth to eth_rx
     - Board MAC address (``board_mac``, 48 bits)
     - Copied into an eth_rx register every cycle without a synchronizer, and compared from
       the copy. It changes only after an identity read, and the PHY, and with it eth_rx,
       stays in reset until that read is done after every eth reset.
     - None.
     - 2.05 ns
   * - X45
     - eth to local
     - ``outputs_hold`` (reboot or settings restore)
     - Two-flop synchronizer with reset value 1, fed from one eth register
       (``u_flash.outputs_hold``) that holds the OR of the boot engine's hold and the
       restore's. A level held for at least the ramp-down or the restore.
     - Maximum delay under 40 ns.
     - 2.12 ns
   * - X46
     - dsp to eth
     - ``combs_zero`` (ramp level at zero for 4,800 samples)
     - Registered in dsp, two-flop synchronizer in eth. A level read by the reboot only.
     - Maximum delay under 8 ns.
     - 1.46 ns
   * - X47
     - pin to eth
     - Flash MISO (``flash_miso``)
     - Not a crossing in time: the flash launches it on the SCK edge that eth generates,
       and eth captures it on the edge that raises SCK, 24 ns later (`Interface timing
       budgets <timing_budgets.rst>`_, "SPI flash").
     - None beyond the budget.
     - 2.87 ns

Each asynchronous FIFO (X24 to X27) flushes both halves when either side is reset, reopens
only after each side has seen the other's pointer cleared, and discards a partly transferred
frame. A reset of one side alone would otherwise leave, for example, the write pointer at 0
and the read pointer at 300, and the reader would take old entries for new data.
