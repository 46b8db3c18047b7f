Test plan
=========

The design is verified against the bit-exact model at the DAC pins. The top-level testbench
runs the RTL from its pins in Verilator with an LVDS serializer (with lane skew and a
settable DCO phase), a synthesizer that stays silent until programmed, an ADC with its SPI
registers and test pattern, a DCSC model that waits for the old clock in glitchless mode and
a DAC monitor. An RGMII PHY model (``tb/top/rgmii_phy.sv``) with a host library
(``tb/top/host.py``) stands in for the network. The PHY drives RXC from its own clock with
the receive delay of the RGMII timing budget, plays a schedule of frames that the host side
writes for each case, and records every frame the board sends with its time, and the host
side decodes and checks them. Every case loads the detector table over UDP, as a host would,
except the two SDRAM cases and ``oscillator_stop``, which load only detector slots 0 and 1
of every module and the gains to keep their run short.
The local oscillator and RXC each take a ppm offset, and the local oscillator runs 25 ppm
fast unless a case sets it. Because the frame
origin and the ramp events depend on when the start sequencer releases the dsp domain, each
case runs twice: a first pass records each dsp reset epoch and each change of the ramp
target from public signals, the model writes vectors for exactly those events, and the second
pass compares all DAC words of all modules and measures the latency.

A test passes only if it ran to its end and all its checks ran. A missing tool, file,
vector or report section fails the test.

Where a test runs
-----------------

"CI" tests run at each landing and aim at twenty minutes in all. "Release" tests are full
length or full size, run outside CI from a clean checkout, and are needed for a release.
The status column gives the result of the last run of each test on the current design, and
the runs that decided something have a record under runs/.
In ``make unit``, ``make tb-short`` and ``make tb-long`` every Verilator run starts its
variables at random values (``+verilator+rand+reset+2``) from seed 5, and ``make random-init``,
a step of ``make release``, repeats the unit testbenches and the short set on seeds 2 and 3.
The Icarus runs start at X instead, and the C++ harnesses of ``tb/unit/engine`` and
``tb/unit/sample_path`` start at zero.

Sample path and top level
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb_top:short``
     - From power-up through the start sequence and the ramp, with RXC 100 ppm fast and the
       local oscillator 100 ppm slow. The host sends ARP and a ping, the last-sequence query
       and the build identification, sets the timestream to decimation 128, loads the
       detector table over UDP and reads 122 words back. Near sample 95,000 of 104,000 the
       host asks for a dsp reset alone by a write of the reset request register at the head
       of a request of probe writes. The writes behind it are refused while the domain is in
       reset, the host writes them again, and one of them reaches the port within 32 eth
       cycles of the release. Every DAC word of every module equals the model at the pins, the
       latency is 2,285 samples in all eight modules, every request is answered as specified
       and runs exactly once, and the timestream frame of hops 128 to 255 equals the model in
       every detector of every module. The build format register reads 68 detectors, every
       datagram carries 68 slots, slots 64 to 67 carry ``I`` and ``Q`` in every module, and
       the carriers of those slots stand at the carrier pins within 6 dB of the median of
       slots 0 to 63 between samples 72,000 and 88,384.
     - Latency limit, RTL equal to the model, reset of one domain, timestream, 68 detectors,
       DR-04, DR-06, DR-10, DR-21, DR-22, DR-29
     - CI
     - passes, 63 checks
   * - ``tb_top:short_64``
     - ``tb_top:short`` on the 64-detector build (``DETECTORS`` = 64 on the testbench and
       ``readout_top``) against the model at 64 detectors. The build format register reads
       64 and every datagram carries 64 slots.
     - The release 1.0 build as a parameter value
     - CI
     - passes, 60 checks
   * - ``tb_top:long``
     - The same over full-length runs at the stated rates, with each module carrying 68
       detectors.
     - RTL equal to the model, DR-10
     - Release
     - passes on the ``steady`` case (114,688 samples), 46 checks, latency 2,285 in every
       module
   * - ``tb_top:reset_adc_bit``
     - An adc_bit reset alone in mid-traffic (sample 80,000 of 100,000), with dsp-space
       writes before, across and after it. Samples keep flowing, no sample-clock fault is
       raised, every write runs once, all DAC words match the model and the latency is
       unchanged.
     - Reset of one domain, DR-04, DR-18, DR-20
     - Release
     - passes, 49 checks
   * - ``tb_top:dco_sweep``
     - The DCO and the data stepped over six points of the 1.19 ns grid (one DCO period),
       each with lane skews of up to 2.5 ns and a start from power-up. The latency is the
       same at each point and in each module. The other 36 points of the 50 ns grid repeat
       these six edge alignments with the word boundary moved, which the lane training
       finds; they are not run.
     - Fixed latency after any reset, DR-04, DR-13, DR-19
     - Release
     - passes, 277 checks, 2,285 at all six points
   * - ``tb_top:clock_stop``
     - The sample clock stops in mid-traffic. All DAC pins reach midscale within the
       specification's 1 ms (the bound is 0.85 µs), the forwarded clocks keep toggling from
       the local clock, and after the clock returns the loop restarts from zero through the
       warm-up with no host action.
     - Sample-clock fault, DR-03
     - Release
     - passes, 47 checks, midscale 0.24 µs after the stop at sample 72,000; the 40 samples
       after the stop, latched while the PLL runs free, are not compared
   * - ``tb_top:ref_loss``
     - The reference is lost in mid-traffic. Both combs reach zero within the
       specification's 1 ms (the bound is 597.3 µs) with the integrators frozen. A PLL
       relock during the loss leaves the combs at zero until all conditions have been good
       for the good time.
     - Reference fault, DR-05
     - Release
     - passes, 48 checks, both combs at zero 615.2 µs after the loss at sample 70,000, with
       a 400-sample clock stop inside it
   * - ``tb_top:powerup``
     - From power-up with an unprogrammed synthesizer, the sequencer reaches step 8, the
       outputs ramp up and the model match begins with no host action.
     - Start without host, DR-02
     - Release
     - passes, 46 checks
   * - Sample-path unit testbenches (``tb/unit/fft``, ``tb/unit/analysis``,
       ``tb/unit/synthesis``, ``tb/unit/engine``, ``tb/unit/sample_path``)
     - Each unit equals the model bit for bit and meets its cycle budget. The FFT vectors
       include inputs at the rails, and the synthesis cases include full-scale and
       saturating combs. The engine case ``order`` reads table fields right after writes
       inside and outside the windows, and every read must return the last value written
       and wait only behind a queued write. Every engine contribution must land in cycles 0
       to 179 of its own module's window, at 64 and at 68 detectors.
     - Specification of each unit, DR-28, DR-34, DR-36, DR-61, DR-70
     - CI
     - passes

Ethernet, registers and timestream
----------------------------------

These cases run the whole image from its pins like the cases above. The host side checks
every frame the board sends (FCS, IPv4 header and identification, TTL, padding, the 12-byte
gap and the TXD setup and hold at the PHY), every reply against its request, and every
table strobe against the writes reported done. ``tb/top/run.py CASE --reuse --plant NAME``
runs the checks again on the logs of the last run with a fault planted in the parsed
frames.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb/top/selftest/run.sh``
     - The PHY model and the host library in loopback, the PHY's receive pins feeding its
       own transmit capture. Every frame comes back byte for byte, the decoders recover every
       field, a bad FCS and a runt are flagged, frames follow each other after exactly 12
       idle bytes, RXC runs at its ppm offset, the schedule waits for a sample, a trigger,
       a reply and a returning RXC, and the MDIO status register follows the link.
       ``--plant`` runs it on a copy with one of six faults.
     - Testbench
     - Release
     - passes, 49 checks, and fails on each of the six faults
   * - ``tb_top:registers``
     - Every register of the eth, local, timestream and snapshot spaces read and written,
       read-only ones refused with status 2, unused addresses read as 0, the dsp status
       registers, the decimation limits, the gain limit, and every field of all 1,024
       detectors written with a pattern, read back and restored. Every field of entries 64
       to 67 of every module is written with a pattern and with the case's table, and read
       back after each, and the carriers of those slots stand at the carrier pins of every
       module within 6 dB of the median of slots 0 to 63, as in the model's words. A lost reply, a reordered
       request, a delayed duplicate and a repeat on the probe slot (``bridge_duplicate``), a
       careless and a proper host restart
       (``host_restart``), an earlier session's request that runs after the new session's
       write (``bridge_stale_after_execute``), a restart command whose following dsp writes
       get status 1 and run once when retried, a 60 µs dsp reset that refuses probe writes,
       retried and each run once, and a request of 122 writes cut by an eth reset, whose
       resend gets the stored reply with status 0 for the writes that ended and 4 for the
       rest, none run twice (``bridge_reset_mid_request``). Writes and reads of one field
       in one request read back the value written.
     - Register protocol, DR-12, DR-16, DR-37, DR-38, DR-61
     - Release
     - passes, 57 checks
   * - ``tb_top:order``
     - Requests of 61 operation pairs that cycle over the modules, so that some writes are
       strobed in their module's engine window and queued and others are not. A write and
       then a read of one field returns the new value, a read and then a write returns the
       old value and the next request the new one, and a read of another module behind a
       write returns that module's value. A read is held only behind a queued write, and
       for at most ``2n + 37`` dsp cycles (173 at 68 detectors). The testbench tells queued writes from the hold flag and
       the window from the engine's window marker.
     - Where requests meet, DR-61
     - Release
     - passes, 52 checks, with the longest hold 81 dsp cycles. A copy without the hold fails
       4 of them.
   * - ``tb_top:timestream``
     - Decimation 128 and then 512 over 421,500 samples. Every datagram is decoded and
       compared field by field with the model for every detector slot of every module, the
       frame counters are those of the specification's boundaries after the change
       (hops 128, 256, 512 and 1,024), and the IRIG-B seconds and sample count of every
       datagram with the time valid match the code that ``irig_source`` sent.
     - Timestream, IRIG-B time, DR-05
     - Release
     - passes, 57 checks
   * - ``tb_top:timestream_2048``
     - Decimation 2,048 from the start, over 1,601,000 samples. The datagrams of frames
       2,048 and 4,096 (hops 2,048 to 6,143) from every module equal the model for every
       detector slot, and their IRIG-B time matches the code sent.
     - Timestream
     - Release
     - passes, 57 checks, 59 min
   * - ``tb_top:timestream_multicast``
     - The timestream sent to the group 239.1.2.3 at decimation 256 and, from a write at
       sample 180,000, at 1,024, over 814,000 samples. Every datagram goes to MAC
       01:00:5E:01:02:03 and equals the model for every slot of every module, in frames 256
       and 512 and then 1,024 and 2,048.
     - Timestream, multicast destination
     - Release
     - passes, 57 checks, 34 min
   * - ``tb_top:timestream_resets``
     - Decimation 128 over 320,000 samples, with a dsp reset while the frame counter holds
       368, the timestream held at the MAC (``+stream_hold_at``) from sample 170,000 for
       87,000 samples and an eth reset at sample 292,000. Frame 384 starts 16 hops after the
       dsp reset and carries the warm-up flag in module 0 alone. The hold fills the FIFO, so
       the datagrams of frame 768 are dropped (all eight at 68 detectors, modules 1 to 7 at
       64), and the next datagram of each module that lost one carries flag 6 and the count.
       Register ``0x0001_0036`` reads 0 before the hold and the count (8 at 68 detectors, 7
       at 64) just after the eth reset. Every datagram received equals the model.
     - Timestream flags and drops, DR-63
     - Release
     - passes, 61 checks, 10 min, and fails the warm-up and drop register checks on the
       RTL before DR-63
   * - ``tb_top:resets``
     - With the timestream at decimation 128, resets of adc_bit, dac, sdram and eth alone in
       mid-traffic, RXC stopped for 10 µs (an eth_rx reset) and the link dropped for 50 µs.
       Chains of probe writes around the adc_bit and dac resets all run, snapshot status
       reads around the sdram reset are refused only during it, a request sent as RXC returns
       runs once, a request lost on the dropped link runs once when resent, and a write
       resent across the eth reset runs once (``bridge_reset_replay``). The DAC words equal
       the model throughout, and the frame before the eth reset arrives whole from every
       module.
     - Reset of one domain
     - Release
     - passes, 67 checks
   * - ``tb_top:drift``
     - RXC at +100 ppm with the local oscillator at -100 ppm, and the reverse, each with the
       timestream at decimation 128 for three frames and register reads in between. No
       timestream frame is lost or sent twice.
     - Drifting clocks
     - Release
     - passes, 111 checks in the two runs
   * - ``tb_top:errors``
     - A bad FCS, a runt, an oversize frame, a wrong UDP port, another MAC and another IPv4
       address are dropped without an answer, a request of protocol version 2 is answered
       with status 6, four requests at the minimum gap keep the first two, and a capture
       followed by 16 back-to-back block reads of 256 words contends with the timestream
       datagrams of one frame. No timestream frame is lost.
     - Ethernet rules, transmit order
     - Release
     - passes, 64 checks
   * - ``tb_top:faults``
     - The timestream runs through a 1 ms reference loss, an IRIG-B loss and a sample-clock
       stop. The flags of every datagram equal the model's from the recorded conditions, the
       frame counter read over UDP rises across the stop, the time is invalid from the IRIG-B
       loss until the first good frame after its return, and the loop restarts without host
       action.
     - Reference fault, sample-clock fault, DR-05
     - Release
     - passes, 59 checks, combs at zero 501.1 µs after the loss
   * - ``tb_top:status_faults``
     - The slot counter takes one step of the sample phase a dsp cycle late near sample 70,000,
       and the DAC parity takes one a dac cycle late near sample 85,000, as after a clock edge
       that arrives late at the capture register. The testbench holds that register over one
       edge. Before each fault the lane training, alignment and sticky status registers read
       0x0001_01FF, 3 and 0 over UDP. After it the sticky status reads 1 (slot alignment lost)
       or 4 (DAC phase error) while the alignment register reads 3 again, the bit stays set
       when the other bits are written with 1, and it reads 0 after a write of 1. The flag of
       the fault stays up for its hold time and falls within 8 samples, and the other flag
       stays low. The slot slip delays DAC words between samples 70,003 and 70,009 by one
       sample, so those seven samples are not compared. Every other DAC word equals
       the model, and the latency stays 2,285 samples.
     - Lane and alignment status, DR-62
     - Release
     - passes, 57 checks, and fails on the planted fault ``fault_not_sticky``
   * - ``tb_top:rates``
     - The timestream rate at decimation 128 and the snapshot readback rate of 64
       back-to-back block reads, both measured at the RGMII pins.
     - Stated rates
     - Release
     - passes, 60 checks, timestream 4,882 datagrams/s and 24.76 Mbit/s at 68 detectors (23.5 Mbit/s at 64), readback 8.87 M words/s
       (35.5 MB/s)
   * - ``tb_top:snapshot``
     - A capture of modules 1, 3, 4 and 6 over 32 pages is stopped by an sdram reset at sample
       78,000. The words written before the reset equal the played ADC codes word for word
       from the start frame, every page due by the reset is there and none is written after
       it. The status, pages written and start frame read 5, 0 and 0 during the SDRAM power-up
       and 0, 0 and 0 after it, module select and length are kept, and a capture of 4 pages
       armed then completes word for word. One request then holds a block read of 256 words
       of that capture followed by an arm of modules 0 and 7
       (``tb_top:snapshot_arm_during_readback``). The words read back equal those in the
       SDRAM, and the capture starts at the first module-0 frame start after the arm is
       acknowledged and is complete word for word. Last, a dsp write sent while the sequencer
       holds dsp in reset after a restart command gets status 1, and its retry under a newer
       number after step 8 causes exactly one table strobe.
     - Snapshots, Where requests meet, Sequence numbers, Reset of one domain, DR-42
     - Release
     - passes, 61 checks, and fails on each of the planted faults ``capture_word``,
       ``status_after_reset``, ``start_frame``, ``capture_aborted``, ``arm_refused``,
       ``retry_refused``, ``retry_sequence``, ``retry_twice`` and ``sdram_reset_moved``
   * - ``tb_top:power_replay``
     - The first register traffic after power-up, as a host that lost the board's power
       would send it. A single run cannot power-cycle the board, so the power-up is the
       start of the simulation. The new session's query answers status 1 with 0 in the
       data field, and no request has run. A copy of a dsp write numbered 0x9000_0041 then
       arrives from the earlier session's port. It causes exactly one table strobe and is
       answered done, and a second query names its number. The new session then sends a
       read numbered 0x9000_0043, above the earlier session's numbers. After it a second
       copy of the write, a copy of the earlier session's next write (0x9000_0042) and a
       write numbered 0x9000_0043 from the earlier port (``bridge_other_port``) are all
       stale and run nothing. The table is then loaded and every DAC word is compared with
       the model. The case shows the second run and the host rule at the pins. It does not
       show that the write ran before the power-up, which is assumed, that a real
       power-up clears the bridge as the start of the simulation does, or how long a
       datagram can outlive the board's start in a real network.
     - Register protocol, Where requests meet, DR-53
     - Release
     - passes, 49 checks, and fails on each of the planted faults ``copy_stale``,
       ``power_queries`` and ``other_port_repeat``
   * - ``tb_top:snapshot_commands``
     - Module select and length written outside their ranges read back as the interface
       states: a select of no module or of five is ignored, a length of 0 is stored as 1 and
       one above 32,768 as 32,768. An arm and an abort in one request end the capture as
       aborted with no page and no word written. During a 16-page capture of module 3 a
       block read is refused with status 3 and its 16 words read as 0, an arm is ignored,
       and an abort ends the capture at a page boundary. The pages-written register then
       equals the whole pages in the SDRAM, and every word equals the played codes. A
       restart command during a capture of modules 0 and 2 ends it as aborted with whole
       pages, an arm during the restart is refused with status 1, and a capture after step 8
       is complete word for word. An arm and a block read sent while the SDRAM initializes
       after an sdram reset (sample 125,000) are refused with status 1, and no word is
       written after them.
     - Snapshots, Where requests meet
     - Release
     - passes, 58 checks
   * - ``tb_top:sdram_reset``
     - After step 8 the host loads part of the table, captures 4 pages of modules 1, 2, 4
       and 7 and reads 256 words of it back. The testbench forces an sdram reset 100 words
       into the read burst of that block read, 0.5 ns after a pin clock edge, and another 100
       words into a page burst of a 32-page capture of modules 1, 3, 4 and 6, 1.0 ns before a
       pin clock edge. The SDRAM model reports that each reset landed inside a burst of its
       kind. The block read ends with status 1, the words that arrived before the reset equal
       the SDRAM and the rest read 0. After each reset the snapshot status is refused, then
       reads 5, 0 and 0 and then 0, 0 and 0 with select and length kept, and the SDRAM is
       initialized again. The capture words before the write reset equal the played codes,
       every page due by then is whole and no word follows. A 4-page capture after both
       resets is complete word for word and reads back equal. The model flags no violation,
       the pin timing through each reset included, and every DAC word equals the model.
     - Snapshots, Reset of one domain, Where requests meet, DR-75
     - CI
     - passes, 53 checks, and fails on the 1.0 controller with a hold and a CKE setup
       violation
   * - ``tb_top:oscillator_stop``
     - After step 8 the host loads part of the table and, in one request, sets decimation
       2,048, the timestream destination 192.168.1.119, port 19,031, a destination MAC and
       module enable 0xBD. In the next request it arms a capture of modules 0 to 3 with
       31,013 pages, and it writes the flash address and length registers. About 100 µs
       later (sample 32,000) the testbench stops the local oscillator for 5 µs
       (``+oscillator_stop_at``, ``+oscillator_stop_samples``). The local PLL drops lock,
       eth and sdram are reset, the PHY is held and the sample path restarts. Once the
       sequencer is back at step 8 every value written reads back. The case runs as the
       golden image (``+flash_role=golden``), because the 3 ms confirmation time of the
       testbench would otherwise reboot an unconfirmed primary during the run.
     - Missing frames, Reset of one domain
     - CI
     - passes, 45 checks, 81 s, and fails on the RTL before the eth settings were kept with
       module enable 0, destination 0.0.0.0, port 4,951, MAC 0, select 0x01, length 32,768
       and flash address and length 0
   * - ``tb_top:oscillator_stop_stream``
     - The case above with the whole table loaded, run to sample 1,104,000. The dsp reset of
       the restart leaves frame 2,048 as the first after the relock, and its datagrams from
       modules 0, 2, 3, 4, 5 and 7 go to the address, port and MAC set before the stop, with
       I, Q and flags equal to the model.
     - Missing frames, Timestream, Reset of one domain
     - Release
     - passes, 55 checks, 20 min, and sends no datagram after the relock on the RTL before the
       eth settings were kept
   * - ``tb_top:sdram_read_timing``
     - A 2-page capture of modules 0 to 3 is read back in four block reads, once with the
       read word at the earliest and once at the latest that the SDRAM pin timing budget
       allows. The model's board delay takes in every FPGA and board figure of the budget
       and the input register's hold or setup, so the margin left in the simulation is the
       budget's read hold or read setup slack. Every word read back equals the SDRAM.
     - SDRAM pin timing, DR-76
     - Release
     - passes, 93 checks in the two runs, and fails 10 ps beyond either end
   * - ``tb_top:access_fault``
     - A register datagram with a 4-byte payload is dropped without a reply, and the next
       request runs once. A request of 122 table writes is running when the sample clock
       stops (sample 80,000). The writes before the stop are done, the one in flight gets
       status 4 and the rest status 1. Once the sequencer is back at step 8 the host writes
       all of them again. Each write reported done ran once before the retry, none refused
       ran, and the one of unknown outcome ran at most once.
     - Register protocol, sample-clock fault, Where requests meet
     - Release
     - passes, 51 checks
   * - ``tb_top:multicast``
     - A host that already knows the board pings it with 10 bytes of data, so the reply is
       padded, and sends the timestream to the group 239.1.2.3 at decimation 128 before the
       sample path starts. Every datagram goes to the group MAC 01:00:5E:01:02:03 and equals
       the model in every detector of every module.
     - Timestream, Ethernet rules
     - Release
     - passes, 53 checks

Configuration flash
-------------------

The flash cases drive the simulated board through a named pipe with the host tool's own
session and flash code, one request in flight. A power-up is a new simulation on the flash
contents that the last run left, and a boot model picks the copy that loads. The results are
those of ``runs/tb-top-flash-cases.md``.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb_top:flash_update``
     - An update of a stand-in image over UDP with loss, duplication and reordering,
       the CRC checked on the board, the header erased first, a reboot into the primary
       copy and the confirm after the role, build and CRC checks.
     - R13 to R15, DR-98
     - CI
     - 96 passed
   * - ``tb_top:flash_transport``
     - The flash session library's requests under loss, duplication and reordering,
       each run once.
     - register rules
     - release
     - 40 passed
   * - ``tb_top:flash_map``
     - Every erase and a program at both edges of every region, done or refused as the
       map says, the identity with and without the unlock. Operand and command writes
       during a command, unknown codes, a confirm on the golden image and writes to
       read-only registers refused, and a CRC of no bytes.
     - R16, DR-95
     - release
     - 105 passed
   * - ``tb_top:flash_confirm``
     - An unconfirmed primary that erases its first block and comes back golden, a
       confirmed one that keeps running, a golden image that never erases, with the
       timer scaled down. A second confirm that programs nothing, and a confirm without
       a header that ends with error code 6.
     - R14, R15, DR-93
     - release
     - 138 passed
   * - ``tb_top:flash_reboot``
     - The reply out first, the DAC buses at midscale for 2,048 samples or more and
       PROGRAMN within 20 us of the later of the two; golden reasons 3 and 4.
     - R17, DR-101, DR-102
     - release
     - 88 passed
   * - ``tb_top:flash_identity``
     - Two identity blocks answered with their own MAC and IPv4 address from one image,
       a blank and a corrupt one on the build's addresses and flagged, an identity set
       with the unlock.
     - R15
     - release
     - 209 passed
   * - ``tb_top:flash_resets``
     - eth, sdram and dsp resets during flash commands with the outcomes of the
       interface, and a save whose sector erase outlasts the busy time-out.
     - Where requests meet
     - release
     - 45 passed
   * - ``tb_top:flash_restore``
     - A save, a power-up and the DAC words equal to the model's with the restored
       settings and no host write, the time to the first ramp, copy A corrupt, then
       both. A save and a settings erase refused before restore done, and an eth and an
       sdram reset during the restore.
     - R17, DR-96
     - release
     - 174 passed
   * - ``tb_top:flash_power_loss``
     - A power loss in an erase, a program and a save, then the golden copy and the
       older settings copy, and a second update that succeeds.
     - R13, R16
     - release
     - 217 passed
   * - ``tb_top:flash_update_stopped``
     - The update and the reboot with the sample clock stopped after power-up, in one pass
       without the model: the reboot goes on after its 2 ms wait and the reply still
       leaves the pins whole before PROGRAMN.
     - R13, R17, DR-105
     - release
     - 48 passed
   * - ``tb_top:flash_update_full`` (``make tb-release``)
     - The update at the full 1.64 MB size over UDP at the top level, in one pass with the
       sample clock stopped.
     - R13
     - outside
     - not run (about 2.5 s of board time at about 100 us a second)
   * - ``make flash-full``
     - The update of the release's own update file through the flash logic with the host
       tool's flash code, at the typical and the maximum flash times: every page, the
       board's CRC of the full slot, the reboot, the boot checks of a full-length slot,
       the confirm and every byte read back.
     - R13, R14
     - release
     - see the release run
   * - ``tb/unit/flash_full`` (short)
     - The same bench with a 70,000-byte update at the scaled flash times.
     - R13
     - CI
     - passed
   * - ``tb/top/sim_board_check.py``
     - The host tool's ``status`` and ``reboot`` against the simulated board on a
       loopback address.
     - user guide
     - outside
     - 11 passed
   * - ``tb/unit/flash``, ``tb/unit/flash_engines``
     - The flash controller against a behavioural SPI NOR model: every command and
       refusal, time-outs, resets inside commands, client priority, the boot and
       settings engines, the confirm rules of the flash model, the reboot wait and
       reply latch.
     - DR-97 to DR-103, DR-105
     - CI
     - 258 and 58 passed
   * - ``make flash-image-check``
     - The flash image flow and its read-back check on the role memory alone, failing
       on a wrong jump, role word or header.
     - DR-92, DR-94
     - CI (planted faults)
     - passed
   * - ``make model`` (flash)
     - The update and settings protocol under power loss and eth reset, with four
       documented-rule counterexamples kept as expected failures.
     - DR-97 to DR-100
     - release
     - 12 of 12 configurations

Control, input and output
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb/unit/control`` (``tb_table_handshake``)
     - Each end of the four-phase table handshake reset alone with the request high and with
       it low, and an access in the first cycle after each reset ends. No write is executed
       twice, none is invented, and none executes after it was reported failed except as
       the specified unknown outcome. With an engine model that queues writes during its
       window, every read returns the last write to its address and none is strobed while
       a write is queued. An access whose dsp side goes away in the load cycle, between the
       request being taken and raised, is refused.
     - Reset of one domain, DR-06, DR-25, DR-61, DR-81
     - CI
     - passes (``tb/unit/control``)
   * - ``tb/unit/table_reset``
     - The dsp side of the table path as the top level wires it (the reset synchronizers with
       ``ON_EDGE``, the table port, the dsp registers and the detector table) behind the eth
       side's arbiter. A dsp reset request rises at 10 dsp-cycle offsets from the first edge
       that samples a table request and at 5 phases within the cycle, for writes to a
       detector field, a gain, the decimation and a detector field queued behind the
       module's window (200 writes). After each reset the bench reads back the five fields of
       the target detector and of both neighbours, all eight gains and the decimation. The
       target holds its old or its new word, nothing else changes, a write lands exactly
       when the dsp side took it, every write reported done has landed and none is strobed
       after the reset ends. Two planted faults in copies of the detector table, a reset
       that clears the pending write and one that empties the queue, are caught. A zero-delay
       simulation cannot show a reset inside a setup window, so the bench shows the intended
       outcome of each cycle.
     - Reset of one domain, dsp reset while a table access is in flight
     - CI
     - passes, 10,533 checks and both faults caught, 23 s
   * - ``tb/unit/control`` (checks "DCO 60.00 MHz rejected" and "DCO 100.00 MHz rejected")
     - DCO rates across the pass limits pass, 60 MHz and 100 MHz fail, and a stopped DCO or
       reference fails through the stall limit.
     - Fault detection, DR-17
     - CI
     - passes (``tb/unit/control``)
   * - ``tb/unit/adc`` (the sweep of six DCO phases, five bundle skews and three lane-skew patterns)
     - Over 6 DCO phases, 5 bundle skews and 3 lane skew patterns on the 1.19 ns grid, the
       lanes train, the ring tag and the sample index are the same at each point, and every
       ring entry is written at least 25 ns before its read and kept 100 ns after it.
     - DR-04, DR-13, DR-33
     - CI
     - passes (``tb/unit/adc``)
   * - ``tb/unit/dac`` (check "holding registers stable 16 ns before and 8 ns after each dac edge")
     - An assertion that each DAC word is stable from two dsp cycles before its capture
       edge to one after, with the DCSC delay modelled. The same testbench checks midscale
       (0x8000) at the pins after a dsp reset, on ``dac_force_midscale`` and in the fallback
       to the local clock, and the offset-binary words of normal operation.
     - DR-14, DR-29
     - CI
     - passes (``tb/unit/dac``)
   * - ``tb/unit/clock``
     - The sample PLL and its clocks against the reference, slot 0 and the dac carrier
       cycle at the clk20 edge after every relock, the DCSC in both modes, the reset
       synchronizers and the power-on reset.
     - DR-03, DR-27
     - CI
     - passes
   * - ``tb/unit/timestream`` (``tb_timestream``)
     - Taps and window starts with known values run through the decimator, the dsp to eth
       FIFO and the packetizer into a MAC model that sometimes waits a full register reply
       before its grant. A checker rebuilds every datagram from the rules of the
       specification and compares it field by field: sums and rounding at the rails and at
       exact halves, flags, frame counter, IRIG-B latch, drop count and destination. The run
       covers D of 128, 256 and 512, a change to a larger and to a smaller D, a dsp reset in
       mid-datagram, an eth reset during a send and one during a FIFO write, a MAC stall
       that fills the FIFO, the drop register in the first eth cycle after an eth reset,
       and a second dsp reset 16 hops before a frame start, whose frame carries the warm-up
       flag in module 0 alone. It runs at 68 detectors, and ``run.sh 64`` repeats it at 64.
     - Timestream, DR-05 (frame counter across a dsp reset), DR-63
     - CI
     - passes at 64 and 68 detectors, 28 checks
   * - ``tb/unit/timestream`` (``tb_frame_registers``)
     - The frame counter's carry into its upper half after 2\ :sup:`24` + 3 window starts,
       ``frame_start`` a cycle after each, the upper half latched by a read of ``0x3002``,
       the status and IRIG-B registers and the clamp of ``0x3010``.
     - Timestream registers
     - CI
     - passes
   * - ``tb/unit/timestream/planted_faults.py``
     - Fourteen faults planted in copies of the timestream RTL, each caught by the testbench.
       Faults 7 and 8 give every module the warm-up of module 0 and show the drop count in
       Gray code.
     - Timestream checks
     - Release
     - 14 of 14 caught
   * - ``tb/unit/eth``
     - The MAC from its RGMII pins, with RXC 100 ppm fast and then 100 ppm slow against
       ``clk_eth``. ARP and ICMP echo replies, requests read through the bridge port, replies
       and timestream datagrams decoded field by field with their CRC and IP checksum, the
       frame filter and each counter, three requests at the minimum gap with the bridge
       busy, timestream ahead of a waiting reply with a 12-byte gap, the PHY reset and the
       MDIO poll. RXC stopped in mid-frame and an eth reset during a transmit, each followed
       by a frame or a request in the first cycle after the release.
     - Ethernet rules of `Interface <interface.rst>`_, reset of one domain
     - CI
     - passes
   * - ``tb/unit/bridge``
     - The register bridge with the local register space behind it, against models of the
       MAC's request and reply ports, the dsp host port (ready, refusing, silent, cut by a
       reset), the timestream registers and the snapshot port with its readback FIFO. Every
       operation code and space, statuses 0 to 6, the eth and local registers, write 1 to
       clear with a fault in the clear cycle, the sequence rules (newer, repeat, repeat from
       another port, stale, the 2\ :sup:`31` boundary, first request after power-up, the
       query before and after an execution), block reads of 1 and 256 words and one cut
       by a readback reset, every malformed form, a dsp write held through step 7, a
       resent write across an eth reset, an eth reset in mid-request, and the kept
       counterexamples bridge_careless, bridge_late_request and bridge_power_replay.
       ``run.sh clear_on_eth_reset``, ``run.sh boundary`` and ``run.sh clear_wins`` plant a
       fault each and must fail.
     - Register protocol, DR-12, DR-16, DR-37, DR-38, DR-51 to DR-53
     - CI
     - passes, 72 checks (``bash tb/unit/bridge/run.sh``)

Flow and closure
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test or run
     - What it shows
     - Covers
     - Where
     - Status
   * - ``make model-nulling``
     - The prototype figures, each carrier from -0.5 to +0.5 bin nulled by at least 40 dB
       at steady state in the plant, and the carrier bank's spur at the neighbouring bins.
       Recorded in runs/model-nulling.md.
     - Nulling depth, DR-01
     - Release
     - passes, worst carrier 57.3 dB
   * - ``make kept-state``
     - The RTL of ``readout_top`` flattened at word level in Yosys. For each of the 76 kept
       registers and memories of ``flow/kept_state.csv``, the fan-in of its data, enable,
       synchronous reset and memory write port reaches no flop of its clock whose reset can
       change between edges, and no flop one stage after such a flop. Every row must match a
       register and every cell type must be known. Self-tests in ``flow/tests``: a register
       behind an asynchronously cleared flop and behind a single synchronizer stage fail, one
       behind a two-flop synchronizer passes.
     - Clocks and resets, Reset of one domain alone
     - CI, Release
     - passes, 0 of 76 failing, and 67 of 76 failing on the RTL whose dsp and eth resets
       asserted at once
   * - ``flow/tests/test_dac_skew.py``
     - The routed DAC skew check against pin delays made up for the test: a spread of 0.93 ns
       over all buses and 0.23 ns within a bus passes, 0.94 ns and 0.24 ns fail, and a budget
       table with a term missing stops the check.
     - Interface timing budgets, DAC buses
     - CI
     - passes, and the spreads of 0.94, 1.5 and 0.24 ns pass against the old 2.0 and 1.0 ns
       limits
   * - ``make model-test``
     - The model against its definitions and double-precision references, including the
       error bounds of the specification, the carrier limit and the warm-up.
     - DR-30, DR-31, DR-32
     - CI
     - passes, 74 tests (CI of be7c087)
   * - ``make model``
     - The Murphi models of the register bridge and the SDRAM controller, the bridge with a
       power-up in place of the eth reset, the three configurations that keep
       counterexamples, and nine planted faults, each caught.
     - DR-12, DR-16, DR-37 to DR-42, DR-51, DR-53
     - Release
     - passes, 15 of 15 configurations (``bash model/murphi/run.sh``)
   * - ``make synth``
     - The whole design synthesizes. The utilization report is compared with the units
       table and the memory count of the specification.
     - DR-08, DR-09, DR-23, DR-35
     - CI
     - synthesizes, figures in the specification. The comparison with the units table is
       not recorded yet.
   * - ``make pack``
     - The design places, routes and packs for the device, and each port has its pin and
       I/O standard.
     - Pins, DR-07
     - CI
     - passes (CI of be7c087)
   * - Routed crossing bounds
     - Each crossing of `Clocks and resets <clocks_resets.rst>`_ against its bound in the
       routed design, recorded under runs/.
     - Crossings, DR-11, DR-14, DR-19
     - Release
     - passes, 80 of 80 lines on seed 1 in ``make release`` of be7c087, figures in the
       crossing table (runs/release-1.0.md)
   * - ``make fourstate``
     - The top level in Icarus from configuration to 250 µs after the outputs are first
       allowed, with no watched output unknown after its reset (see `Four-state run`_).
     - Sign-off
     - Release
     - passes, 36 checks, 35 minutes in ``make release`` of be7c087, and fails on the
       planted PHY reset fault
   * - ``make coverage``
     - Every case of ``tb/top/cases.txt`` is built with Verilator line coverage and run, three
       at a time, and the files of both passes of every case are merged with
       ``verilator_coverage``. The lines of the files of ``flow/rtl_files.f`` must reach
       ``COVERAGE_THRESHOLD`` (90 %) in total. The run fails if a case stops early, a pass
       leaves no coverage file, or an RTL file with procedural code has no record. Lines of
       ``ifndef SYNTHESIS`` blocks and simulation messages are left out, each one listed in
       ``build/coverage/coverage.txt``. Recorded in runs/coverage.md with the uncovered
       lines and their reasons.
     - Sign-off
     - Release
     - passes, 96.6 % (4,145 of 4,293 lines) over 24 cases in ``make release`` of be7c087, every case
       passing
   * - Release closure runs
     - All clocks met, hold too, on the committed seed and on at least one of three others,
       all four reported. 90 % line coverage. The smoke test on the synthesized netlist. A
       four-state Icarus run with no unknown control output after reset. The bitstream
       packs. Every check of each seed's stage and the stage's exit status count, 40
       checks in all.
     - Sign-off, DR-80
     - Release
     - passes in ``make release`` of be7c087: every clock met with hold on all four seeds,
       the crossings within their limits, the bitstream packed, coverage 96.6 %, the
       smoke test 60 of 60 and the four-state run 36 of 36 (runs/release-1.0.md). That
       run counted 8 checks and not the seeds' own. A release that counts all 40 has not
       been run.

Line coverage
-------------

``make coverage`` counts a line as hit when a pass of any top-level case runs it. Over the 37
cases of release 1.2 it hit 5,431 of 5,610 lines (96.8 %), and 42 of the 179 lines it missed
were in the flash logic. The lines of the other units are explained in runs/coverage.md.

Four of the cases were extended for these lines. ``flash_map`` now writes operands and a
command during a CRC, unknown codes, a confirm on the golden image and the read-only
registers, and runs a CRC of no bytes. ``flash_confirm`` confirms twice and then once more
with the header block erased. In its third power-up, ``flash_restore`` asks for a save and
a settings erase before restore done, resets eth once the restore writes the table, and
resets sdram before it reaches the snapshot values. ``flash_resets`` ends with a save whose
first sector erase takes 1.5 ms, past the testbench's busy time-out of 1 ms, which the flash
model makes on request (``+flash_slow`` with the kind, address range, count and time, as for
``+flash_loss``). That models a worn part that stays busy beyond its maximum erase time.

The four changed cases pass every check, and merged with the six other flash cases of the
release run they give these counts (runs/flash-line-coverage.md). ``make coverage`` over
every case has not been run again.

.. list-table:: Lines of the flash files hit by the flash cases
   :header-rows: 1
   :widths: 40 20 20 20

   * - File
     - Lines
     - Hit in release 1.2
     - Hit now
   * - ``flash_registers.sv``
     - 261
     - 244
     - 261
   * - ``flash_access.sv``
     - 178
     - 176
     - 178
   * - ``flash_boot.sv``
     - 315
     - 301
     - 309
   * - ``flash_settings.sv``
     - 400
     - 391
     - 396

The next table takes each of the 42 lines, numbered as in release 1.2 (the four files have
not changed since), and gives the case that now reaches it or the reason it stays
uncovered.

.. list-table:: Flash lines missed in release 1.2
   :header-rows: 1
   :widths: 17 10 36 37

   * - File
     - Lines
     - What the line does
     - Reached by, or why not
   * - ``flash_registers.sv``
     - 366
     - Refuses a page buffer write with status 3 while a command runs
     - ``flash_map``, a buffer write during a CRC of 1 KB
   * - ``flash_registers.sv``
     - 370
     - Refuses an address write while a command runs
     - ``flash_map``, in the same request
   * - ``flash_registers.sv``
     - 377
     - Refuses a length write while a command runs
     - ``flash_map``, in the same request
   * - ``flash_registers.sv``
     - 386, 387
     - Refuses a command while a command runs
     - ``flash_map``, in the same request
   * - ``flash_registers.sv``
     - 388 to 392
     - Refuses an unknown command code with status 2 and error code 2
     - ``flash_map``, codes 0, 9 and 15
   * - ``flash_registers.sv``
     - 398, 400
     - Refuses with status 3 a program or erase of settings A or B, or a save, while the
       restore runs
     - ``flash_restore``, third power-up. During a save the command itself keeps the
       status busy, so only the restore reaches this line.
   * - ``flash_registers.sv``
     - 402 to 405
     - Refuses a confirm on the golden image with status 2 and error code 5
     - ``flash_map``, which runs the golden image
   * - ``flash_registers.sv``
     - 451
     - Refuses a write to a read-only register with status 2
     - ``flash_map``, writes to status, CRC, image, settings status and signature
   * - ``flash_access.sv``
     - 323, 324
     - Ends a read of no bytes at once
     - ``flash_map``, a CRC with length 0, which reads 0x00000000
   * - ``flash_boot.sv``
     - 449 to 453
     - Ends a confirm on the golden image with error code 5
     - Not reachable. The register block refuses that confirm from the same role bit
       before it starts the engine command.
   * - ``flash_boot.sv``
     - 454 to 457
     - Ends a confirm without a program when the word is already confirmed
     - ``flash_confirm``, the second confirm of the third power-up
   * - ``flash_boot.sv``
     - 461 to 464
     - Ends a confirm with error code 6 when the header is not valid for this image
     - ``flash_confirm``, a confirm after the header block was erased
   * - ``flash_boot.sv``
     - 533
     - Goes on with a reboot when the reply has not left 1 ms after the request ended
     - Not reachable from the ports. The transmitter always sends the reply within
       microseconds of the end of the request, and no board event holds it back.
   * - ``flash_settings.sv``
     - 436
     - Goes back to the restore after an eth reset that came once both copies were checked
     - ``flash_restore``, an eth reset after the first table word was restored
   * - ``flash_settings.sv``
     - 533
     - Writes a restored value again when its register answered status 1 or 4
     - ``flash_restore``, the snapshot values restored during an sdram reset of 1.5 ms
   * - ``flash_settings.sv``
     - 572 to 574
     - Ends a save with error code 3 when a sector erase times out
     - ``flash_resets``, the erase that takes 1.5 ms
   * - ``flash_settings.sv``
     - 675, 676
     - Ends a save with error code 3 when its read-back failed
     - Not reachable. The access layer reports an error only after the status poll of a
       program or erase, never after a read.
   * - ``flash_settings.sv``
     - 678
     - Ends a save with error code 7 when its read-back does not match
     - Not covered. It needs a page that does not program as sent, which the flash model
       does not make, and a whole save with its read-back, about 10 ms of board time or
       200,000 samples on top of a case.
   * - ``flash_settings.sv``
     - 687
     - Returns an unknown state to the start
     - Not reachable. The case names all 22 states, so only an encoding that the logic never
       writes reaches the default.

Four-state run
--------------

You run the four-state check with ``make fourstate``. It builds ``readout_top`` with
``tb/fourstate/tb_fourstate.sv`` in Icarus, which keeps X and Z apart, and takes about 40
minutes, too long for CI. A register that the configuration sets (an initial value in the RTL)
starts at that value. Every other register and every memory without an initial value
starts at X, so an output that depends on such a state shows X at its pin. The top level takes
the parameters of ``tb_top`` (``GOOD_CYCLES``, ``SAMPLES_PER_BIT``, ``PHY_RESET_CYCLES`` and the
``FLASH_`` times), which
the script reads from ``tb/top/tb_top.sv``, and the PLLs and other primitives are the models in
``sim/ecp5``.

The oscillator, the 10 MHz reference and RXC run at their board rates. The sample clocks come
from the synthesizer and ADC models of ``tb/top`` once the start sequencer has programmed them,
at a frame of 50.008 ns (20 MHz less 160 ppm, as in ``tb_top``). The ADC model sends its test
pattern and then hashed codes. The testbench sends an ARP request and a register request 10 µs
after eth_rx leaves reset. At step 8 it waits 10 µs and sends a request that enables the first
detector of every module with a carrier, a phase coefficient and an integrator gain, so that
both combs reach the DAC pins. The run ends 250 µs after the fault state machine first allows
the outputs, about 1.66 ms after configuration.

A watched output passes if every bit is 0 or 1 from its event in the table below to the end of
the run. A release of a domain is the first time its reset synchronizer lets go, after the
power-on reset and the local PLL lock. A Z counts as unknown, except where noted. The testbench
pulls up ``mdio`` and ``adc_sdio`` as the board does, so a line that the design releases reads 1
and a line driven to X reads X. The design releases MDIO between management frames and for the
turnaround and data of a read, and SDIO outside its write frames. ``sdram_dq`` has no pull-up
and may float as a whole bus, which it does whenever the controller is not writing. ``irig_b``
is an input.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Output
     - Known from
     - Reason
   * - ``dac_data``
     - configuration
     - The local reset forces midscale asynchronously.
   * - ``phy_reset_n``
     - configuration
     - The eth reset holds the PHY in reset asynchronously.
   * - ``synth_csb``, ``adc_csb``
     - configuration
     - Chip selects stay high during the eth reset.
   * - ``dac_clk``
     - release of the power-on reset
     - The forwarded clocks toggle from the local clock through the DCSC.
   * - ``synth_sclk``, ``synth_sdi``, ``adc_sclk``, ``adc_sdio``, ``rgmii_txc``,
       ``rgmii_tx_ctl``, ``rgmii_txd``, ``mdc``, ``mdio``, ``led``
     - first release of the eth reset
     - eth domain
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba``, ``sdram_a``, ``sdram_dqm``, ``sdram_dq``
     - first release of the sdram reset
     - sdram domain

The flash pins have two checks of their own. ``flash_cs_n`` must be 0 or 1 from configuration
to the end and high whenever the eth reset is asserted or unknown. ``reload_n`` must stay at
high impedance throughout, and the testbench has no pull-up on it, so a low or unknown level
fails.

The run also fails if Icarus cannot compile the design, if a watched output is missing from
the port list of ``readout_top`` or an output of ``readout_top`` is not watched, if the run
stops before its end or any event of the table is missing, if a host frame goes unanswered,
or if the DAC words never leave midscale after step 8. The port list comes from the netlist
that Icarus elaborates, and ``make release`` checks the synthesized netlist as well
(``FOURSTATE_NETLIST``). ``flow/fourstate.py --plant phy_reset`` runs the same check on a copy
of the design whose PHY reset register has lost its reset, and passes only if ``phy_reset_n``
fails.

Before the top level, the same script runs ``tb/fourstate/tb_sdram_release.sv``, which takes
about a second. It drives the SDRAM controller, ``sdram_io`` and the 32 DQ buffers (BB) with a
capture source that always has a word, retimes the sdram reset in two ``clk_sdram`` flops as
the snapshot memory does, and raises the reset between two edges 100 words into a write
burst. Its eight checks are counted with those of the top level:

* the controller initializes and the burst drives DQ with known values,
* DQ is at high impedance within three ``clk_sdram`` edges of the reset, and it is released
  on an edge,
* DQ stays released at every edge of the reset and of the 1,000 cycles after it,
* DQ never changes between edges and is never partly driven or unknown.

``flow/fourstate.py --plant dq_release`` runs the bench on a copy whose DQ release registers
have lost their reset, and passes only if the release check fails.

Snapshot memory
---------------

``tb/unit/sdram/run.sh`` runs the unit (``snapshot_memory``) in Verilator with the real
asynchronous FIFOs, the pin delays of the SDRAM pin timing budget and an SDRAM model of its
own. The model checks every command against the assumed part in every case: the power-up
wait with no command, precharge all, two refreshes and the mode register (0x037) before any
activate, tRCD, tRP, tRAS, tRC, tRFC, tWR, tRRD and tMRD, commands only to open or closed
banks as fit, no column command inside a burst, every refresh deadline of 7.8125 µs, no
burst past column 511, and no cycle in which both ends drive DQ. It drives a poison word
outside each read word's valid window. Each case ends with a check that the model saw no
violation, and the reset cases also count every pin change that falls between two
``clk_sdram`` edges. The default run takes about 45 s, and ``run.sh long`` takes about 8 minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb/unit/sdram:timing``, ``reset_access``
     - The power-up sequence after the first release, with a status read in the first eth
       cycle after it, status 1 during the reset and status 5 while initializing, and arm
       and block read refused meanwhile.
     - SDRAM controller, reset of one domain
     - CI
     - passes
   * - ``tb/unit/sdram:short_read``, ``page_cross_read``
     - Block reads of one and two words at page starts and ends hold the row until tRAS. A
       read across a page boundary takes two bursts, and one across the top of the memory
       wraps to word 0.
     - DR-40
     - CI
     - passes
   * - ``tb/unit/sdram:refresh_under_readback``
     - 100 µs of back-to-back 256-word block reads with every refresh deadline met.
     - DR-41
     - CI
     - passes, 13 refreshes
   * - ``tb/unit/sdram:readback_full``
     - The eth side stops taking words, the readback FIFO fills and the next block read is
       held, refresh goes on, and all 512 words arrive in order when the eth side resumes
       at one word in 16 cycles.
     - DR-48
     - CI
     - passes
   * - ``tb/unit/sdram:capture_four``, ``capture_three``, ``page_burst_stop``
     - Captures of four and three modules read back and compared word for word with the
       samples fed in, the start frame equal to the first frame start after the arm, and
       every write burst exactly one page with the page after the capture untouched.
     - Snapshots, DR-39, DR-44, DR-46
     - CI
     - passes, capture FIFO peak 515 words
   * - ``tb/unit/sdram:capture_across_refresh``
     - One module over 12 pages (0.6 ms) with at least 70 refreshes in between, compared
       word for word.
     - DR-41
     - CI
     - passes
   * - ``tb/unit/sdram:busy``, ``overflow``, ``abort_before_start``, ``arm_during_readback``
     - A block read refused with status 3 and an arm ignored during a capture, an abort
       that ends at the next page boundary with whole pages, page writes held back (by a
       force in the testbench) until the capture FIFO overflows (aborted, status bit 3, the
       pages before it whole), an
       abort before the first frame start with no page, and a capture armed while a block
       read runs, both whole.
     - DR-42, DR-47
     - CI
     - passes
   * - ``tb/unit/sdram:dsp_reset``, ``sdram_reset``, ``sdram_reset_read``, ``eth_reset``
     - Each reset alone in mid-traffic: a dsp reset aborts a capture, an sdram reset in a
       write burst and one in a read burst rerun the power-up sequence with the pins at
       deselect, CKE low, DQM high and DQ released from the third edge and no pin change
       between edges, an eth reset flushes a readback in flight. An access in the first eth
       cycle after each release, and a whole capture or block read afterwards.
     - Reset of one domain, DR-15, DR-45, DR-75
     - CI
     - passes
   * - ``tb/unit/sdram:cancel_at_activate``
     - An eth reset moved in 1 ns steps after a block read request until the readback FIFO
       closes between the activate and the read command. The row is closed with no read,
       and the next block read is whole.
     - DR-77
     - CI
     - passes, reached at 0 ns
   * - ``tb/unit/sdram:long_capture`` (``run.sh long``)
     - Four modules fill all 64 MB at 160 MB/s (32,768 pages in 419.5 ms) with refresh,
       and every one of the 16,777,216 words equals the samples fed in.
     - Snapshot rate, DR-39
     - Release
     - passes, 53,779 refreshes, largest gap 12.8 µs, capture FIFO peak 518 words, 496 s

Asynchronous FIFO and IRIG-B decoder
------------------------------------

Both testbenches run in Verilator and take under two minutes each. Their cases and figures
are listed in the specification under "Asynchronous FIFOs" and "IRIG-B time". The planted
faults run outside CI, with ``tb/unit/fifo/planted_faults.py`` and
``tb/unit/irig/planted_faults.py``.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb/unit/fifo`` (``random_traffic``, ``commit_abort``, ``stream``,
       ``full_and_empty``)
     - On four clock pairs, one of them drifting, every committed frame is read once, whole
       and in order, no word of an aborted, uncommitted or overflowed frame is read, and
       the capacity is 2,050 words.
     - Asynchronous FIFOs
     - CI
     - passes, 224 checks
   * - ``tb/unit/fifo:reset_each_side``, ``reset_overlap``, ``stopped_clock``
     - Each side reset alone in mid-frame with an access in the first cycle after the
       release, both sides reset at overlapping times, and each side held in reset with its
       clock stopped. Both halves flush, no old word is read as new, a partly transferred
       frame is discarded, and the FIFO reopens only after both sides have seen the other's
       pointer cleared.
     - Reset of one domain, DR-15
     - CI
     - passes
   * - ``tb/unit/fifo/planted_faults.py``
     - Six planted faults, each caught. Three more are kept as equivalent.
     - Asynchronous FIFOs
     - Release
     - passes, 6 of 6
   * - ``tb/unit/irig``
     - Times decoded and loaded at the next mark, the sample count per second, each kind of
       bad frame, the width and period windows, a slow and jittered source, a signal stop
       low and high, and a dsp reset and a power-up reset in mid-frame.
     - IRIG-B time, DR-05
     - CI
     - passes, 56 checks
   * - ``tb/unit/irig/planted_faults.py``
     - Eight planted faults, each caught.
     - IRIG-B time
     - Release
     - passes, 8 of 8

Testbench models
----------------

The top-level testbench takes three of its parts from ``tb/top``, and each is checked on its
own before a case relies on it.

``sdram_device.sv`` is a 16 M x 32 SDR SDRAM on the board pins. It keeps written words in an
associative array and follows full-page bursts, CAS latency 3, burst terminate, precharge
and the write and read masks. It checks every command against the figures that `Interface
<interface.rst>`_ assumes under "SDRAM controller" and "SDRAM pin timing": the 200 µs
power-up wait, precharge all, two refreshes and the mode register 0x037 before any activate,
tRCD, tRP, tRAS, tRC, tRFC, tWR, tRRD and tMRD, setup and hold at the pins, no column command
inside a burst, no write data while read data is on the bus, and a refresh for every 7.8125
µs after initialization with at most one owed. Each violation is printed as an error and
counted in ``violations``. Its record file holds every word written with its bank, row and
column, every refresh, mode load and controller reset. An sdram reset drops the contents and
the model expects the whole power-up sequence again. The part has no reset, so the model
keeps checking the pins through a controller reset: the hold of every pin change, the setup
of CKE at every edge, and from the fourth pin clock edge after the reset rises deselect with
CKE low and DQM high. It reports the burst state at each reset. The testbench wires the pins
without delay, so the model puts its read data on DQ 4.9 ns later than the part would
(``BOARD_DELAY_PS``, the FPGA's clock out of 4.0 ns and two traces of 0.45 ns, the middle of
the assumed ranges) and drives a random word outside each word's valid window. A case can
move the read data with ``+sdram_board_delay_ps``, ``+sdram_access_ps`` and
``+sdram_output_hold_ps``.

``snapshot_check.py`` reads that record and the ADC codes that the testbench played
(``adc.hex`` of the case's vectors) and checks a capture of one to four modules word for
word against the layout of "Snapshots": stream order, packing, column, bank and row, each
stream address written once and in order, and the length. You give the first sample period
with ``--first-sample``, or the start-frame register with the epoch's origin and frame
counter, in which case the first sample follows module 0's frame end by 101 periods.
Without either it finds the start in the codes and insists on a single fit. A capture
stopped by an sdram reset must have no word after the reset, and every page whose last
sample was presented 5 periods plus 544 SDRAM cycles before the reset must be whole.

``irig_source.sv`` sends the DC level shift code from a given time, at a bit period of
``SAMPLES_PER_BIT`` sample periods, and can stop or spoil a frame (a missing P5, a width of
0.35 or seconds units of 12). Every on-time mark it sends is reported with its time and the
second it carries, and whether its frame was spoiled.

``model/readout/timestream.py`` gives the datagrams that the specification's "Timestream"
section defines for the model's integrators, at the recorded epochs, frame counters, ratio
changes and conditions. ``python3 -m readout.timestream CASE --out DIR --events FILE``
(from ``model/``) writes ``timestream.json`` and the integrators of every frame in
``taps.bin``. Module 0's frame ``k`` of an epoch falls in hop ``c + k + 1`` and the other
modules' frame ``k`` in hop ``c + k``, where ``c`` is the frame counter at the release. Each
datagram carries a mask of the flag bits the model can vouch for: the warm-up of its module
always, the recorded conditions when there are any, and none of these that changes within
four dsp cycles of a window opening.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb/unit/top_models`` (``tb_sdram_device``)
     - A driver of its own runs legal and illegal sequences through the SDRAM model. Legal
       initialization, page writes and reads at CAS latency 3, one- and two-word reads,
       a 513-word burst that wraps to column 0, both masks and 24 refresh intervals give no
       violation. A command inside the power-up wait, an activate before initialization,
       each timing figure broken once, a write against read data, CAS latency 2 in the mode
       register, a closed or open bank, auto precharge, a column command inside a burst,
       setup and hold, and four intervals without refresh are each flagged. So are pins
       cleared 1 ns before an edge as a controller reset begins, an address moved 500 ps
       after an edge during the reset, and an activate and CKE high during it. Three planted
       faults in the driver (late refresh, capture at CAS latency 2, tRCD of one) are
       caught.
     - SDRAM timing of the assumed part
     - CI
     - passes, 33 checks
   * - ``tb/unit/top_models`` (``tb_irig_source``)
     - A reference decoder in the testbench reads eleven frames from day 365 23:59:58,
       across the year's end. Each good frame gives its own second at its mark, the three
       spoiled frames are rejected, a stop sends nothing and the source resumes on its own
       schedule, and every mark is reported. Two planted faults are caught.
     - IRIG-B source
     - CI
     - passes, 24 checks
   * - ``tb/unit/top_models/snapshot_check_test.py``
     - The check accepts good records of one, two, three and four modules, an aborted
       capture and one stopped by an sdram reset, and refuses each of 19 broken ones:
       swapped halves, module order, pages in one bank, a word missing or written twice, a
       short capture, a mask, an unreadable line, a wrong or ambiguous start, five modules,
       an empty record, a reset asked for but not recorded, a start frame without its epoch, a
       missing refresh, a due page missing and a word after the reset.
     - Snapshot layout
     - CI
     - passes, 25 checks
   * - ``tb/unit/top_models`` (``tb_snapshot_chain``)
     - ``snapshot_memory`` and the local PLL drive the SDRAM model through the power-up
       sequence, a three-page capture of modules 2 and 5 and a block read of 256 words
       across a page boundary. The model sees no violation in 17 refreshes, the words read
       back equal the model's memory, and ``snapshot_check.py`` finds every word in place
       from the first sample after the start frame and refuses the same record one sample
       late. Without the board delay the block read fails, 254 of 256 words wrong.
     - Snapshots, SDRAM controller
     - CI
     - passes
   * - ``make model-test`` (``test_timestream.py``)
     - Rounding half up, exact sums at the integrator limits, the hop of each module's
       window, frame values as means of their hops, the specification's example of a change
       from 128 to 2,048 and one back to 128, the stored ratio limits, a reset in mid-frame
       and one between module windows, the warm-up flag of each module, the OR of
       conditions and their uncertain edges, and a run of the model whose datagrams are the
       means of its taps.
       Faults were planted in copies of ``timestream.py`` when the model was written, but no
       script in the repository plants them, so that result cannot be repeated.
     - Timestream
     - CI
     - passes, 13 tests

Cases not yet written
---------------------

Every unit is built. The cases below are specified but have no testbench yet, and the cases
that the top-level testbench now covers under other names are listed with them.

.. list-table::
   :header-rows: 1
   :widths: 20 42 18 8 12

   * - Test
     - What it shows
     - Covers
     - Where
     - Status
   * - ``tb_top:snapshot``
     - Snapshot layout for one to four modules and the start frame against an SDRAM model
       with refresh.
     - Snapshots, DR-39
     - outside CI
     - covered by ``tb_top:snapshot`` (a capture stopped by an sdram reset and one after
       it), and by the snapshot checks of ``tb_top:errors`` (one module) and
       ``tb_top:rates`` (four modules)
   * - ``tb_top:snapshot_arm_during_readback``
     - A capture armed while a block read runs. The readback completes, the capture starts
       at the next module-0 frame start, and no word of either is lost.
     - DR-42
     - outside CI
     - passes as a check of ``tb_top:snapshot``, with the block read and the arm in one
       request. The top level cannot make the arm meet the read bursts inside the SDRAM
       controller. The bridge runs one operation at a time and raises the arm only after it
       has taken the last word of the block read. It takes one word every five eth cycles
       while the controller delivers one every sdram cycle, so after a block read of 256
       words, the longest there is, the arm reaches the controller about 7.7 µs after the
       last burst. A second host session does not help, because the MAC holds the next
       request until the reply to the current one has been handed over. An eth reset frees
       the bridge, but it holds the PHY and eth_rx in reset for 1,250 eth cycles in the
       testbench (10 ms on the board), against about 2.7 µs of bursts. The meeting is
       therefore shown only by ``tb/unit/sdram:arm_during_readback``, which drives the
       register port directly.
   * - ``tb_top:bridge_reset_mid_request``
     - An eth reset during the second of three writes. The resend is answered 0, 4, 4, the
       first write ran once, the second at most once and the third never.
     - DR-38
     - outside CI
     - passes as a check of ``tb_top:registers``
   * - ``tb_top:bridge_power_replay``
     - A copy of an executed write that arrives after a power-up runs again, as specified.
     - DR-53
     - outside CI
     - covered by ``tb_top:power_replay``
   * - ``tb_top:irig``
     - IRIG-B time latched at the timestream frame start, and the time-invalid flag after
       each reset and loss of IRIG-B until one good frame.
     - DR-05
     - outside CI
     - covered by ``tb_top:timestream`` and ``tb_top:faults``
