Design review
=============

The plan was reviewed before design work began, by working concrete cases through it and
recomputing its budgets. A second review covered the plan as amended, and further faults
were found while the specification was written. The departures that the built design makes
from the specification were reviewed in the same way, and the Murphi models of the register
bridge and the SDRAM controller added the last rows. Each row below gives the failing case,
its severity, the fix or the reason for none, and the test or run that covers it. Test names
are those of the testbenches and make targets. Every unit is built, and a cover named
"not written" is a case that no testbench has yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A critically sampled synthesis bank puts an image one bin from each off-centre
       carrier, with gains ``G(e)`` and ``G(e - 1)`` equal at ``e = 0.5``. The analysis bank
       folds it onto the carrier, and the loop nulls the sum. With 2,265 samples of delay the
       residual is -43 dB at ``e = 0.25``, -14 dB at 0.4 and +6.5 dB at 0.5, and the carrier
       bank puts a spur of -8 to 0 dB on the neighbouring resonance.
     - high
     - Both banks oversampled by two (hop 256, bins at 78.125 kHz), keeping 512 points, four
       taps and 256 bins. The images move two bins away, into the stop band.
     - ``make model-nulling``: carriers from -0.5 to +0.5 bin, each nulled by 40 dB or more,
       and the carrier bank's spur at the neighbouring bins.
   * - DR-02
     - At power-up the synthesizer is not programmed, so there is no FCO, the sample PLL
       cannot lock and dsp stays in reset. SPI writes routed through dsp are refused and the
       board never starts.
     - high
     - The start sequencer and SPI masters run in eth and program the synthesizer and ADC at
       power-up and after each relock. The sample domains are released only after
       synthesizer lock, DCO and PLL lock.
     - ``tb_top:powerup``, with a synthesizer model that gives no clock until programmed.
   * - DR-03
     - The FCO stops and the PLL output with it. A glitchless DCSC waits for an edge of the
       dead clock, the midscale synchronizer is clocked by the same dead net, and the DACs
       hold their last word indefinitely.
     - high
     - Leave a clock declared bad in plain multiplexer mode (MODESEL) and clear the DAC
       output registers asynchronously from the monitor. Switch back glitchlessly after lock.
     - ``tb_top:clock_stop``, with a DCSC model that waits for the old clock in glitchless
       mode. DAC pins at midscale within 1 ms.
   * - DR-04
     - The ring's read pointer is reset alone with dsp, or started from a synchronized event
       next to a dsp edge. Seven adc_bit and six dsp edges share a 1.19 ns grid over 50 ns,
       so for some board phases the start moves by a slot and the latency by a sample,
       90 degrees of loop phase at 5 MHz.
     - high
     - No free-running read pointer and no pointer started from a synchronized event. The
       ring is written at the position tagged by the clk20 sample phase and read at one
       constant slot (see DR-13).
     - ``tb_top:reset_adc_bit``, ``tb_top:short``, ``tb_top:dco_sweep``,
       ``tb/unit/adc`` (the sweep of six DCO phases, five bundle skews and three lane-skew patterns). Each measures the latency in all modules.
   * - DR-05
     - The reference is lost and the combs ramp down. The synthesizer steps in holdover, the
       PLL relocks, and the restart ramps both combs up on an unreferenced clock. The same
       reset clears the frame counter and the IRIG-B decoder.
     - high
     - One fault state machine in local allows the ramp up only after reference,
       synthesizer lock, DCO and PLL lock have been good for the good time. The frame counter
       and IRIG-B time reset only at power-up, and frames carry a time-invalid flag until a
       good IRIG-B frame.
     - ``tb_top:ref_loss`` (reference loss, then PLL relock, combs held at zero). ``tb_top:faults``
       reads the frame counter over UDP across every reset and finds it rising, and
       ``tb_top:timestream`` checks the time-invalid flag and the IRIG-B time latched in
       every datagram.
   * - DR-06
     - With a toggle handshake, a reset of one end alone executes the held write again or
       writes the reset-value address and data. An access just before the bridge sees a dsp
       reset executes after the release although the host was told it failed.
     - medium
     - Four-phase level handshake. The receiver acts only on a request that rises after it
       has seen it low since its own reset, the sender waits for the acknowledge to stay low
       after its own reset, and requests are raised only while dsp is ready. The reload and
       the host share one arbiter in eth.
     - ``tb/unit/control`` (``tb_table_handshake``) (each end reset with the request high and low),
       ``tb_top:short`` (an access in the first cycle after the reset ends).
   * - DR-07
     - The FCO pair would drive the PLL, a DELAYF and IDDRX1F and a monitor counter. nextpnr
       rejects an IDDRX1F or DELAYF whose pin net has another load.
     - high
     - The FCO pin drives only the sample PLL. Lanes are aligned from the ADC test pattern,
       and the monitor counts the DCO.
     - ``make pack``.
   * - DR-08
     - The units table summed to 104 multipliers while the text said about 130. The carrier
       bank had fewer than the identical nuller bank, and oversampling doubles the filter
       products.
     - medium
     - Three multipliers per complex product. About 120 of 156 by the count in the
       specification.
     - ``make synth`` utilization report against the units table.
   * - DR-09
     - A 1,024-entry detector table of about 128 bits needs 8 EBR plus the sine table against
       6. The settings master copy, two FIFOs and the stored replies need 8 against 6.
     - medium
     - Memories counted bottom-up from their formats (see DR-23).
     - ``make synth`` utilization report.
   * - DR-10
     - An FFT loaded after the frame's last sample needs about 551 cycles (92 samples) to
       its last bin against a 90-sample budget, and an inverse FFT with a separate
       natural-order buffer about 92.
     - low
     - Each transform stage budgeted at 100 samples. Total 2,285 samples (114.25 µs),
       115 under the specification's 2,400.
     - ``tb_top:short`` and ``tb_top:long``, latency measured in all modules against the
       model.
   * - DR-11
     - The readback address and length, capture arm and module select reach sdram from eth,
       and the bridge needs the reset state of each domain. None was in the crossing list.
     - low
     - Added with four-phase handshakes for requests and two-flop synchronizers for status.
     - Crossing list in `Clocks and resets <clocks_resets.rst>`_ (X11, X22, X23). Routed
       bounds to be recorded under runs/, not yet measured.
   * - DR-12
     - With one stored reply, a delayed duplicate of request ``n`` arriving after ``n + 1``
       executes again and reverts a register. After a reset, a first request whose number
       equals the reset value gets an empty stored reply and is dropped.
     - medium
     - Execute only newer numbers, answer a repeat of the last from the stored reply, reject
       older ones as stale, hold no last number after power-up.
     - ``make model`` (bridge), ``tb/unit/bridge`` (case "sequence rules") and
       ``tb_top:registers`` (check bridge_duplicate).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-13
     - The toggle slot chosen at the adc_bit to dsp crossing can land either side of a dsp
       edge and shift the whole schedule by one dsp cycle. The DAC edges stay fixed against
       the FCO, so for one slot phase in three a word misses its DAC edge, and the loop
       latency changes by 25 ns from one lock to the next.
     - high
     - Fixed in the design. clk20 is the PLL feedback, slots are counted from its phase, the
       ring is written at the clk20 tag and read at one constant slot. The toggle
       measurement is only a status check.
     - ``tb_top:dco_sweep``, ``tb/unit/adc`` (the sweep of six DCO phases, five bundle skews and three lane-skew patterns).
   * - DR-14
     - A DAC word held three dsp cycles and captured three cycles after its change is
       captured at the next launch edge, a hold race that the DCSC delay makes worse.
     - high
     - Fixed in the design. The dsp domain launches at slots 4 and 1, the dac domain
       captures at slots 0 and 3. Each word is stable two cycles before its capture
       edge and one after.
     - ``tb/unit/dac`` (check "holding registers stable 16 ns before and 8 ns after each dac edge") and the routed delay of crossing X5 (runs/, not yet
       measured).
   * - DR-15
     - Resetting one side of an asynchronous FIFO replays old data: the write pointer goes
       back to 0 while the read pointer stays at 300.
     - medium
     - Rule for the four FIFOs (dsp to eth, eth_rx to eth, dsp to sdram, sdram to eth). A
       reset of either side flushes both halves, the FIFO reopens only after each side has
       seen the other's pointer cleared, and a partly transferred frame is discarded.
     - ``tb/unit/fifo:reset_each_side``, ``reset_overlap`` and ``stopped_clock``.
   * - DR-16
     - A restarted host reuses sequence numbers, so its write is taken as a repeat and
       answered from the stored reply of another request, or rejected as stale.
     - medium
     - Rule for the bridge. A read-only last-sequence query, answered whatever
       its sequence number, with which each host session starts.
     - ``make model`` (configuration bridge_careless keeps the counterexample),
       ``tb/unit/bridge`` (case "restarted host without the query") and
       ``tb_top:registers`` (check host_restart).
   * - DR-17
     - The DCO divided by 8 (17.5 MHz) and sampled at 25 MHz counts 7.5 MHz. With the limits
       moved to fit, a 60 MHz DCO passes.
     - high
     - Fixed in the design. DCO divided by 32 (4.375 MHz) before the synchronizer, limits
       set from that rate (171 to 179 per 40 µs window), reference divided by 8 (1.25 MHz).
     - ``tb/unit/control`` (checks "DCO 60.00 MHz rejected" and "DCO 100.00 MHz rejected").

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-18
     - If the adc_bit reset also resets the DCO divider, the divided DCO stops during each
       adc_bit reset, the monitor declares the sample clock lost, and the whole sample path
       restarts.
     - medium
     - Fixed in the design. The DCO and reference dividers run freely outside all resets.
     - ``tb_top:reset_adc_bit`` (no sample-clock fault during the reset).
   * - DR-19
     - The dac domain captures the clk20 sample phase to find its cycle parity. At the shared
       rising edge the DCSC delays the dac clock behind clk20, and the capture can take the
       new value, a hold race that flips the parity for some placements and temperatures.
     - medium
     - Fixed in the design. The dac domain samples the phase on the falling dac edge,
       12.5 ns from the counter step.
     - Routed delay of crossing X4 (runs/, not yet measured), ``tb_top:dco_sweep``.
   * - DR-20
     - An adc_bit reset that cleared the lane alignment or the ring would feed stale words,
       then misaligned words, into the analysis while the integrators run. The sequencer
       retrains only during a restart, and nothing would realign the lanes after an adc_bit
       reset alone.
     - high
     - Fixed in the design. The DELAYF taps, gearbox boundaries and ring are outside the
       adc_bit reset, which resets only the lane trainer.
     - ``tb_top:reset_adc_bit`` (all DAC words match the model through the reset).
   * - DR-21
     - The pairs ``(k, 256 - k)`` of the real split with odd ``k`` complete one per cycle
       during the last 64 outputs of the bit-reversed FFT stream. A split that writes one bin
       per cycle queues 64 cycles and needs about 611 of its 600 cycles.
     - medium
     - Rule in the specification. The split writes two bins per cycle, which brings the
       stage to about 547 cycles.
     - ``tb_top:short`` (bins are read from period ``e + 104``, and a late bin breaks the
       bit-exact match).
   * - DR-22
     - A single-page bin buffer is overwritten inside the engine window. The next frame of
       the same analysis bank writes bins from about period ``e + 115``, inside
       ``e + 104`` to ``e + 133``. In a synthesis bank the next module sends contributions
       from ``e + 168`` while the merge reads until about ``e + 177``.
     - high
     - Rule in the specification. Both bin buffers have two pages.
     - ``tb_top:short``.
   * - DR-23
     - The decided formats take about 176 EBR of 208 (85 %), against about 146 in the plan
       and 144 in the requirements' units table. The nine frame slots of the four synthesis
       banks take 72, and a full 4,096-entry NCO table takes 8.
     - medium
     - Fixed in the design. The NCO is built from a quarter-wave table (1 EBR), which gives
       the same values. Synthesis of the complete image gives 179 EBR of 208.
     - ``make synth`` utilization report.
   * - DR-24
     - The inverse FFT saturates inside a stage only when the comb's sum of bin magnitudes
       exceeds a bound, but then it can saturate even where the output sample would not.
       With the halved first butterfly (DR-28) the bound is 2\ :sup:`17` sqrt(2), about
       185,360.
     - low
     - None. The bound lies above the comb sum at which the DAC can first reach full scale
       (about 2\ :sup:`17`), and the specification states it.
     - Not covered.
   * - DR-25
     - A write answered with an error can still have landed, if the dsp domain went into
       reset after the write strobe and before the acknowledge crossed back.
     - low
     - None in this release. The outcome is specified as unknown, and you must read the
       entry back. The later table reload from the settings master copy removes it.
     - ``tb/unit/control`` (``tb_table_handshake``).
   * - DR-26
     - An eth reset (local PLL out of lock) restarts the start sequencer, which resets all
       sample domains without a ramp.
     - low
     - None. The local PLL loses lock only if the local oscillator fails, and the local
       domain then stops as well.
     - Not covered.

Review of the departures
------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-27
     - The dsp domain captured the clk20 sample phase on the rising dsp edge that starts
       slot 0. The counter steps on the same clk20 edge, so the capture races the counter
       against the skew of the two clock trees, and for some placements the slot counter
       moves by one dsp cycle.
     - high
     - Fixed in the design. The phase is captured on the falling dsp edge, 4.17 ns after
       the step, and then on the rising edge that starts slot 1. The routed delay of
       crossing X3 must stay under about 3.5 ns.
     - ``tb/unit/clock``, and the routed delay of X3 (runs/, not yet recorded).
   * - DR-28
     - The inverse FFT halves in its first butterfly. With ``2^17 - 1`` against
       ``-2^17``, ``R(a - b, 1)`` is +2\ :sup:`17`, which wraps to full negative scale in
       18 bits.
     - medium
     - Fixed in the design. Every halved result is saturated.
     - ``tb/unit/fft`` (inverse).
   * - DR-29
     - Nothing on the board or in the image sets the DACs to two's complement input.
       Parallel DACs commonly take straight binary, in which the midscale word 0x0000 of a
       sample-clock fault or a reset is negative full scale at the SQUID.
     - high
     - Fixed in the design. The pins carry offset binary (top bit inverted), and midscale
       is 0x8000, set asynchronously. The board must strap every DAC for straight binary
       input, which `Interface <interface.rst>`_ states under the DAC ports.
     - ``tb/unit/dac`` (midscale checks), ``tb_top:short`` (every word compared at the
       pins). The board strap is not covered.
   * - DR-30
     - The error bound of the inverse had no term for the rounding of the halved first
       butterfly. Each output collects that rounding from 128 points, up to about 90 LSB,
       beyond what the bound allowed.
     - low
     - Fixed in the specification, with the first-stage term and the halved stage values.
     - ``make model-test``.
   * - DR-31
     - A carrier at ``C = 65,535`` was said to give a full-scale DAC tone. The largest
       polyphase sum of the prototype is 131,128 (gain 1.00043), so the tone peaks exceed
       32,767 and clip.
     - low
     - Limit ``C <= 65,400`` for an unclipped carrier, stated in `Interface
       <interface.rst>`_.
     - ``make model-test``.
   * - DR-32
     - The warm-up derivation took frame 0 of every module to end at hop position
       ``32m + 255``. For modules 1 to 7 the first frame after a reset ends at ``32m - 1``,
       so they need 8 frames to flush samples from before the reset, not 7.
     - low
     - Text fixed. The 16 frames of the warm-up still cover it.
     - ``make model-test``.
   * - DR-33
     - The specification read the ring at slot 2, and the RTL reads it at slot 3.
     - low
     - Text fixed to slot 3, with the margins measured over the DCO sweep.
     - ``tb/unit/adc`` (DCO sweep and ring margins).
   * - DR-34
     - A forward butterfly with ``2^17 - 1`` against ``-2^17`` gives +2\ :sup:`17`, which
       wraps in 18 bits, although the specification said that no butterfly can overflow.
       The analysis bank's vectors reached the same corner.
     - medium
     - Fixed in the design. Every halved result of the forward FFT and the real split is
       saturated.
     - ``tb/unit/fft`` (forward), ``tb/unit/analysis``.
   * - DR-35
     - Exact bin sums of several 18-bit contributions do not fit the 36-bit words counted
       for the synthesis bin buffer, and saturating partial sums would make a bin depend on
       the order of the detectors.
     - medium
     - Fixed in the design. Sums are exact at 27 bits per component and saturated to 18
       bits when the merge reads them. The bin buffer takes 3 EBR per synthesis bank
       instead of 2.
     - ``make synth`` (28 EBR per synthesis bank).
   * - DR-36
     - The merge values ``p.im`` and ``q.re`` reach +2\ :sup:`17` when ``Y[k]`` and
       ``Y[256 - k]`` sit at opposite full scale, and wrap at 18 bits.
     - medium
     - Fixed in the design. ``p`` and ``q`` are exact at 19 bits, and the 19-bit operand of
       the twiddle product is split.
     - ``tb/unit/synthesis`` (full_scale and saturation cases).

Found by model checking
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-37
     - A stale answer does not prove that a request never ran. After a host restart, a
       request of the earlier session still in flight executes with a number newer than the
       new session's write, which has run, and a resend of that write is then answered
       stale.
     - medium
     - Rule for the host. Start each session from a new source port,
       send the query only when no earlier datagram can still arrive, and read stale as
       "this copy did not run".
     - ``make model`` (bridge_late_request keeps the counterexample),
       ``tb/unit/bridge`` (case "request of an earlier session arrives late"),
       ``tb_top:registers`` (check bridge_stale_after_execute).
   * - DR-38
     - An eth reset clears the last sequence number. A copy of a write that ran before the
       reset and arrives after it runs a second time.
     - medium
     - Fixed in the design. ``last``, the stored reply and its address and port are kept
       through an eth reset and cleared only by ``eth_power_up_reset``. ``last`` is taken
       before the first operation runs, and each operation reads status 4 in the stored
       reply until it ends, so a resend after a reset in mid-request runs nothing again. The
       same copy after a power-up still runs twice (DR-53).
     - ``make model`` (bridge, planted_bridge_reset_clears and planted_bridge_early_done),
       ``tb/unit/bridge`` (cases "resent write across an eth reset runs once" and "eth
       reset in the middle of a request"), ``tb_top:resets`` (check bridge_reset_replay) and
       ``tb_top:registers`` (check bridge_reset_mid_request).
   * - DR-39
     - A full-page write burst cannot pause, and one that is not stopped wraps to column 0
       and overwrites the start of its page.
     - medium
     - Rule for the SDRAM controller, built. Start a capture page only with the whole
       page in the capture FIFO, stop every burst with a burst terminate after its last
       word, and close the page after every burst.
     - ``make model`` (sdram), ``tb/unit/sdram:page_burst_stop``, ``tb/unit/sdram:long_capture``
       and the snapshot checks of ``tb_top:errors`` (one module) and ``tb_top:rates`` (four modules), word for word,
       across refreshes).
   * - DR-40
     - A block read of one or two words would precharge its bank before tRAS, and a block
       read that crosses a page boundary continues in the wrong bank.
     - medium
     - Rule for the SDRAM controller, built. Hold the row of a short read until tRAS,
       and split a page-crossing read into one burst per page.
     - ``make model`` (sdram), ``tb/unit/sdram:short_read`` and
       ``tb/unit/sdram:page_cross_read``.
   * - DR-41
     - Refresh held back while back-to-back block reads wait misses its deadline.
     - medium
     - Rule for the SDRAM controller, built. Refresh goes ahead of every new operation
       and never interrupts one.
     - ``make model`` (sdram), ``tb/unit/sdram:refresh_under_readback``.
   * - DR-42
     - A capture armed while a readback runs could put capture writes on the bus behind
       read data.
     - low
     - Rule for the SDRAM controller, built. A readback accepted before the arm
       finishes first, long before the first capture page is full (see `Interface
       <interface.rst>`_, "SDRAM controller").
     - ``make model`` (sdram), ``tb/unit/sdram:arm_during_readback`` and
       ``tb_top:snapshot`` (check arm_during_readback; the arm does not meet the read bursts inside the controller at the top level, which only ``tb/unit/sdram`` shows).

Found in place and route
------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-43
     - The slot counter and the sample reader sit next to the sample PLL and the ADC pins in
       the upper left, and their outputs (slot, sample_valid, hop_position, samples and the
       dsp reset) reach every unit of the sample path, which the placer spreads over the
       whole die. In the first full place and route the slot took 6.5 ns to reach a
       synthesis bank on the far side before four levels of logic, and the dsp clock reached
       87.8 MHz against 120 MHz.
     - high
     - Each unit takes the slot through three registers of its own, advanced by three slots
       so the copy equals the counter. The reader keeps a copy of each output per unit and
       the reset synchronizer a last stage per unit, computed in the same cycle, so no event
       moves. The copies alone did not close the dsp clock (108.0 MHz at 476a2a6). With
       the floorplan of DR-60 it closes on the complete image (128.0 and 128.8 MHz on
       seeds 1 and 2 at b59f2d5).
     - ``make pnr`` (runs/pnr-first.md and the runs after it), ``tb_top:short`` and
       ``tb/unit/sample_path`` for the unchanged timing of every word.
   * - DR-57
     - In the first place and route of the complete image the eth clock reached 114.7 MHz
       against 125 MHz. The receive FIFO sits beside the RGMII pins, and its ``read_valid``
       reached the parser's field enables through a byte-index compare, five LUT levels
       spread over 55 rows. The other eth paths within 1 ns of the period had the same
       shape: state registers of the bridge fed by the sequencer step and the request
       length from another unit, the snapshot port's 24-bit address compares behind the
       bridge's address select, the MDIO phase compare and the six-level header lookup of
       the transmitter.
     - high
     - Fixed in the design. The parser registers the FIFO output and marks
       the header bytes with one-hot position flags, the bridge and the snapshot port
       register every such decode a cycle before the state register reads it, and the
       header lookup takes two stages. The snapshot port now answers its own accesses a
       cycle later, as the interface section "Port to the register bridge" states. The
       complete image then reached 117.58 MHz, limited by the packetizer's request making
       a round trip through the MAC. The packetizer now registers the MAC's done pulse and
       the MDIO master its frame end. That run had no floorplan. With the floorplan the
       complete image of b59f2d5, before these changes, met eth at 135.8 and 127.8 MHz on
       seeds 1 and 2. With them the image of 5586a68 reached 149.4 and 149.5 MHz.
     - ``tb/unit/eth``, ``tb/unit/bridge``, ``tb/unit/sdram`` and ``tb/unit/timestream``,
       with assertions that each registered decode equals the value it is used with,
       runs/pnr-eth-timing.md and runs/pnr-eth-pipelining.md.
   * - DR-58
     - The FFT core decodes each element's butterfly controls (combine and turn) from the
       frame marker, and the controls select the operands of every adder of the element.
       Out of context the analysis bank reached 158.7 MHz, its worst path the marker routed
       1.95 ns to a butterfly's control and then a 19-bit carry chain.
     - medium
     - Each element passes its marker one cycle ahead as well, and the butterfly registers
       combine and turn from it, so the controls are flops beside the adders. No point
       moves and the core's latency stays 303 cycles. The analysis bank reaches 178.0 MHz
       out of context.
     - Assertion in ``fft_r22sdf_butterfly``: the registered controls equal their decode
       from the marker in every cycle out of reset, in ``tb/unit/fft``,
       ``tb/unit/analysis``, ``tb/unit/synthesis`` and the top-level cases. An early marker
       planted one cycle late stops the FFT testbench.
   * - DR-59
     - One decode of the formatter's slot drives the clock enables of all 1,024 formatter
       registers, which the placer spreads between the four synthesis banks and the DAC
       pins. In the place and route of 476a2a6 the enable took 7.8 ns of routing.
     - high
     - The formatter decodes the slot one cycle ahead into three enables per bus, kept apart
       in synthesis. They equal the decode of the current slot whenever the slot has counted.
       Where the slot jumps they lag by one cycle, as the slot copies of every unit do when
       the counter realigns after a relock, and the words of that period are not valid in
       either case.
     - Assertion in ``dac_formatter``: the enables equal the decode of the slot in every
       cycle out of reset in which the slot has counted, in ``tb/unit/dac`` and the
       top-level cases. An enable planted one slot late stops the DAC testbench.
   * - DR-60
     - The per-unit copies of the dsp reset were placed beside the reset synchronizer, and
       every bank was spread over the die. In the place and route of 476a2a6 (seed 1,
       108.0 MHz) the worst path was a reset copy routed 6.2 ns from tile (34,18) to nuller
       bank A at (111,83) before three levels of logic, and routes inside the synthesis
       banks reached 9.2 ns.
     - high
     - A region per bank and for the engine, next to its own multiplier and block RAM rows,
       holds the unit and every register outside it whose loads all lie in it (see
       `Floorplan <floorplan.rst>`_).
     - ``make pnr``, runs/pnr-floorplan.md, runs/pnr-complete-floorplan.md and the seeds of
       ``make release`` (runs/release-1.0.md).

Found while building the snapshot memory
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-44
     - The capture FIFO publishes a committed page to the read side one word per dsp cycle,
       so the sdram side cannot see that a whole page is there before its burst starts.
     - medium
     - Fixed in the design. A burst starts at the first word of a committed page. The rest
       follows at 120 M words/s against the burst's 100 M. Every word is checked, and a
       burst that finds none is stopped at once and the capture aborted.
     - ``tb/unit/sdram`` capture cases and ``long_capture`` (no burst stopped early).
   * - DR-45
     - A flush marks the FIFO's open frame broken, and its next commit is discarded. After
       an sdram reset the packer left its page open, so the start frame of the next capture
       was dropped and its data words arrived with no start frame.
     - medium
     - Fixed in the design. The packer aborts its open frame when the FIFO closes and at
       the start of each capture.
     - ``tb/unit/sdram:sdram_reset`` (failed before the fix), ``tb/unit/sdram:dsp_reset``.
   * - DR-46
     - The end marker could be taken in the cycle in which the last page's burst ends,
       before that page was counted, and a complete capture then read as aborted.
     - low
     - Fixed in the design. Markers are taken only when no capture burst is open and no
       page count is pending.
     - ``tb/unit/sdram:capture_four`` (failed before the fix).
   * - DR-47
     - An abort while armed could lower the capture enable before the dsp side had seen it.
       The sdram side could then not tell whether a start frame was still on its way.
     - medium
     - Fixed in the design. Enable and acknowledge form a four-phase handshake, and the dsp
       side drops the acknowledge only after the capture FIFO shows empty.
     - ``tb/unit/sdram:abort_before_start``, ``tb/unit/sdram:busy``.
   * - DR-48
     - A block read that found the readback FIFO full would stall in mid-burst, which the
       model excludes by letting the FIFO take every word, and a capture page could follow
       such a read at the closest turnaround.
     - medium
     - Fixed in the design. A block read is acknowledged only when the FIFO has room for all
       its words and the previous read's words have left the controller.
     - ``tb/unit/sdram:readback_full``.
   * - DR-49
     - With the SDRAM clock pin at 180 degrees the read hold slack is -0.9 ns with the
       assumed part and FPGA figures.
     - medium
     - Fixed in the design. The pin clock runs at 234 degrees (6.5 ns), because at 225
       degrees the Trellis database's fastest clock pin (2.56 ns) left -0.09 ns of read hold.
       The smallest slack is now 0.30 ns of read setup with the assumed FPGA figures and
       0.16 ns of read hold with the database's, on assumed SDRAM figures.
     - The SDRAM budget in `Interface timing budgets <timing_budgets.rst>`_, and
       ``tb/unit/sdram`` at the nominal delays. Not checked against data sheets or the routed
       I/O timing.
   * - DR-50
     - A write four cycles after a read's burst terminate overlaps the SDRAM's last word by
       up to 5.1 ns if the part counts tHZ from the edge after that word.
     - low
     - None. The schedule never reaches it, because block reads are refused during a
       capture and one accepted before an arm ends at least 1,000 cycles before the first
       capture page is complete.
     - Contention check of ``tb/unit/sdram`` (never fired).

Found while building the register bridge
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-51
     - A host resends the query and takes a late answer to an earlier query that says no
       request has executed. It then starts again from an old number, which equals
       ``last``, and takes the reply of another request as its own.
     - medium
     - Rule for the host. Give each query a number of its own and take only the answer that
       carries it. After an unknown or stale answer, keep counting from your own numbers.
     - ``make model`` (bridge).
   * - DR-52
     - A dsp access in the first eth cycle after a dsp reset ends is refused, because the
       arbiter has not yet seen ``dsp_ready``, and the host must send it again.
     - low
     - Fixed in the design. The bridge holds a dsp operation while the sequencer is at step
       7 and raises it at step 8, which the sequencer reaches only after it has seen
       ``dsp_ready``. It waits at most 256 eth cycles.
     - ``tb/unit/bridge`` (case "dsp refusals and the release window").
   * - DR-53
     - A copy of a write that ran before a power-up and arrives after it runs a second
       time, because a power-up clears ``last``.
     - low
     - None in the design. Nothing in the board survives a power-up, and the request header
       has no field that could tell the copy apart. Rule for the host. Query before any
       resend, and after a status 1 answer resend nothing, number the next request above
       every earlier number and check the effect of the unanswered requests (see
       `Interface <interface.rst>`_, "Model-checked rules").
     - ``make model`` (bridge_power_replay keeps the counterexample), ``tb/unit/bridge``
       (case "copy of a write after a power-up"), ``tb_top:power_replay``.

Found while building the FIFO and the IRIG-B decoder
----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-54
     - A commit adds a whole frame to the commit pointer in one cycle, so its Gray code
       changes in many bits at once, and the reader can sample a mix of old and new bits.
       A reader that fetches one word per cycle takes only a committed word while such a mix
       lasts one cycle, but a skew of two cycles, or a reader that starts a burst on the fill
       level, reads past the commit.
     - low
     - Fixed in the design. The write side publishes the commit pointer one entry per write
       cycle, so the last word of a frame reaches the reader up to one write cycle per word
       after the commit (see DR-44).
     - Not covered by simulation. The planted fault is kept as equivalent, because the
       testbench synchronizer skews bits by at most one cycle.
   * - DR-55
     - A published pointer cleared by its own side's asynchronous reset changes in many bits
       while the far side may still be open and using it.
     - low
     - Fixed in the design. Each side holds its published pointer until it sees a flag of
       the far side high, and the far side reopens only after it sees the pointer at zero.
     - Not covered by simulation. With skew under one cycle the far side sees the reset's
       own request flag first, so the planted fault is kept as equivalent.
   * - DR-56
     - The time-invalid flag was to be set only after a reset or an IRIG-B loss. After one bad
       IRIG-B frame the next load of the time comes 2 s after the last, but the 25-bit sample
       count covers 1.68 s, so the seconds and the count would give a wrong time with the
       flag clear.
     - medium
     - Fixed in the specification and the design. A bad frame clears ``irig_time_valid``
       until the next good frame.
     - ``tb/unit/irig`` (``frame_fault`` cases).

Found in the top-level cases
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-61
     - A request writes a detector field and then reads it. If the write is strobed in its
       module's engine window, it waits in the table queue until the window's last table
       read, while the read goes to the table at once and returns the old value. In
       ``tb_top:registers`` this happened in 2 of 122 write and read pairs.
     - medium
     - Fixed in the design. The engine table raises a hold flag while a write is queued or
       about to land, and the dsp table port holds every read until the flag falls, for at
       most 173 dsp cycles at 68 detectors (165 at 64). Writes and the engine's window are
       unchanged.
     - ``tb_top:order``, ``tb_top:registers`` (``read_after_write``), ``tb/unit/engine``
       (case ``order``), ``tb/unit/control`` (``tb_table_handshake``, reads behind queued
       writes).
   * - DR-62
     - Slot alignment, the lane training results and the DAC phase check reach no register,
       so a host cannot tell a board with an untrained lane or a slipped slot from a good
       one. A host that sees a bad loop can restart the sample path only with a full restart
       of the sequence. The gate-level smoke test cannot make the dsp reset of
       ``tb_top:short``, because the testbench forces the sequencer's request by a net name
       that the netlist does not keep.
     - medium
     - Fixed in the design. The local space carries lane training, alignment and sticky
       status registers, fed by two-flop synchronizers (X33 to X36), and a reset request
       register that makes the sequencer reset dsp from step 6 or retrain the lanes from
       step 2 (X37). ``tb_top:short`` makes its dsp reset with that write over UDP. There is
       no dac reset request, because a dac reset alone has no step in the start sequence.
     - ``tb/unit/control`` (``tb_start_sequencer``), ``tb_top:short``,
       ``tb_top:reset_adc_bit``, ``tb_top:faults``, ``tb_top:registers``,
       ``tb_top:status_faults`` (a late sample-phase capture sets the slot alignment and the
       DAC phase sticky bits, read over UDP), and the gate-level smoke test, which makes its
       dsp reset with the request (runs/gate-smoke.md).
   * - DR-63
     - A dsp reset holds the frame counter at ``c``, and a timestream frame starts at hop
       ``c + 16``. It holds module 0's last warm-up window and none of the other modules',
       but the flag came from the sample-path status, which follows module 0, so modules 1
       to 7 carried it as well. Separately, the drop register read 0 after an eth reset
       until the next datagram reached the packetizer, up to ``2D`` hops later, while every
       header still carried the true count.
     - low
     - Fixed in the design. The decimator counts each module's own windows from the reset
       copy that clears the engine's count, and the drop count crosses to eth in Gray code
       (X43) with no reset on the eth side.
     - ``tb_top:timestream_resets``, ``tb/unit/timestream`` (second dsp reset, read in the
       first cycle after an eth reset), ``test_timestream.py``.

   * - DR-64
     - In seed 1 of 5586a68 the sdram clock reached 98.67 MHz against 100 MHz. The two block
       RAMs of the capture FIFO were left to the placer and landed 41 tiles apart, and the
       loop from the FIFO head through the SDRAM controller's pop back to the head
       register's clock enable crossed that gap twice (8.66 ns of routing).
     - medium
     - Fixed in the floorplan. The snapshot unit's three FIFO block RAMs are placed in
       carrier bank A's region beside the SDRAM pins, where 10 block RAMs are free.
     - runs/pnr-eth-pipelining.md, the seeds of ``make release`` (runs/release-1.0.md).
   * - DR-65
     - Every dsp figure of the complete image since b59f2d5 was set by one path in carrier
       bank A: a slot copy through the bank's frame-end decode, placed in carrier bank B's
       region, and six more LUT levels into the synchronous reset of the frame counts
       (seed 2 of 5586a68, 122.2 MHz, 1.94 ns of logic and 6.24 ns of routing).
     - medium
     - Fixed in the design. The synthesis bank registers each frame end at slot 5 and
       counts it at slot 0. Every reader of the counts looks at slot 4, so no output
       changes. The bank reaches 171.4 MHz out of context.
     - ``tb/unit/synthesis`` (35 checks, every word equal to the model), the top-level
       cases, the seeds of ``make release`` (runs/release-1.0.md).
   * - DR-66
     - In the first release run (f2a074f) seeds 3 and 4 missed the eth clock at 120.70 and
       118.69 MHz. The SPI masters' busy flag was decoded from their state bits beside the SPI
       pins and routed across the die into the start sequencer's step enables, 6.8 ns of
       routing in 8.4 ns.
     - medium
     - Fixed in the design. The busy flag is a flop of its own, set and cleared with the
       state, so the path starts at a register (01706e4). All four seeds then meet, eth at
       147.7 to 159.2 MHz.
     - Assertion in ``control_spi_master``: the flag equals the decode of the state in every
       cycle out of reset, in ``tb/unit/control`` and the top-level cases; the seeds of
       runs/release-1.0.md.
   * - DR-67
     - The image carries its commit in the read data of register ``0x0001_0000``. As a
       constant, the commit was folded into the read multiplexer, so every commit gave a
       different netlist (11 LUTs more or less), and a seed placed and routed again on a
       commit that changed only documents gave other figures. ``make release`` of afc5c9c,
       whose RTL is that of 01706e4, missed dsp and adc_bit on seed 1, where 01706e4 met
       on all four seeds.
     - medium
     - Fixed in the design. Each bit of the commit and of the clean flag is a LUT4 whose
       truth table is all ones or all zeros (``build_word``), which synthesis does not fold.
       The netlist of the same RTL is the same for every commit, and only those 33 truth
       tables differ.
     - ``tb/unit/bridge``, ``tb_top:short`` (register ``0x0001_0000``). The 33 truth tables of
       the netlist synthesized in ``make release`` of be7c087 were read once: they give
       ``0xbe7c0872`` and a clean tree. The netlists
       of 33fd012 and be7c087 are equal except those truth tables, and ``make release``
       placed all 116,035 cells of seed 1 on the same sites in both, with the same figures on
       every seed (runs/release-1.0.md).
   * - DR-68
     - In the release run of afc5c9c, seed 1 reached 108.38 MHz on the dsp clock. The
       carrier synthesis bank B decoded the merge start of each module (slot, phase against
       four origins, frame count) in four LUT levels into the clock enables of the pending
       module and slot, which the placer put 60 tiles away (7.93 ns of routing in 9.23 ns).
     - medium
     - Fixed in the design. Each module's match is decoded a cycle early, at slot 3, when
       the phase and the frame counts already hold their values for slot 4, and the merge
       start and the pending registers take it at slot 4 as before. No output changes.
     - ``tb/unit/synthesis`` (35 checks, every word equal to the model), the top-level
       cases, the seeds of ``make release``.
   * - DR-69
     - In the same run, seed 1 reached 139.65 MHz on adc_bit against 140.02 MHz. The lane
       trainer's tap judgement (``stable``, ``reference``) sat in the block with the
       asynchronous reset without a reset of its own, so synthesis put the reset into its
       enable, and the reset flop's net crossed the die into it (6.12 ns of routing).
     - low
     - Fixed in the design. The two registers have a block of their own that changes them
       only in the state CHECK. The reset puts the state in IDLE at once, so no output
       changes.
     - ``tb/unit/adc`` (lane training over DCO phases and lane skews), the top-level cases,
       the seeds of ``make release``.
   * - DR-70
     - In the release run of be7c087 the worst dsp path of seeds 3 and 4 was the engine's
       phase-coefficient product. The operand and product registers were fabric flops, so
       one dsp cycle held the multiplier's array delay (3.07 ns) and both routes to and from
       the multiplier row, with the operand 21 rows away (7.65 ns on seed 4, 4.19 ns of it
       routing).
     - medium
     - Fixed in the design. The nine engine multipliers keep their operand and product
       registers inside the block (``REG_INPUTA``, ``REG_INPUTB``, ``REG_OUTPUT``), in the
       cycles of the fabric flops they replace. No word changes and the pipeline depth stays
       at 31 of the 44 cycles that 68 detectors leave in the window. The engine alone reaches
       181.92 MHz against 169.23 MHz before, both at 68 detectors.
     - ``tb/unit/engine`` (every bin equal to the model, and every contribution inside its own
       module's window, which fails on a copy one stage deeper), ``make ooc``
       (runs/ooc-units-68.md).
   * - DR-71
     - Seed 1 of the same run reached 125.30 MHz on dsp (4.4 %). The decimator decoded the
       module of each window start from its second delay stage and selected the module's
       arm flag with it in the same cycle (6.33 ns of routing in 7.98 ns). At 68 detectors
       the 1,088 sums of 43 bits no longer fit one block RAM deep at 18 bits, and the
       decimator alone fell to 157.75 MHz against 160 MHz, through a multiplexer between the
       block outputs and ``sum_old``.
     - medium
     - Fixed in the design. The module and the window flag are registers loaded from the
       first delay stage, with the same values in the same cycles. The sums are kept in five
       slices nine bits wide, each one 2,048 x 9 block, so no logic follows the block output.
       This takes two blocks more than the three of release 1.0 at 64 detectors. The
       decimator alone reaches 184.33 MHz.
     - ``tb/unit/timestream`` at 64 and 68 detectors, ``tb/unit/gate`` (the decimator's
       netlist equal to its RTL at 64 and 68 detectors), ``make ooc``.
   * - DR-72
     - Seed 2 of the same run reached 124.16 MHz on dsp (3.5 %). The IRIG-B decoder compared
       the pulse count with its period window in a carry chain, and the result ran through
       the frame checks into the enables of the decoded seconds on the far side of the
       decoder (6.09 ns of routing).
     - medium
     - Fixed in the design. The width class and the period check are registered a cycle
       after the count changes. The count changes only on a sample tick, the class is read
       only on one, and ticks are six cycles apart, so nothing that is read changes. A
       simulation check stops on two ticks in a row. The decoder alone reaches 211.82 MHz.
     - ``tb/unit/irig`` (56 checks), ``make ooc``.
   * - DR-73
     - Seed 2 of the same run reached 142.39 MHz on adc_bit against 140.02 MHz (1.7 %). The
       lane trainer compared the current run with the best one in SCORE, and the carry chain
       drove the clear of ``best_start`` across the die (5.24 ns of routing).
     - medium
     - Fixed in the design. ``run_length == 0`` and ``run_length >= best_length`` are
       registered. Both lengths change only in LOAD and SCORE, and SCORE always follows a
       cycle of CHECK, so the registers hold the results of the current lengths when SCORE
       reads them. The trainer alone reaches 216.59 MHz against 187 MHz.
     - ``tb/unit/adc`` (lane training over DCO phases and lane skews), ``make ooc``.
   * - DR-74
     - Seed 4 of the same run reached 134.34 MHz on eth (7.5 %). The packetizer loaded its
       held word with the FIFO's read enable, so the FIFO's ``read_open`` ran through the
       read handshake into the clear of ``hold_word`` beside the buffer RAM (5.86 ns of
       routing).
     - low
     - Fixed in the design. The held word, its data and its last flag load whenever the
       holder is free, and the byte count runs from zero while a word is held. A word loaded
       with no read behind it is never written, because the holder stays empty, so the
       buffer and every datagram are unchanged. The packetizer alone reaches 187.23 MHz
       against 167 MHz at 68 detectors.
     - ``tb/unit/timestream`` at 64 and 68 detectors, ``make ooc``.
   * - DR-75
     - An sdram reset in the middle of a burst. The reset rises asynchronously and cleared
       the controller's command registers and the SDRAM I/O registers between two
       ``clk_sdram`` edges, so the pins changed inside the hold time of the SDRAM. The
       SDRAM model of the coverage build of ``tb_top:snapshot`` flagged it, and a command
       register caught mid-change could put a spurious command on the pins. In
       ``tb/unit/sdram`` the pins of be7c087 changed 0.950 ns after an edge in a write
       burst and in a read burst.
     - medium
     - Fixed in the design. The snapshot memory takes ``sdram_reset`` through two
       ``clk_sdram`` flops and gives the result to every sdram-side register. The command
       and I/O registers reset synchronously one edge after the rest, so from the third
       edge after the reset rises the pins show deselect with CKE low, DQM high and DQ
       released, every change on an edge. A domain in reset still accepts no transfer,
       because the ports of the sdram side take the same retimed reset. The I/O registers
       stay in their I/O cells (52 pins, synchronous LSR, ``make pack`` of 5bfdeb3).
     - ``tb/unit/sdram:sdram_reset`` (write burst) and ``sdram_reset_read`` (read burst)
       count every pin change off a ``clk_sdram`` edge and check the pins through the
       reset. Both fail on be7c087. ``tb_top:sdram_reset`` puts the reset inside a read
       burst and a write burst at the board pins and fails on the 1.0 controller with a hold
       and a CKE setup violation at the SDRAM model.
   * - DR-76
     - The SDRAM read window. With the assumed 3.0 to 5.0 ns clock to pin and an assumed
       2.0 ns input hold at the pin, every path was positive only for a pin clock phase
       between 6.34 and 6.80 ns, and the read hold kept 0.16 ns at 6.5 ns. The Trellis
       database gives the input register a hold of 0.258 ns at its input, behind an input
       buffer of 0.921 ns or more, and at 6.5 ns the read hold was then 2.32 ns against a
       read setup of 1.38 ns.
     - low
     - Fixed in the design. Every FPGA figure that the database gives is taken from it, the
       skew between the two clock nets (0.5 ns, assumed) is charged to the read paths as
       well, and CLKOS3 moves to 6.0 ns (216 degrees), which centres the read capture at
       1.88 ns of setup and 1.82 ns of hold. Both read paths keep over 0.3 ns, so no
       adjustable input delay is added. The smallest slack is now the first write word,
       0.46 ns on the assumed 6.0 ns of the fabric DQ enable.
     - ``tb/unit/sdram/pin_budget.py`` (fails on the phase of be7c087), ``tb/unit/clock``
       (216 degrees in both simulators), ``tb/unit/sdram`` at 6.0 ns. ``tb_top:sdram_read_timing``
       reads a capture back with the read word at the earliest and at the latest end of the
       budget's window, and fails 10 ps beyond either end.
   * - DR-77
     - Lines that no case reached. ``snapshot_capture`` took samples in the cycle of
       ``frame_start`` or the one after it, but in the image ``sample_valid`` comes only at
       slot 5 and ``frame_start`` only at slot 1, two cycles after the slot-5 sample that
       opens module 0's window. Only a slot-counter fault, which the sticky status reports,
       could bring them closer. ``sdram_controller`` waited for write recovery when
       ``T_WR`` exceeds 2, but ``T_WR`` is a local parameter of 2. Its branch that closes an
       opened row with no column command looked unreachable too, because a capture page
       never finds the FIFO empty while both clocks run.
     - low
     - Fixed in the design. The sample branches of ``snapshot_capture`` and the
       write-recovery branch are removed, and an elaboration error guards ``T_WR`` = 2.
       With a slot fault the capture would start one period later, in a stream that the
       fault has already broken. The closing branch stays, because a flush of the readback
       FIFO between the activate and the read command (an eth reset) or of the capture FIFO
       during tRCD (a dsp reset) reaches it.
     - ``tb/unit/sdram:cancel_at_activate`` reaches the closing branch and fails on a copy
       with the cancel tied off. ``tb/unit/sdram`` presents ``frame_start`` at slot 1 as the
       image does. No case makes a capture page meet a dsp reset during tRCD.

Found in the review of release 1.0
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix and state
     - Covered by
   * - DR-78
     - The gate-level stage took the project's model of every primitive ahead of Yosys's
       cell of the same name. Since the build word (DR-67) instantiates ``LUT4``, the
       project's model of it is in the model list, and every LUT of the netlist ran on that
       model. The smoke test then checked the netlist on the project's own model of the
       cell it was meant to check.
     - medium
     - Fixed in the flow. Each cell type takes Yosys's simulation model wherever it has
       behaviour, and the project's only where Yosys declares the cell without one
       (``DP16KD``, ``MULT18X18D``, ``DCSC``, ``DELAYF``, ``EHXPLLL``, ``IDDRX1F``,
       ``ODDRX1F``). The stage lists the source of every cell type's model and fails on a
       cell type without one. The RTL simulation keeps the project's ``LUT4``.
     - Flow tests of the model choice, ``tb/unit/gate``, the gate-level smoke test
       (runs/gate-smoke.md).
   * - DR-79
     - Three planted faults rested on premises that no longer held. F002 was kept as
       equivalent because the spare status bits reached only a timestream stub, which no
       longer exists. F003 was kept as equivalent with a reason about the history write
       counter, while its fault acts on the write enable. The engine fault "gain cut to
       three bits" looked for a gain write that the clamp to 14 rewrote, so it was reported
       as missed without being planted.
     - low
     - F002 and F003 were decided again against the design as built, and both stay
       equivalent with new reasons in the planted-fault table. The engine fault now follows
       its rewritten line and cuts the stored gain to its three low bits.
     - ``make mutation``, ``tb/unit/engine`` (``run.sh plant``, the fault fails
       ``random.readback``).
   * - DR-80
     - ``make release`` on a fresh clone of f149485, on a machine without ``rsvg-convert``,
       placed and routed all four seeds with the figures of release 1.0, but the stages of
       seeds 1, 2 and 4 ended with status 2 because the placement picture could not be
       drawn. The release still reported 8 passed and 0 failed, because it read only the
       seed table and never a seed's exit status. The I/O cell check and the DAC pin walk
       run in the same stage, so either could have failed on the committed seed unseen. The
       status of the netlist written for the gate-level model list was ignored as well.
     - high
     - Fixed in the flow. Each check of a seed's stage records its result, a timing miss
       apart from a failure, and the release counts every check of every seed and the
       stage's exit status, 40 checks in all. The release refuses to start when a tool it
       uses is missing, and ``make tools`` installs the packages.
     - Flow tests of the seed checks and the timing report. The release's seed checks fail
       on a copy of seed 1 of release 1.0 whose routed design has one DAC output register
       taken out of its I/O cell (``dac_data[5]``), and pass on the unchanged copy.
   * - DR-81
     - The table arbiter had two clients. Client 0 was kept for a table reload of a later
       release and tied to zero in the control block, so its selection, grant and reply
       logic stayed in the image with nothing to drive it, and its lines could never be
       covered.
     - low
     - Fixed in the design. The arbiter serves the host port alone, without the client
       selection and the grant register. Its ports were proved equal to those of the
       two-client arbiter with client 0 tied off, from reset, with SymbiYosys (``abc pdr``).
       The proof fails on a copy that answers a refusal in the load cycle without the error
       bit. The table reload named in DR-06 and DR-25 is not part of this release.
     - ``tb/unit/control`` (``tb_table_handshake``, now with a dsp reset request in the
       load cycle, and ``tb_start_sequencer``), the arbiter's planted faults, the top-level
       cases.

Found in the review of the 68-detector design
---------------------------------------------

The change that fills the engine window at 68 detectors (the multiplier registers of DR-70,
the 138-cycle table read and the held-read bound) was reviewed by working its cycle counts
through the RTL and the testbenches, and by running the engine and synthesis cases at 68
detectors.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-82
     - With random initial values (seed 5 of the short case's flop seeds), the simulation
       check of the IRIG-B decoder's registered width class fired on the first dsp edge,
       because its ``tick_seen`` flop has no reset and held a random value while the decoder
       was in reset. The short case stopped before the dsp domain left reset. Only a
       simulation check was wrong; no output of the decoder changed.
     - low
     - Fixed in the testbench check. The check is skipped while the decoder reset is held,
       and takes that reset asynchronously, which lint accepts.
     - ``tb/unit/irig`` (56 checks), ``make tb-seeds``.
   * - DR-83
     - The specification's timestream memory table still gave the decimator sums at one
       block RAM wide and deep, and its total did not equal the block RAM that synthesis
       uses for the timestream at 68 detectors.
     - low
     - Fixed in the specification. The table gives the sums as 2,048 words in slices of 9
       bits (5 EBR at 64 and at 68 detectors) and totals 10 EBR for the timestream, as
       synthesis reports.
     - ``make synth`` utilization report.
   * - DR-84
     - The engine testbench bounded a held host read at 165 dsp cycles, the figure for 64
       detectors. At 68 detectors the table read takes 138 cycles, so the bound is
       ``2n + 37`` = 173 cycles, and a correct hold of 166 to 173 cycles would have failed
       the case.
     - low
     - Fixed in the testbench and the test plan. The bound follows the detector count, 165
       at 64 and 173 at 68.
     - ``tb/unit/engine`` (149 checks at 64 and 68 detectors).
   * - DR-85
     - Review of the window budget at 68 detectors: the last table read is at cycle 135, the
       pipeline with the multiplier registers is 31 cycles deep, so the last contribution
       reaches the synthesis bank at cycle 166, and the bank takes a contribution up to
       cycle 180. No case was found that lands outside the window. The path between the
       multiplier's input and output registers inside MULT18X18D is not reported by
       nextpnr, so its timing rests on the array delay that the Trellis database gives
       (3.07 ns, DR-70) against the 8.33 ns period.
     - none
     - No fault. The untimed path inside the multiplier is listed in the README's known
       issues.
     - ``tb/unit/engine`` (window assertion, fails on a copy with 14 more stages at cycle
       180), ``tb/unit/synthesis`` ``deadline`` (bin 255 at cycle 180 summed, at 181 lost).
   * - DR-86
     - Seed 1 of the first place and route at 68 detectors reached 106.80 MHz on dsp. The
       snapshot capture chose the module by priority, selected its sample and wrote the
       word register in one cycle, with the parts 30 rows apart (7.89 ns of routing in
       9.36 ns).
     - medium
     - Fixed in the design. The picked sample has a register of its own and is paired a
       cycle later; the words and their order are unchanged. The capture alone reaches
       204.00 MHz against 160 MHz.
     - ``tb/unit/sdram`` (98 checks), ``tb_top:snapshot``, ``make ooc``, the seeds of
       ``make release``.

Found in the review of release 1.1
----------------------------------

The review of the release 1.1 run and its records found these. Each was fixed and shown on
the design before the configuration flash was added.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-87
     - In the release 1.1 run seed 4 kept 3.2 % on sdram. On seeds 1, 3 and 4 the worst
       sdram path ran from the capture FIFO's ``read_open`` through ``read_valid``, the
       SDRAM controller and ``capture_read`` to the enable of the 34 ``read_data`` flops,
       with 6.9 to 7.9 ns of routing in the 10 ns period.
     - medium
     - Fixed in the design. ``async_fifo`` loads its output register from ``output_valid``
       and ``read_enable`` only, and ``read_valid`` is a kept copy of ``output_valid``.
       Both are cleared on the edge that closes the read side, so ``read_valid`` is high in
       the same cycles as before. sdram keeps 34.7, 12.2, 22.2 and 8.2 % on seeds 1 to 4.
     - ``tb/unit/fifo`` (224 checks), ``make unit``, ``make tb-short``, ``make coverage``
       (27 cases), the four seeds of ``runs/pnr-capture-read-enable.md``.
   * - DR-88
     - One fabric flop drove the enable of all 32 DQ buffers, and the smallest SDRAM
       margin (0.46 ns on the first write word) rested on an assumed 6.0 ns from that flop
       to the pins, which nextpnr does not time. ``flow/check_io_cells.py`` did not check
       the SDRAM registers.
     - medium
     - Fixed in the design and the flow. Each DQ pin has its own tristate register
       (OFS1P3JX, kept) and the top level its own BB, so nextpnr places the register in the
       pin's IOLOGIC (TSREG). The budget takes the database's 0.763 ns for it, and the
       first write word keeps 3.15 ns. The smallest SDRAM slack is the read hold, 1.82 ns.
       The I/O cell check also requires the command, address and DQ registers in their
       cells, and fails on the packed design once the tristate register mode of one DQ
       pin's IOLOGIC is removed.
     - ``flow/check_io_cells.py`` in the seed checks (196 of 196 pins on four seeds),
       ``flow/tests`` (three new failing inputs), ``tb/unit/sdram/pin_budget.py``, the
       gate-level smoke test (63 checks, with the project's TRELLIS_IO model).
   * - DR-89
     - The release of DQ by an sdram reset was not visible in the two-state simulation, so
       no run showed the bus going to high impedance on a clock edge after a reset inside
       a write burst.
     - low
     - Fixed in the four-state run. ``tb_sdram_release`` runs the controller, the I/O
       registers and the top level's DQ buffers in Icarus, raises the reset between edges
       100 words into a write burst, and checks that DQ floats within three ``clk_sdram``
       edges, on an edge, stays released through the reset and is never partly driven.
       The bus floats on the third edge, 26.7 ns after the reset rose. With the release
       register's reset removed (plant ``dq_release``) it floats on the fourth edge and the
       check fails.
     - ``make fourstate`` (44 checks, 8 of them from the release bench),
       ``flow/tests/test_fourstate.py``.
   * - DR-90
     - The README gave the time to zero combs after a reference loss and the time to
       midscale after a sample-clock stop from release 1.0 at 64 detectors.
     - low
     - Measured again at 68 detectors on the current design: 615.2 us and 0.24 us, the
       same figures. They must be measured again on the release commit.
     - ``tb_top:ref_loss`` and ``tb_top:clock_stop`` (95 checks),
       ``runs/tb-top-fault-response.md``.
   * - DR-91
     - The 137 uncovered lines of the 1.1 coverage run were given reasons only as groups
       with the line numbers of an older run. The rounding functions' lines were listed as
       saturation, although the final ``return`` of each runs on every sample.
     - low
     - Every uncovered line of run 6 is in one group with its current line number and
       reason. 44 of them are ``return`` statements, which Verilator does not count, so the
       flow cannot show whether a saturating arm was reached. No line was dead.
     - ``make coverage`` (96.8 %, 4,168 of 4,305 lines), ``runs/coverage.md``.

Review of the configuration flash
---------------------------------

The plan of release 1.2 was reviewed before design work, which found R13 to R17 (DR-92 to
DR-96). The flash model then found four rules that the interface did not state (DR-97 to
DR-100), and the review of the built flash logic found DR-101 to DR-104.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-92
     - An update with a good header and CRC does not configure (packed for another device
       ID). In the first plan the golden image jumped to the update through PROGRAMN, and
       after the failed load the device looked for a jump in the last 256 bytes of the
       flash, which the plan never wrote and let the host erase. The board stays
       unconfigured through every power cycle (plan finding R13).
     - high
     - The device's dual-boot layout: the primary copy at 0, the golden copy at 0x340000,
       and the jump to it in the top block, written at the factory and refused to the host.
     - ``make flash-image`` (check of the jump, the role words and the header),
       ``tb_top:flash_update``, ``tb_top:flash_power_loss`` (boot model with a corrupt
       primary).
   * - DR-93
     - A new image configures but its register port never answers. No host can confirm it,
       and in the first plan only the golden image counted attempts, at power-up. The board
       stays unreachable until its power is cycled (R14).
     - high
     - A primary image not confirmed within 600 s erases the first block of its own slot and
       reboots, so the golden image loads. The golden image never does this.
     - ``tb_top:flash_confirm`` with the timer scaled down, confirmed and unconfirmed;
       ``tb/unit/flash_engines``; ``make model`` (flash).
   * - DR-94
     - The golden image after a fallback and a configured update run one netlist and read
       the same boot record, so one of them misjudges its role (R15).
     - medium
     - The role is word 0 of a block RAM that the flow sets in the golden copy with ecpbram
       before packing. Placement and routing stay those of the release.
     - ``make flash-image`` (role word read from each packed copy through ecpunpack),
       ``tb_top:flash_update`` and ``flash_confirm`` run with each role.
   * - DR-95
     - With regions packed end to end, ecppack refuses a boot address off 64 KB, a block
       erase at the start of the update slot clears the boot record, an erase in the last
       sector of settings B clears the identity without an unlock, and a save by block erase
       into copy A clears most of copy B (R16).
     - medium
     - Every region on its own 64 KB blocks, protection checked against the aligned page,
       sector or block that a command changes.
     - ``tb_top:flash_map`` (every erase and a program at both edges of every region),
       ``tb_top:flash_power_loss`` (power loss in a save), ``tb/unit/flash``.
   * - DR-96
     - The first plan's golden image checked the update's CRC and rewrote its boot record
       before jumping, while also restoring the settings within the 10 ms good time.
       Restoring first cuts the combs without a ramp when PROGRAMN follows, and checking
       first misses the restore (R17).
     - medium
     - The device makes the boot decision before the image starts, so the image restores the
       settings at once. A reboot ramps the combs down before PROGRAMN.
     - ``tb_top:flash_restore`` (time from power-up to the first ramp),
       ``tb_top:flash_reboot``.
   * - DR-97
     - Flash model: the host confirms, and the power fails while the confirmation word is
       programmed. At the next power-up the word is neither blank nor confirmed, the timer
       runs again, and a confirm that programs nothing and reports no error leaves the host
       believing the image is confirmed.
     - medium
     - A confirm with a word that is neither blank nor 0x434F4E46 is refused with error 6,
       and the host erases the header block, programs the header again and confirms.
     - ``make model`` (flash_torn_confirmation, kept as an expected failure of the rule
       without the refusal), ``tb/unit/flash_engines`` (torn word 0x434FFFFF).
   * - DR-98
     - Flash model: a host that erases the header after the CRC check leaves the earlier
       image's confirmed header in place across a power loss, so an unreachable new image
       runs confirmed with no timer.
     - high
     - The host erases the header block before the slot, and the image counts as confirmed
       only under a header of its own build word.
     - ``make model`` (flash_late_header), ``tb/unit/flash_engines`` (confirmed header of an
       earlier build), ``tools/flash_client.py`` update order.
   * - DR-99
     - Flash model: a save during the power-up restore stores half-restored values under the
       newest sequence number, and the next power-up restores them.
     - medium
     - A save is refused with status 3 until the restore is done.
     - ``make model`` (flash_save_during_restore), ``tb/unit/flash_engines`` and
       ``tb/unit/flash`` (save while locked).
   * - DR-100
     - Flash model: if an eth reset stopped the confirmation timer, an unreachable update
       would keep the board until its power is cycled.
     - medium
     - The timer runs on the power-up reset only, and an eth reset neither stops nor
       restarts it.
     - ``make model`` (flash_eth_reset_stops_timer), ``tb/unit/flash_engines`` (eth reset at
       34 s left, erase at the unchanged time).
   * - DR-101
     - Review of the flash design: after the timer runs out the image drives PROGRAMN once
       the ramp register reads 0, but the synthesis bank and its 2,048-tap filter still put
       about 56 us of comb on the pins, about 14 % of full amplitude when every pin goes to
       high impedance. The commanded reboot waited out its 1 ms reply time only because it
       missed the reply pulse.
     - high
     - ``combs_zero`` rises only after the ramp level has read 0 for 4,800 samples (the pins
       carried comb for 1,979 samples after the ramp register read 0 in ``flash_update``), and the
       reboot latches the reply of its own request.
     - ``tb_top:flash_reboot`` and ``flash_confirm`` (every DAC bus at midscale for 2,048
       samples before PROGRAMN falls, PROGRAMN within 20 us of the later of the reply and
       the combs), ``tb/unit/flash_engines``.
   * - DR-102
     - Review of the flash design: the golden image read the slot's first word at address 0,
       which is the 0xFF pad ahead of every copy, so it reported reason 3 (blank slot) for a
       slot that failed to load.
     - medium
     - The slot word is read at 0x000100, where the bitstream starts.
     - ``tb/unit/flash_engines`` and ``tb_top:flash_power_loss`` (reason 3 with a blank
       slot, reason 4 with a slot that does not load).
   * - DR-103
     - Review of the flash design: the flash logic took 3,079 LUTs against its 3,000, with
       three CRC-32 units of which only one runs at a time.
     - medium
     - One CRC unit on the access layer's read stream, and narrower word registers in the
       boot engine.
     - ``make synth`` (utilization of the flash unit against ``flow/units.csv``).
   * - DR-104
     - Review of the flash design: MISO is sampled on the eth edge that raises SCK, 24 ns
       after the falling edge was launched, and the margin rests on the USRMCLK delay, which
       no database gives.
     - low
     - None in the design. The budget gives the margin with the USRMCLK delay marked
       assumed, and how to gain 8 ns by capturing one eth cycle later.
     - ``doc/timing_budgets.rst`` section "SPI flash"; no board measurement.

Findings of the release 1.2 runs
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-105
     - An update with the sample clock stopped: the combs never report zero, the reboot
       goes on after its 2 ms wait, and the reply to the reboot command then leaves after
       the ramp. The transmitter marks the reply sent at its last FCS byte, so PROGRAMN fell
       18 ns before the frame's last byte left the RGMII pins and the reload cut the reply.
     - medium
     - The reload comes at least 64 eth cycles (0.5 us) after the transmitter's mark. A
       reply that left during the ramp adds no wait.
     - ``tb_top:flash_update_stopped`` (failed once on the reply check, passes with the fix),
       ``tb/unit/flash_engines`` (PROGRAMN held for 60 cycles after the mark).
   * - DR-106
     - Trial of the field update guide on the simulated board: after the reboot command the
       host tool took the first answer as the new image, but the image before the reboot
       answers until PROGRAMN falls, up to 0.79 ms later. The update read and confirmed
       through the old image and lost a poll in the reload, so on a board it would have
       stopped, and the new image, never confirmed, would have erased itself.
     - high
     - The tool counts the board as back only when its first query answers that no request
       has run since power-up, and waits past late replies to earlier requests.
     - ``flow/tests/test_readout_flash.py`` (fails on the old tool), ``runs/user-guide-trial.md``.
   * - DR-107
     - First place and route of the flash design: the flash logic, left to the placer, took
       the middle of the die, and the decimator, IRIG-B decoder, bridge, packetizer and
       control logic spread around it. dsp and eth missed on three seeds by up to 15 %.
     - high
     - The flash logic's block RAMs share the engine's region. The slow control paths
       are registered (sequencer step, decimation ratio and masks, IRIG-B sample tick), the
       receiver compares against its own copy of the MAC address, and every register
       beside a unit's multipliers and block RAMs stays in the unit's region.
     - ``runs/pnr-flash-first.md``, ``runs/pnr-flash-regions.md``, ``runs/pnr-flash-run2.md``
       and the release run.
   * - DR-108
     - Release 1.2, seed 3: eth_rx missed by 0.8 % on the destination compare, from the
       receiver's address copy through the byte select on the byte count to the compare and
       the receive enables.
     - medium
     - The receiver selects the address byte for the next received byte a cycle ahead, so
       the compare starts from one 8-bit register.
     - ``tb/unit/eth`` (a copy that selects the first byte for every position fails 10
       checks), the seeds of the next release run.
   * - DR-109
     - Place and route: about one seed in three, and three of four seeds of one release
       run, stayed in the static placer's strict legalisation for over an hour, with or
       without the registers beside the multipliers and block RAMs held in their regions.
       Every register of a logic tile must share one clock and one LSR signal, and
       synthesis had made 194 sync resets of fewer than eight registers (675 in all), each
       from a local condition such as a counter's clear. Each of them needs a tile with no
       other register, and near full no rip-up of a single cell frees one, so the legaliser
       searched without end.
     - medium
     - Synthesis maps a sync reset of fewer than eight registers into logic
       (``dfflegalize -minsrst 8``), which takes the tile control sets from 353 to 161 for
       531 more LUT4. Every seed tried since has left strict legalisation within two
       minutes. The release also gives each seed a 150-minute limit.
     - ``runs/pnr-legalisation.md``, the seeds of the next release run.
