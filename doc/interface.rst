Interface
=========

You control the board through registers and read its data from three streams: the
timestream, the snapshot memory and the replies to register requests. All three share one
gigabit Ethernet port (RGMII) and one UDP port for registers. The sample path itself has no
host-visible handshakes. It runs at fixed rates, and you change its behaviour only by writing
the detector table and the module registers.

In this release the Ethernet MAC, the register bridge, the timestream unit, the SDRAM
controller and the IRIG-B decoder are not built. Their ports sit at a safe idle level, and
the dsp table space is reached through the control block's host port, which the top-level
testbench drives. Everything below that belongs to those units is marked "not built" and is
specified all the same, for the units to be built and verified against it.

Board ports
-----------

Ball numbers and I/O standards are in `Pins <pins.rst>`_ and `Pin table
<pin_table.rst>`_. The behaviour at each group of ports is:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Ports
     - Behaviour
   * - ``adc_data[7:0]``, ``adc_dco``, ``adc_fco``
     - Lane ``m`` carries module ``m``: 14-bit two's complement samples, MSB first, DDR on
       the 140 MHz DCO, framed by the 20 MHz FCO.
   * - ``adc_csb``, ``adc_sclk``, ``adc_sdio``
     - Three-wire SPI, mode 0, 7.8125 MHz, MSB first, 24-bit frames of read bit, 2-bit
       length, 13-bit address and 8-bit data. Written at start-up: output mode (0x014) to two's
       complement (0x01), test mode (0x00D) to one bit high (0x0B) for training and then off
       (0x00).
   * - ``synth_csb``, ``synth_sclk``, ``synth_sdi``, ``synth_sdo``, ``synth_lock``
     - SPI, mode 0, 7.8125 MHz, 24-bit frames of write bit (0), 7-bit address and 16-bit data,
       written in this order: control 0x00 = 0x0002, reference divider 0x01 = 1, feedback
       divider 0x02 = 200, output divider 0x03 = 100, output enable 0x04 = 1, lock detect
       0x05 = 1, control 0x00 = 0x0001. ``synth_lock`` is the lock detect pin.
   * - ``dac_data[7:0][15:0]``, ``dac_clk[7:0]``
     - Bus ``m`` carries module ``m``. Offset binary words (the sample path's two's
       complement word with its top bit inverted), midscale 0x8000. The board must strap
       every DAC for straight (offset) binary input, because nothing in the image programs
       the DACs. The carrier word of sample ``s`` is latched on the rising edge of
       ``dac_clk`` and the nuller word on the falling edge. The latching rising edge of
       sample ``s`` lies in FCO period ``s``.
   * - ``ref_10mhz``
     - Observatory reference, monitored only. It never clocks the sample path.
   * - ``clk25``
     - Local oscillator for the control, Ethernet and SDRAM clocks.
   * - ``irig_b``
     - IRIG-B time code, DC level shift (not built).
   * - ``rgmii_*``, ``mdc``, ``mdio``, ``phy_reset_n``
     - Gigabit Ethernet to the PHY (not built, transmitter idle, PHY held in reset).
   * - ``sdram_*``
     - 16 M x 32 SDR SDRAM at 100 MHz (not built, clock enable low, commands idle).
   * - ``led[3:0]``
     - ``led[0]`` sequencer at step 8, ``led[1]`` outputs allowed, ``led[2]`` reference lost
       or synthesizer unlocked, ``led[3]`` sample clock lost.

Register map
------------

The register bridge uses 32-bit word addresses. The upper 16 bits select a space, which lives
in one clock domain. Registers are 32 bits wide, and bits that a field does not use read
as 0 and are ignored on writes. An address that no register occupies reads as 0 and ignores
writes, with status "ok".

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Space
     - Domain
     - State
     - Content
   * - ``0x0000_xxxx``
     - dsp
     - built
     - Detector table, module registers, sample-path status
   * - ``0x0001_xxxx``
     - eth
     - not built
     - Build identification, sequencer, domain status, restart, sequence number
   * - ``0x0002_xxxx``
     - local
     - not built
     - Clock monitor limits, good time, fault state and flags
   * - ``0x0003_xxxx``
     - eth
     - not built
     - Timestream destination and enables
   * - ``0x0004_xxxx``
     - sdram
     - not built
     - Snapshot control and status
   * - ``0x0100_0000`` to ``0x01FF_FFFF``
     - sdram
     - not built
     - Snapshot memory, 16 M words, block reads only

A register whose domain is in reset is never accessed. A read or write to it is answered with
status 1 (in reset) and has no effect, and it is not stored for later. Registers marked
"parameter" below are fixed at build time in this release and become writable with the
bridge.

dsp space
~~~~~~~~~

The dsp space is reached over the four-phase table handshake. Its low 16 bits are the
``host_address`` of the control block's host port.

.. list-table:: Detector table, detector ``d`` (0 to 1,023, module ``d / 128``)
   :header-rows: 1
   :widths: 18 12 10 16 44

   * - Address
     - Field
     - Access
     - Reset value
     - Content
   * - ``d * 8 + 0``
     - ``F``
     - read, write
     - 0
     - ``[31:0]`` carrier frequency, ``f = F * fs / 2^32``
   * - ``d * 8 + 1``
     - ``K`` real
     - read, write
     - 0
     - ``[17:0]`` two's complement, 1.0 = 65,536. Reads return bits 31 to 18 as 0.
   * - ``d * 8 + 2``
     - ``K`` imaginary
     - read, write
     - 0
     - As ``K`` real.
   * - ``d * 8 + 3``
     - ``C``
     - read, write
     - 0
     - ``[15:0]`` carrier amplitude. A single carrier stays unclipped at the DAC for
       ``C <= 65,400`` (see below).
   * - ``d * 8 + 4``
     - ``enable``
     - read, write
     - 0
     - ``[0]`` detector processed
   * - ``d * 8 + 5`` to ``+ 7``
     - reserved
     -
     -
     - Read as 0, writes ignored.

.. list-table:: Module registers and status, module ``m`` (0 to 7)
   :header-rows: 1
   :widths: 18 22 13 12 35

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x2000 + m * 16``
     - Integrator gain ``G``
     - read, write
     - 0
     - ``[3:0]``, 0 to 14. A larger value is stored as 14.
   * - ``0x3000``
     - Ramp level (not built)
     - read
     - 0
     - ``[16:0]`` current ``r``, 0 to 65,536
   * - ``0x3001``
     - Sample-path status (not built)
     - read
     - 0x01
     - ``[0]`` warm-up, ``[1]`` ramping up, ``[2]`` ramping down, ``[3]`` frozen
   * - ``0x3002``, ``0x3003``
     - Frame counter (not built)
     - read
     - 0 at power-up only
     - ``[31:0]`` and ``[47:32]`` of the 48-bit count of module 0 frames. Reading
       ``0x3002`` latches the upper half for the next read of ``0x3003``.
   * - ``0x3004``
     - IRIG-B seconds (not built)
     - read
     - 0 at power-up only
     - ``[24:0]`` seconds of the year from the last good IRIG-B frame
   * - ``0x3005``
     - IRIG-B sample count (not built)
     - read
     - 0 at power-up only
     - ``[24:0]`` sample periods since the last on-time mark
   * - ``0x3006``
     - IRIG-B status (not built)
     - read
     - 0x01
     - ``[0]`` time invalid, ``[1]`` IRIG-B signal lost
   * - ``0x3010``
     - Timestream decimation (not built)
     - read, write
     - 9
     - ``[3:0]`` log2 of the ratio, 7 to 11 (128 to 2,048). Other values are stored as the
       nearest limit.

A carrier at ``C`` and full ramp gives a bin of ``2 C`` and a DAC tone of about
``2 C * g / 4`` codes, where ``g`` is the polyphase gain of the prototype at that output
sample. The largest polyphase sum of the prototype is 131,128, a gain of 1.00043 over
2\ :sup:`17`, so at ``C = 65,535`` the peaks of the tone exceed 32,767 and clip. With
``C <= 65,400`` a single carrier stays unclipped. Several carriers on one module add, and
their sum must stay within the same limit at its peaks.

The detector table and gain registers keep their values through a dsp reset. They are zero
only after configuration, and all detectors start disabled. The registers marked "not built"
read as 0 in this release.

eth space (not built)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 13 15 32

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x0001_0000``
     - Build commit
     - read
     - set at synthesis
     - First 32 bits of the commit hash the image was built from
   * - ``0x0001_0001``
     - Build format
     - read
     - set at synthesis
     - ``[7:0]`` detectors per module (64), ``[15:8]`` register protocol version (1),
       ``[16]`` tree had uncommitted changes
   * - ``0x0001_0010``
     - Sequencer step
     - read
     - 0
     - ``[3:0]``, see the start sequence in `Clocks and resets <clocks_resets.rst>`_
   * - ``0x0001_0011``
     - Domain status
     - read
     - 0
     - ``[0]`` adc_bit ready, ``[1]`` dsp ready, ``[2]`` dac ready, ``[3]`` lanes trained,
       ``[4]`` clock ready, ``[5]`` sample path ready, ``[6]`` sdram ready, ``[7]`` eth_rx
       ready
   * - ``0x0001_0012``
     - Restart
     - write
     -
     - Writing 1 restarts the start sequencer from step 0.
   * - ``0x0001_0020``
     - Last sequence number
     - read
     - none
     - ``[31:0]`` last request number executed. Read it with the query described below.

local space (not built)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x0002_0000``
     - Fault state
     - read
     - 0
     - ``[2:0]``: 0 fallback, 1 switch mode, 2 switch select, 3 hold, 4 run
   * - ``0x0002_0001``
     - Conditions
     - read
     - 0
     - ``[0]`` reference good, ``[1]`` synthesizer locked, ``[2]`` DCO good, ``[3]`` sample
       PLL locked, ``[4]`` local PLL locked, ``[5]`` sample path ready, ``[6]`` outputs
       allowed, ``[7]`` clock ready
   * - ``0x0002_0002``
     - Sticky faults
     - read, write 1 to clear
     - 0x0F
     - ``[0]`` reference lost, ``[1]`` synthesizer unlocked, ``[2]`` sample clock lost,
       ``[3]`` ramping, each set while its frame flag is high
   * - ``0x0002_0003``
     - DCO count
     - read
     - 0
     - Rising edges of DCO/32 in the last window
   * - ``0x0002_0004``
     - Reference count
     - read
     - 0
     - Rising edges of reference/8 in the last window
   * - ``0x0002_0010``
     - DCO low limit
     - parameter
     - 171
     - ``[9:0]``
   * - ``0x0002_0011``
     - DCO high limit
     - parameter
     - 179
     - ``[9:0]``
   * - ``0x0002_0012``
     - Reference low limit
     - parameter
     - 48
     - ``[9:0]``
   * - ``0x0002_0013``
     - Reference high limit
     - parameter
     - 52
     - ``[9:0]``
   * - ``0x0002_0014``
     - Good time
     - parameter
     - 250,000
     - ``[23:0]`` local cycles (10 ms) that all conditions must hold before outputs are
       allowed

Limit writes take effect at the next window end. A good-time write takes effect at the next
comparison, and a count already above the new value allows the outputs at once.

Timestream space (not built)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 14 28

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x0003_0000``
     - Module enable
     - read, write
     - 0
     - ``[7:0]`` one bit per module. A module's datagrams are sent only while its bit is set.
   * - ``0x0003_0001``
     - Destination address
     - read, write
     - 0
     - IPv4 address (unicast or multicast)
   * - ``0x0003_0002``
     - Destination port
     - read, write
     - 4,951
     - ``[15:0]`` UDP port
   * - ``0x0003_0003``
     - Board address
     - parameter
     - build parameter
     - IPv4 address the board answers ARP and register requests on

Snapshot space (not built)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 14 32

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x0004_0000``
     - Command
     - write
     -
     - 1 arms a capture, 2 aborts it. Other values are ignored.
   * - ``0x0004_0001``
     - Module select
     - read, write
     - 0x01
     - ``[7:0]`` one bit per module, one to four bits set
   * - ``0x0004_0002``
     - Length
     - read, write
     - 32,768
     - Pages of 512 words, 1 to 32,768
   * - ``0x0004_0003``
     - Status
     - read
     - 5
     - ``[2:0]``: 0 idle, 1 armed, 2 capturing, 3 done, 4 aborted, 5 initializing
   * - ``0x0004_0004``
     - Pages written
     - read
     - 0
     - ``[15:0]``
   * - ``0x0004_0005``, ``0x0004_0006``
     - Start frame
     - read
     - 0
     - ``[31:0]`` and ``[47:32]`` of the frame counter at the first captured sample

Host port of this release
-------------------------

Until the bridge exists, the dsp space is reached through the control block's host port in
the eth domain. It is a four-phase handshake, and the control block forwards each access over
the table handshake to the dsp domain.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Signal
     - Direction
     - Meaning
   * - ``host_request``
     - in
     - Raised with the payload stable, held until ``host_acknowledge`` rises, then lowered.
   * - ``host_write``, ``host_address[15:0]``, ``host_data[31:0]``
     - in
     - Payload, stable while ``host_request`` is high.
   * - ``host_acknowledge``
     - out
     - Raised once per request, lowered after ``host_request`` falls.
   * - ``host_read_data[31:0]``
     - out
     - Read data, valid while ``host_acknowledge`` is high.
   * - ``host_error``
     - out
     - Valid while ``host_acknowledge`` is high. The access was not carried out, or its
       outcome is unknown (see below).

The control block answers with ``host_error`` at once, without touching the dsp domain, while
it sees ``dsp_ready`` low or is itself requesting a dsp reset. It also answers with an error if
the dsp domain does not acknowledge within 1,024 eth cycles (8.2 µs), or if the dsp domain
goes into reset while the access is in flight. In that last case a write may already have
reached the table. The detector table keeps it, and you must read the entry back or write it
again. A later release reloads the table from the settings master copy after each restart,
and a write that was reported failed is then overwritten with the value you last wrote
successfully.

Register protocol (not built)
-----------------------------

The board answers ARP for its own address and takes register requests on UDP port 4,950.
Each request carries a 32-bit sequence number. All fields are big-endian.

.. list-table:: Request
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - Protocol version (1)
   * - 2
     - 2
     - Number of operations ``n`` (1 to 122, which fills 8 + 122 x 12 = 1,472 bytes)
   * - 4
     - 4
     - Sequence number
   * - 8
     - 12 ``n``
     - Operations

.. list-table:: Operation
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - Code: 1 read, 2 write, 3 block read, 4 last-sequence query
   * - 1
     - 1
     - Status in the reply (0 in the request)
   * - 2
     - 2
     - Word count for a block read (1 to 256), otherwise 1
   * - 4
     - 4
     - Address
   * - 8
     - 4
     - Write data, or read data in the reply

A reply repeats the header and the operations with their status and read data. A block read
operation is followed in the reply by its words. A reply must fit one 1,472-byte UDP payload,
so a request holds at most one block read, and with it at most 35 other operations
(8 + 12 + 1,024 + 35 x 12 = 1,464 bytes). The operations of a request run in order, and two
operations on one address take effect in the order written.

.. list-table:: Operation status
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done.
   * - 1
     - The register's domain is in reset. Nothing was done.
   * - 2
     - Write to a read-only register. Nothing was done.
   * - 3
     - Busy. A snapshot readback was asked for during a capture. Nothing was done.
   * - 4
     - Outcome unknown. The dsp domain went into reset during the write.
   * - 5
     - Stale. The request was older than the last one executed. No operation ran.
   * - 6
     - Malformed request. No operation ran.

Sequence numbers
~~~~~~~~~~~~~~~~

The bridge keeps the number ``last`` of the last request it executed and the reply it sent
for it. It compares a request's number ``s`` as ``d = (s - last) mod 2^32``:

* ``d`` from 1 to 2\ :sup:`31` - 1 is newer. The request executes, and its number and reply
  become ``last`` and the stored reply.
* ``d = 0`` is a repeat. The stored reply is sent again and nothing executes.
* Any other ``d`` is stale. The reply carries status 5 in each operation and nothing
  executes.

After an eth reset the bridge holds no last number, and the first request executes whatever
its number. The last-sequence query (code 4, alone in its request) is answered whatever its
sequence number. It returns ``last`` in the data field, with status 0, or status 1 if no
request has executed since the reset. It changes neither ``last`` nor the stored reply.

Every host session must start with the query and number its first request ``last + 1``. A
host that restarts without it will reuse numbers, and its first write can then be taken as a
repeat and answered from the stored reply of another request, or rejected as stale.

The bridge does not tell hosts apart. If two hosts send requests, each executes only if its
number is newer than the last executed, whichever host sent that. The order between them
is free and the slower host's requests come back stale. A repeat is answered from the stored
reply only if it comes from the same address and port as the stored request, and as stale
otherwise. Run one controlling host at a time, and have any other host use the query before
each session.

Timestream (not built)
----------------------

The timestream is the decimated nuller amplitude of each enabled detector. For each module,
the decimator sums the integrators ``I`` and ``Q`` over ``D`` consecutive frames of the
module and delivers ``R(sum, log2 D)``, the rounded mean, as two 32-bit values. ``D`` is a
power of two from 128 to 2,048, set in ``0x3010`` (default 512, which gives 78,125 / 512 =
152.6 Hz). A new ratio takes effect at the next timestream frame boundary. A timestream frame
starts at the module-0 frame whose frame counter is a multiple of ``D`` and is sent as one
datagram per enabled module, from UDP port 4,951 to the destination address and port.

.. list-table:: Timestream datagram
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - Format version (1)
   * - 2
     - 1
     - Module (0 to 7)
   * - 3
     - 1
     - Flags
   * - 4
     - 6
     - Frame counter at the start of the timestream frame (48 bits)
   * - 10
     - 2
     - Detector count ``n`` (64, or 68 in the next release)
   * - 12
     - 4
     - IRIG-B seconds of the year, latched at the start of the timestream frame
   * - 16
     - 4
     - IRIG-B sample periods since the on-time mark, latched with it
   * - 20
     - 1
     - log2 ``D``
   * - 21
     - 3
     - Reserved (0)
   * - 24
     - 8 ``n``
     - For each detector in table order, ``I`` then ``Q`` (32-bit two's complement)

.. list-table:: Flags, set if the condition held at any time during the timestream frame
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Condition
   * - 0
     - Reference lost
   * - 1
     - Synthesizer unlocked
   * - 2
     - Sample clock lost or not yet ready
   * - 3
     - Ramping, or outputs not allowed
   * - 4
     - Warm-up
   * - 5
     - Time invalid (no good IRIG-B frame since the last reset or IRIG-B loss)
   * - 6, 7
     - Reserved (0)

At 68 detectors the UDP payload is 24 + 68 x 8 = 568 bytes. With the UDP header (8) and the
IPv4 header (20) the IP packet is 596 bytes, under the 1,500-byte MTU, and the Ethernet frame
is 614 bytes. At the highest rate (``D`` = 128, 610.4 timestream frames per second) the eight
modules send 4,883 datagrams per second, about 25 Mbit/s on the wire including preamble and
gap.

The frame counter counts module 0 frames (hops of 256 samples, 78.125 kHz) and is reset
only at power-up. It wraps after 2\ :sup:`48` / 78,125 s, about 114 years. It does not count
while the dsp clock is stopped or the dsp domain is in reset. It is monotonic but not a
clock. The IRIG-B time gives absolute time.

Snapshots (not built)
---------------------

A snapshot records the raw 14-bit samples of one to four selected modules into the SDRAM
(16 M x 32, 64 MB). The samples of one sample period are taken in ascending module order and
the whole capture forms one stream, packed two samples per 32-bit word: the earlier sample in
bits 15 to 0 and the later one in bits 31 to 16, each sign-extended to 16 bits. Word ``a``
of the stream is at column ``a[8:0]``, bank ``a[10:9]`` and row ``a[23:11]``. The stream
fills one 512-word page after another with full-page bursts, and consecutive pages fall in
different banks. With four modules, word ``2n`` holds the first two selected modules of
sample period ``n`` and word ``2n + 1`` the other two. With one module, word ``n`` holds
samples ``2n`` and ``2n + 1``.

A capture starts at the first module-0 frame start after it is armed, and the frame counter
of that moment is kept in the start-frame registers so that you can align the snapshot with
the timestream. It ends after the set number of pages or at an abort, at the next page
boundary.

Four modules at 20 MS/s give 80 M samples/s, or 40 M words/s, which is 160 MB/s of writes.
The SDRAM gives 400 MB/s at 100 MHz before overheads, and about 280 MB/s (70 M words/s) is
usable after refresh, activation and precharge, and the capture takes 57 % of it. The capture
FIFO holds two pages (1,024 words) to ride over one refresh and one page change. A full
capture of 16,777,216 words lasts 0.42 s (about 0.4 s), and one module alone lasts 1.7 s.

You read a snapshot back with block reads of the snapshot memory space once the status is
done or aborted. A readback is refused with status 3 while a capture is armed or running,
because up to 125 MB/s of readback on top of 160 MB/s of capture would exceed the usable
280 MB/s.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host write to a detector entry against the engine's reads of the module
     - Every frame sees the table as it stood when the module's window opened. A write
       strobed in the dsp domain before slot 0 of period ``e + 104`` of a frame ending at
       ``e`` is seen by that frame. A write to the module strobed during its window waits in
       a queue of 32 writes and lands after the window's last table read, so the module's
       next frame sees it. Writes to other modules that arrive behind a queued write queue
       too, to keep their order. Each write takes at least 12 dsp cycles of handshake (the
       shortest spacing seen in ``tb_top:short``), so at most 15 writes arrive during a
       180-cycle window and the queue does not fill.
   * - Host write to a gain register against the module's window
     - The engine takes ``G`` once, when the window opens, with the same rule as a table
       write. A value above 14 is stored as 14.
   * - Writes to several fields of one detector
     - All fields written before a window opens take effect together in that frame. Writes
       that straddle the opening are split between two frames, and one frame can use a
       new ``F`` with the old ``K``. To change a detector as a unit, disable it first,
       accepting that its integrators restart from zero.
   * - Host table write against the table reload (later release)
     - One arbiter in eth serializes both. A host write updates the settings master copy
       and the table, and the reload copies the master copy. The table ends equal to the
       master copy, which holds the last value you wrote, whatever the order.
   * - Register write while its domain is in reset
     - Refused with status 1 (``host_error`` on the host port). Nothing is stored for later.
   * - Access in the first cycle after a dsp reset ends
     - Refused until the control block has seen ``dsp_ready`` high through its synchronizer,
       then carried out. The dsp side acts only on a request that rises after it has seen it
       low since its own reset, and no access is replayed or lost.
   * - dsp reset while a table access is in flight
     - The access is answered with an error (status 4 for a write). A write may have landed.
   * - Request during a sequencer restart
     - Operations on the dsp space are refused with status 1 until the dsp domain is
       released, and then run normally. Operations on the eth and local spaces run. A restart
       command during a restart starts the sequence again from step 0.
   * - Snapshot readback during a capture
     - Refused with status 3.
   * - Snapshot arm during a capture
     - Ignored. The running capture continues.
   * - Snapshot arm while a readback runs
     - Accepted. The capture starts as usual at the next module-0 frame start, the capture
       FIFO holds its words, and the readback finishes before the first capture page is
       written.
   * - Two hosts
     - Order is free. Each request executes only if it is newer than the last executed. See
       `Sequence numbers`_.
   * - Request repeated by a restarted host
     - Answered from the stored reply or as stale. Each session must start with the query.
   * - Sticky fault clear against a new fault in the same cycle
     - The fault wins and the bit stays set.
   * - Monitor limit write during a window
     - Applies from the next window end.
   * - Decimation write during a timestream frame
     - The frame in progress completes with the old ratio.

Model-checked rules
-------------------

The sequence numbers of the register protocol and the command schedule of the SDRAM
controller are checked with two small Murphi models (``make model``). Their sizes and what
they leave out are given in the specification, under "Model checking". The rules below are
those the models confirm, and each counterexample that a model keeps is also a test.

Register protocol
~~~~~~~~~~~~~~~~~

The bridge decides once per request, from ``last`` and the stored port, whether it
executes, repeats or is stale, before the first operation runs. Besides numbering as
described in `Sequence numbers`_, a host that wants its writes carried out exactly once
must follow these rules:

* Start each session from a new UDP source port, and send the query only when no datagram
  of the earlier session can still arrive.
* If the query answers status 1, no request has executed since the eth reset, and you may
  start from any number.
* Match a reply by its sequence number on the session's own port, and drop replies to other
  numbers as late duplicates.
* Read status 5 as "this copy did not run". It proves that the request never ran only while
  no other host and no datagram of an earlier session can reach the bridge. Otherwise query,
  read the registers back and write again under a new number.

An eth reset clears ``last``, and the first request after it always executes. A copy of a
request that ran before the reset and arrives after it therefore runs a second time. This
matters for writes that act on each write (restart, snapshot command, write 1 to clear),
and you should check their effect whenever the query answers status 1. The eth domain is
reset only at power-up and when the local PLL loses lock.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Case
     - Outcome
     - Test
   * - Host that follows the rules, with loss, duplication, reordering, a host restart and
       an eth reset
     - No write runs twice between eth resets. A write reported done has run, a write
       reported stale has not, every reply taken belongs to its request, and the host can
       always finish.
     - ``make model`` (bridge)
   * - Host restarts from number 1 on its fixed port without the query
     - Its first write repeats the number of the last request executed, is answered from
       that request's stored reply and is reported done without running.
     - ``make model`` (bridge_careless), ``tb_top:host_restart``
   * - A request of the earlier session is still in flight after the restart
     - It executes with a number newer than the new session's write, which has run. A
       duplicate of that write is then answered stale.
     - ``make model`` (bridge_late_request), ``tb_top:bridge_stale_after_execute``
   * - A copy of an executed write arrives after an eth reset
     - It executes again.
     - ``make model`` (bridge_reset_replay), ``tb_top:bridge_reset_replay``
   * - Delayed duplicate of ``n`` after ``n + 1``, and a repeat of the last request
     - Stale, and the stored reply.
     - ``tb_top:bridge_duplicate``

SDRAM controller
~~~~~~~~~~~~~~~~

The controller closes every page after its burst. A capture page burst starts only when the
whole page is in the capture FIFO, because a full-page burst cannot pause. Every burst is
stopped with a burst terminate after its last word, since a full-page write burst that runs
on wraps to column 0 and overwrites the start of the page. The bank is then precharged once
tWR and tRAS allow, so a block read of a few words keeps its row open until tRAS. Refresh
goes ahead of every new operation and never interrupts one. A block read that crosses a
page boundary is split into one burst per page, because the next word of the stream lies in
the next bank. A readback accepted before a capture is armed finishes first.

No SDRAM part is named, so the model assumes at 100 MHz a tRCD and tRP of 2 cycles, tRAS
of 5, tRC and tRFC of 7, tWR and tRRD of 2 and a CAS latency of 3. At full size a page
write then takes 516 cycles from its activate to the next, so a refresh waits at most 517
cycles against its 780-cycle interval. The write path carries about 98 M words/s after
refresh, of which the capture takes 40 M. A page burst starts with 512 words in the FIFO
and waits at most for one refresh and tRCD (9 cycles), so the FIFO peaks at about 516 of
its 1,024 words. A readback running when a capture starts ends long before the first page
is full (at most about 270 cycles against 1,280), so a write never follows read data on
the bus.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Check
     - Result in the model
     - Test
   * - Every command meets tRCD, tRP, tRAS, tRC, tRFC, tWR and tRRD, opens only closed
       banks and never starts a column command inside a burst
     - No violation
     - ``tb/unit/sdram:timing``
   * - Each refresh is issued before the next falls due, also under back-to-back block reads
     - Met
     - ``tb/unit/sdram:refresh_under_readback``
   * - Capture words reach their stream addresses in order, none lost or written twice
     - Met, FIFO peak 5 of 8 words
     - ``tb_top:snapshot``
   * - Full-page write burst stopped after exactly one page
     - Met
     - ``tb/unit/sdram:page_burst_stop``
   * - Block read of one or two words
     - Row held until tRAS
     - ``tb/unit/sdram:short_read``
   * - Block read across a page boundary
     - Split in two bursts, words in order
     - ``tb/unit/sdram:page_cross_read``
   * - Capture armed while a readback runs
     - Both complete, nothing lost
     - ``tb_top:snapshot_arm_during_readback``
