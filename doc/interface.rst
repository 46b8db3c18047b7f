Interface
=========

You control the board through registers and read its data from three streams: the
timestream, the snapshot memory and the replies to register requests. All three share one
gigabit Ethernet port (RGMII) and one UDP port for registers. The sample path itself has no
host-visible handshakes. It runs at fixed rates, and you change its behaviour only by writing
the detector table and the module registers.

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
     - IRIG-B time code, DC level shift, decoded as `IRIG-B time` in the specification describes.
   * - ``rgmii_*``, ``mdc``, ``mdio``, ``phy_reset_n``
     - Gigabit Ethernet to the PHY, described under `Ethernet`_.
   * - ``sdram_*``
     - 16 M x 32 SDR SDRAM at 100 MHz. Timing at the pins is in `SDRAM pin timing`_.
   * - ``led[3:0]``
     - ``led[0]`` sequencer at step 8, ``led[1]`` outputs allowed, ``led[2]`` reference lost
       or synthesizer unlocked, ``led[3]`` sample clock lost.

Register map
------------

The register bridge uses 32-bit word addresses. The upper 16 bits select a space, which lives
in one clock domain. Registers are 32 bits wide, and bits that a field does not use read
as 0 and are ignored on writes, except where a row gives a clamp of the whole written word.
An address that no register occupies reads as 0 and ignores writes, with status "ok".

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
     - built
     - Build identification, sequencer, domain status, restart, sequence number, counters
   * - ``0x0002_xxxx``
     - local
     - built
     - Clock monitor limits, good time, fault state and flags, lane and alignment status,
       reset requests
   * - ``0x0003_xxxx``
     - eth
     - built
     - Timestream destination and enables
   * - ``0x0004_xxxx``
     - sdram
     - built
     - Snapshot control and status
   * - ``0x0005_xxxx``
     - eth
     - built
     - Configuration flash: page buffer, command, status, image role, identity, settings
   * - ``0x0100_0000`` to ``0x01FF_FFFF``
     - sdram
     - built
     - Snapshot memory, 16 M words, block reads only

A register whose domain is in reset is never accessed. A read or write to it is answered with
status 1 (in reset) and has no effect, and it is not stored for later. Registers marked
"parameter" below are fixed at build time and read only.

A write to a read-only register of the eth or local space is refused with status 2 and does
nothing. The dsp and timestream ports carry no such answer, so a write to a read-only
register there is ignored with status 0. The snapshot unit returns its own status, which the
bridge passes on.

dsp space
~~~~~~~~~

The dsp space is reached over the four-phase table handshake. Its low 16 bits are the
``host_address`` of the control block's host port. Reads and writes of the dsp space take
effect in the order of the request, also when a table write waits for its module's engine
window to close. A read behind such a write is held until the write has landed (see
`Where requests meet`_).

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

The release image processes entries 0 to 67 of every module (``d mod 128`` below 68, which
the build format register gives). The other entries keep what you write and read it back,
but the engine does not use them. A build for 64 detectors processes entries 0 to 63.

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
     - ``[3:0]``, 0 to 14. A larger value, also one with bits above ``[3:0]`` set, is
       stored as 14.
   * - ``0x3000``
     - Ramp level
     - read
     - 0
     - ``[16:0]`` current ``r``, 0 to 65,536
   * - ``0x3001``
     - Sample-path status
     - read
     - 0x01
     - ``[0]`` warm-up, ``[1]`` ramping up, ``[2]`` ramping down, ``[3]`` frozen
   * - ``0x3002``, ``0x3003``
     - Frame counter
     - read
     - 0 at power-up only
     - ``[31:0]`` and ``[47:32]`` of the 48-bit count of module 0 frames. Reading
       ``0x3002`` latches the upper half for the next read of ``0x3003``.
   * - ``0x3004``
     - IRIG-B seconds
     - read
     - 0 at power-up only
     - ``[24:0]`` seconds of the year from the last good IRIG-B frame
   * - ``0x3005``
     - IRIG-B sample count
     - read
     - 0 at power-up only
     - ``[24:0]`` sample periods since the last on-time mark
   * - ``0x3006``
     - IRIG-B status
     - read
     - 0x01
     - ``[0]`` time invalid, ``[1]`` IRIG-B signal lost
   * - ``0x3010``
     - Timestream decimation
     - read, write
     - 9
     - ``[3:0]`` log2 of the ratio, 7 to 11 (128 to 2,048). Any other written word is stored
       as the nearest limit.

A carrier at ``C`` and full ramp gives a bin of ``2 C`` and a DAC tone of about
``2 C * g / 4`` codes, where ``g`` is the polyphase gain of the prototype at that output
sample. The largest polyphase sum of the prototype is 131,128, a gain of 1.00043 over
2\ :sup:`17`, so at ``C = 65,535`` the peaks of the tone exceed 32,767 and clip. With
``C <= 65,400`` a single carrier stays unclipped. Several carriers on one module add, and
their sum must stay within the same limit at its peaks.

The detector table, the gain registers and the decimation register keep their values through
a dsp reset. After configuration the table and the gains are zero, all detectors start
disabled and the decimation is 9. The IRIG-B registers show the decoder's outputs
(``irig_seconds``, ``irig_sample_count``, ``irig_time_valid``, ``irig_signal_lost``).

eth space
~~~~~~~~~

The eth space lives in the register bridge.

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
     - ``[7:0]`` detectors per module (68 in the release image, 64 in the release 1.0
       build), ``[15:8]`` register protocol version (1), ``[16]`` tree had uncommitted
       changes. The release image reads ``0x0000_0144`` from a clean tree.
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
     - Writing 1 restarts the start sequencer from step 0. Reads as 0.
   * - ``0x0001_0020``
     - Last sequence number
     - read
     - 0 at power-up only
     - ``[31:0]`` last request number executed. Inside a request that executes, this is
       the request's own number. Read it with the query described below.
   * - ``0x0001_0030``
     - Frames received
     - read
     - 0
     - ``[31:0]`` frames the MAC received
   * - ``0x0001_0031``
     - Frames sent
     - read
     - 0
     - ``[31:0]`` frames the MAC sent
   * - ``0x0001_0032``
     - CRC errors
     - read
     - 0
     - ``[15:0]`` received frames dropped for a bad CRC
   * - ``0x0001_0033``
     - Length errors
     - read
     - 0
     - ``[15:0]`` received frames dropped for a bad length
   * - ``0x0001_0034``
     - Receive drops
     - read
     - 0
     - ``[15:0]`` received frames dropped because the buffer was full
   * - ``0x0001_0035``
     - PHY status
     - read
     - 0
     - ``[15:0]`` last MDIO read of the PHY status register (register 1), ``[2]`` link up
   * - ``0x0001_0036``
     - Timestream drops
     - read
     - 0 at power-up only
     - ``[15:0]`` timestream datagrams dropped since power-up, all modules

The counters are the MAC's and the timestream unit's own, in their wrap and reset rules. The
domain status bits pass through a two-flop synchronizer in the bridge, so each may come from
its own domain.

local space
~~~~~~~~~~~

The local space lives in the control block, in the local clock domain, behind a four-phase
handshake from the bridge (crossings X20 and X21 of `Clocks and resets <clocks_resets.rst>`_).
The local domain is reset only at power-up.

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
       ``[3]`` ramping, each set in every local cycle in which its frame flag is high. A
       1 clears a bit unless its flag is high in the same cycle.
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
   * - ``0x0002_0005``
     - Lane training
     - read
     - 0
     - ``[7:0]`` lanes good, ``[8]`` training passed, ``[9]`` training running,
       ``[23:16]`` trainings started since power-up, counting up to 255
   * - ``0x0002_0006``
     - Alignment
     - read
     - 0
     - ``[0]`` slot counter aligned, ``[1]`` DAC phase good
   * - ``0x0002_0007``
     - Sticky status
     - read, write 1 to clear
     - 0x07
     - ``[0]`` slot alignment lost, ``[1]`` lanes not trained, ``[2]`` DAC phase error, set
       and cleared by the rule of ``0x0002_0002``
   * - ``0x0002_0008``
     - Reset request
     - write
     -
     - ``[0]`` reset dsp, ``[1]`` retrain the lanes. Reads as 0.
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

The limits and the good time are build parameters of the control block. Writing them is
refused with status 2, as is a write to the fault state, conditions, counts, lane training
and alignment registers.

Lane and alignment status
^^^^^^^^^^^^^^^^^^^^^^^^^

The status bits come from three sample domains and pass into local through a two-flop
synchronizer each (crossings X33 to X36 of `Clocks and resets <clocks_resets.rst>`_). The
bits of one read can therefore come from either side of a change.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Bit
     - Meaning
   * - Lanes good
     - One bit per lane, set when the training found the lane's delay window and word
       boundary. All bits are cleared when a training starts and are set lane by lane as it
       runs. An adc_bit reset keeps them, together with the lane delays they describe.
   * - Training passed
     - Every lane was good at the end of the last training. It is cleared when a training
       starts and by an adc_bit reset, and stays low after it until the lanes are trained
       again.
   * - Training running
     - The sequencer is at step 5 and waits for the lane trainer.
   * - Trainings
     - Trainings the sequencer started since power-up, including those of every restart and
       those cut short.
   * - Slot counter aligned
     - The dsp slot counter sees the sample phase step at slot 1 of every period. It is
       cleared for at least 16 dsp cycles when a period passes without a step or the step
       comes at another slot. The slot copies of the sample path are register chains behind
       this one counter, and the bit covers all eight modules.
   * - DAC phase good
     - The slot bit of each word taken by the DAC output registers matches the dac cycle
       parity. It is cleared for at least 8 dac cycles after a mismatch. The check runs only
       while the output registers are not held at midscale, and reads good otherwise.

A flag whose clock has stopped keeps the value it had. Read it together with the
conditions register (``0x0002_0001``), which shows the clocks. The sticky status bits are set in every local cycle in which
training passed reads 0 or an alignment bit reads bad. All three are set after power-up and
stay set until you clear them.

Reset requests
^^^^^^^^^^^^^^

Write 1 to bit 0 of ``0x0002_0008`` to reset the dsp domain, for example after you find a
loop that has run away. The start sequencer leaves step 8 for step 6, holds dsp in reset
while it writes the ADC test mode off once more (about 3 µs), releases it at step 7 and
returns to step 8 once the control block sees ``dsp_ready``. adc_bit and dac keep running.
The loop then restarts as after a sample-clock fault: the detector table, the gains and the
decimation are kept, the integrators restart from zero through the warm-up, and the latency
is 2,285 samples again.

Write 1 to bit 1 to retrain the lanes, for example when training passed reads 0 after an
adc_bit reset. The sequencer resets adc_bit, dac and dsp and runs the start sequence from
step 2 without programming the synthesizer again. It takes about 1 ms, most of it the
training. A write with both bits set retrains the lanes, which includes the dsp reset.

This is what you see for a request made at step 8:

* The write is answered with status 0 once the sequencer has taken the request, about
  0.2 µs after it reaches the control block. By then the sequencer has left step 8.
* dsp-space operations are refused with status 1 until step 7, also those that follow the
  write in the same request. At step 7 the bridge holds them, and at step 8 they run, as in
  a restart (`Where requests meet`_). The table is not touched by a refused operation, and
  a retry under a new sequence number runs once.
* The fault state (``0x0002_0000``) goes from run (4) to hold (3), the DACs are held at
  midscale until step 8, and the outputs ramp up after the good time. Sticky faults bit 3
  (ramping) is set.
* The timestream frame in progress is not sent. The next one starts at the next multiple of
  ``D`` and carries the warm-up flag (bit 4) and the ramping flag (bit 3) until the warm-up
  and the ramp are over (see `Missing frames`_). The frame counter keeps counting.
* ``led[0]`` is dark until step 8.

The sequencer acts on a dsp reset only at steps 7 and 8, and on a retrain only at steps 6
to 8. A request that comes earlier, during a restart or another request, is answered with
status 0 and changes nothing, because the sequence in progress already resets the same
domains. A restart command in the same eth cycle as the request wins.

Timestream space
~~~~~~~~~~~~~~~~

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
     - 0 at power-up only
     - ``[7:0]`` one bit per module. A module's datagrams are sent only while its bit is set.
   * - ``0x0003_0001``
     - Destination address
     - read, write
     - 0 at power-up only
     - IPv4 address (unicast or multicast)
   * - ``0x0003_0002``
     - Destination port
     - read, write
     - 4,951 at power-up only
     - ``[15:0]`` UDP port
   * - ``0x0003_0003``
     - Board address
     - parameter
     - build parameter
     - IPv4 address the board answers ARP and register requests on
   * - ``0x0003_0004``
     - Destination MAC, high
     - read, write
     - 0 at power-up only
     - ``[15:0]`` bits 47 to 32 of the MAC for a unicast destination
   * - ``0x0003_0005``
     - Destination MAC, low
     - read, write
     - 0 at power-up only
     - ``[31:0]`` bits 31 to 0 of the MAC for a unicast destination

The timestream registers keep their values through an eth reset, so the timestream resumes
to the same destination after a relock of the local PLL with no host action.

A write of the destination address also loads ``0x0003_0004`` and ``0x0003_0005`` with the
source MAC of the request that carries it, so a host that sends the timestream to itself
needs no other write. Write the MAC registers after the address to send to another unicast
host. A multicast destination uses its own group MAC and ignores these registers.

Snapshot space
~~~~~~~~~~~~~~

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
     - 1 arms a capture, 2 aborts it. Other values are ignored. Reads return 0.
   * - ``0x0004_0001``
     - Module select
     - read, write
     - 0x01 at power-up only
     - ``[7:0]`` one bit per module. A value with no bit or more than four bits set is
       ignored.
   * - ``0x0004_0002``
     - Length
     - read, write
     - 32,768 at power-up only
     - ``[15:0]`` pages of 512 words, 1 to 32,768. Bits above ``[15:0]`` are ignored. 0 is
       stored as 1 and a larger value as 32,768.
   * - ``0x0004_0003``
     - Status
     - read
     - 5
     - ``[2:0]``: 0 idle, 1 armed, 2 capturing, 3 done, 4 aborted, 5 initializing.
       ``[3]`` samples lost, set when the capture FIFO overflowed and ended the capture.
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

Module select and length are held in the eth domain, keep their values through eth and sdram
resets and are taken when a capture is armed. A write to registers ``0x0004_0003`` to
``0x0004_0006`` is answered with status 2. While the sdram domain is in reset every access
is answered with status 1. During the SDRAM power-up sequence that follows (about 205 µs),
register reads and writes are answered, the status reads 5, and an arm or a block read is
refused with status 1.

Host port of the control block
------------------------------

The register bridge reaches the dsp space through the control block's host port in the eth
domain. It is a four-phase handshake, and the control block forwards each access over the
table handshake to the dsp domain. The host port is the only source of table accesses, so
nothing is arbitrated. Unit testbenches drive this port directly.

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
again.

Ethernet
--------

The board has one gigabit port, an RGMII link to an external PHY. The MAC answers ARP and
ICMP echo requests for the board's own IPv4 address, hands UDP datagrams for the register
port to the register bridge, and sends the bridge's replies and the timestream as UDP
datagrams. It has no DHCP client and routes nothing.

Addresses
~~~~~~~~~

Each board reads its MAC and IPv4 address from the identity block of its configuration flash
(`Flash map`_), so one image serves every board. A blank or corrupt identity leaves the
build parameters of ``readout_top`` in use (``BOARD_MAC`` and ``BOARD_IP``, by default
02:52:44:00:00:01, a locally administered address, and 192.168.1.100). You must give every
board on one network its own identity. Register requests go to UDP port 4,950 (``REGISTER_PORT``) and the timestream
leaves from port 4,951.

Receive
~~~~~~~

A frame passes the receive side when its CRC is good, it holds 64 to 1,518 bytes from the
destination address to the FCS (1,522 with a VLAN tag) and it is sent to ``BOARD_MAC`` or
to the broadcast address. Such frames cross from eth_rx to eth whole, through a receive
FIFO of 2,048 bytes, and the MAC then acts on them as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Frame
     - Action
     - Counted in
   * - CRC error, or RX_ER during the frame
     - dropped
     - ``status_crc_errors``
   * - Shorter than 64 bytes, or longer than 1,518 (1,522 tagged)
     - dropped
     - ``status_length_errors``
   * - Sent to another MAC address
     - dropped
     - none
   * - No room in the receive FIFO, or arriving while it is flushed after a reset
     - dropped
     - ``status_rx_dropped``
   * - ARP request for ``BOARD_IP``
     - ARP reply
     - ``status_rx_frames``
   * - IPv4 to ``BOARD_IP`` with a bad header: wrong checksum, version other than 4,
       options (IHL other than 5), a fragment (MF set or offset not 0), total length under 20
       or over 1,500, or a frame too short for the total length
     - dropped
     - ``status_rx_frames``, ``status_rx_dropped``
   * - ICMP echo request (type 8, code 0) with a total length of 28 to 1,500
     - echo reply
     - ``status_rx_frames``
   * - UDP to ``REGISTER_PORT`` with a UDP length from 8 to the IP total length less 20
     - request buffer
     - ``status_rx_frames``
   * - ARP or echo request while a reply of the same kind waits, UDP request with both
       request buffers full, or UDP request with a bad UDP length
     - dropped
     - ``status_rx_frames``, ``status_rx_dropped``
   * - Anything else: other IPv4 addresses (broadcast and multicast too), protocols, ports
       and ethertypes, ARP replies, VLAN-tagged frames
     - dropped
     - ``status_rx_frames``

The UDP checksum of a request is not checked, and only the Ethernet CRC protects the
payload. Keep the controlling host on the board's own network segment.

Register requests
~~~~~~~~~~~~~~~~~

The MAC has two request buffers of 2,048 bytes. A datagram is written into a free buffer as
it arrives, and ``request_valid`` presents the oldest full buffer to the bridge with the
payload length and the sender's MAC address, IPv4 address and UDP port. The bridge reads the
payload through ``request_address``, and ``request_data`` follows the address by two
``clk_eth`` cycles. A one-cycle ``request_release`` frees the buffer and presents the next
one. A request that arrives while the bridge works on the one before is therefore kept, and
only a third request that finds both buffers full is dropped.

Transmit
~~~~~~~~

Four sources share the transmitter, served in this fixed order when several wait:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Order
     - Source
     - Frame
   * - 1
     - Timestream (``stream_*``)
     - UDP, payload from the source
   * - 2
     - Register replies (``reply_*``)
     - UDP, payload from the source
   * - 3
     - ARP reply
     - ARP, 28 bytes and padding
   * - 4
     - ICMP echo reply
     - ICMP, identifier, sequence and data as received

A source holds its request high with its header fields stable. The MAC pulses the grant
when it starts the preamble, reads the payload through the address port (data two
``clk_eth`` cycles after the address) and pulses done with the last FCS byte.
The MAC picks the next frame when the 12-byte gap after it ends, so a source must lower its
request within 11 cycles of done. A UDP length above 1,472 bytes is sent as 1,472.

.. list-table:: Transmitted header fields
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Value
   * - Preamble, SFD
     - Seven bytes 0x55, then 0xD5
   * - Ethernet source address
     - ``BOARD_MAC``
   * - IPv4 version and IHL, TOS
     - 0x45, 0
   * - Identification
     - One count for every IPv4 frame, 0 after an eth reset, incremented after each frame
   * - Flags and fragment offset
     - DF set, offset 0 (0x4000)
   * - TTL
     - 64
   * - Header checksum
     - Computed
   * - Source address
     - ``BOARD_IP``
   * - UDP checksum
     - 0 (not computed)
   * - ICMP type, code and checksum
     - 0, 0, and the request's checksum updated for the new type
   * - Padding
     - Zeros up to 60 bytes before the FCS
   * - Gap
     - Exactly 12 idle bytes between frames when sources wait

Counters
~~~~~~~~

Every counter is cleared by an eth reset. The receive error counts are made in eth_rx and
carried into eth in Gray code, so frames that arrive while the eth domain is in reset are
not counted.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 48

   * - Output
     - Bits
     - At the end
     - Counts
   * - ``status_rx_frames``
     - 32
     - wraps
     - Frames that passed the receive side and reached the eth domain
   * - ``status_tx_frames``
     - 32
     - wraps
     - Frames sent
   * - ``status_crc_errors``
     - 16
     - saturates
     - Frames with a CRC error or RX_ER
   * - ``status_length_errors``
     - 16
     - saturates
     - Runt and oversize frames
   * - ``status_rx_dropped``
     - 16
     - saturates
     - Frames for the board lost for lack of room or for a bad IPv4 or UDP header
   * - ``status_phy``
     - 16
     -
     - Last value read from the PHY status register (BMSR), bit 2 link up

PHY management
~~~~~~~~~~~~~~

``phy_reset_n`` is held low for ``PHY_RESET_CYCLES`` (1,250,000 eth cycles, 10 ms) after
every eth reset. Once it is high, the MAC reads register 1 (BMSR) of PHY address 0
(``PHY_ADDRESS``) every 125,000 cycles (1 ms), starting 1 ms after the release. MDC is
``clk_eth`` divided by 64 (1.95 MHz). MDIO changes as MDC falls and the read data is taken
just before MDC rises, about 480 ns after the PHY's launching edge. The MAC never writes to the
PHY, so the PHY must come out of reset in the delay modes given under `RGMII timing`_ by its
strapping pins.

The eth_rx domain is held in reset while ``local_domain_reset`` is asserted, while
``phy_reset_n`` is low and while RXC is absent. A flop outside every reset toggles at RXC
divided by eight, and the eth domain calls RXC absent after 32 cycles without a change and
present again after 15 changes in a row (crossing X28). ``eth_rx_ready`` rises when the
eth_rx reset has been released, seen through a two-flop synchronizer. A frame in progress
when eth_rx is reset is lost.

RGMII timing
~~~~~~~~~~~~

The board must strap the PHY to add the delay on its receive clock and not on its transmit
clock. RXC then arrives centred on the receive data and is used directly by IDDRX1F cells,
and the image places TXC a quarter period after the data change with its own ODDRX1F on
``clk_eth90``. The budget of both directions is in `Interface timing budgets
<timing_budgets.rst>`_, section "RGMII".

Register protocol
-----------------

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
     - Word count for a block read (1 to 256), ignored otherwise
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

The reply goes to the source MAC, IP address and port of the request, from port 4,950. The
bridge handles one request at a time, and the MAC holds the next one in its buffer until the
reply to the current one has been handed over. A stale, malformed or query request is
answered with the request itself, its status bytes set and, for the query, the data field
filled. A block read is carried out over the snapshot port and its words come from the
readback FIFO. If that FIFO closes (an sdram reset) or no word arrives for 4,096 eth cycles
(32.8 µs), the operation ends with status 1. The words that arrived before it are in place
and the rest read as 0. A block read refused with status 1 or 3 reads as 0 in every word.
Whatever its status, the block read of a request that executes is followed in the reply by
the space for all its words, and only a stale or malformed reply leaves the space out.

A request is malformed, and gets status 6 in every whole operation and runs nothing, if any
of these holds:

* the version is not 1, or ``n`` is outside 1 to 122
* the payload length is not 8 + 12 ``n``
* an operation code is not 1 to 4
* a block read asks for 0 or more than 256 words, or its words do not all lie in
  ``0x0100_0000`` to ``0x01FF_FFFF``
* the request holds more than one block read, or a query together with another operation
* the reply would exceed 1,472 bytes

A payload shorter than 8 bytes or longer than 1,472 bytes is dropped without a reply.

An operation whose port does not raise its acknowledge within 4,096 eth cycles (32.8 µs) ends
with status 1 if it is a read and status 4 if it is a write, because the far side may still
take a write that it has latched. The bridge then lowers its request, and the next operation
on that port waits for the acknowledge to be low.

.. list-table:: Operation status
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done.
   * - 1
     - The register's domain is in reset, or its port did not answer a read in time.
       Nothing was done.
   * - 2
     - Write to a read-only register. Nothing was done.
   * - 3
     - Busy. A snapshot readback was asked for during a capture. Nothing was done.
   * - 4
     - Outcome unknown. The write may have been carried out. The dsp domain went into
       reset during it, its port did not answer in time, or an eth reset stopped the
       request before the operation ended.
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

``last``, the stored reply and the address and port of the stored request are kept through
an eth reset and cleared only at power-up. After power-up the bridge holds no last number,
and the first request executes whatever its number. The last-sequence query (code 4, alone
in its request) is answered whatever its sequence number. It returns ``last`` in the data
field, with status 0, or status 1 if no request has executed since power-up. It changes
neither ``last`` nor the stored reply.

A newer request executes in three steps:

1. The whole reply is written into a free page with status 4 in every operation and zeros
   where block read words go. Nothing has run yet.
2. In one eth cycle the bridge takes ``s`` as ``last``, makes that page the stored reply and
   records the request's address and port.
3. The operations run in order. As each one ends, its read data and then its status replace
   the 4 in the stored reply. The reply is sent after the last one.

An eth reset stops the request wherever it is. Before step 2 nothing has run and ``last`` is
unchanged, so a resend executes. After step 2 a resend is a repeat, and its reply shows the
status of every operation that ended and 4 for the rest. The operation in flight may still
be carried out by its port behind the reset, and the ones after it have not run. Either way
no operation runs twice, which is why ``last`` is taken before the first operation and not
after the last.

The bridge holds two reply pages of 2,048 bytes, one block RAM each. One page is the stored
reply, and the other takes the reply being built, so the stored reply stays whole until step
2 swaps them. Stale, malformed and query replies are built in the free page too.

Every host session must start with the query and number its first request ``last + 1``. A
host that restarts without it will reuse numbers, and its first write can then be taken as a
repeat and answered from the stored reply of another request, or rejected as stale.

A refusal inside a request that executes is that operation's status, and the request's
number is used up all the same. A dsp write refused with status 1 is retried under a new
number and then runs once.

The bridge does not tell hosts apart. If two hosts send requests, each executes only if its
number is newer than the last executed, whichever host sent that. The order between them
is free and the slower host's requests come back stale. A repeat is answered from the stored
reply only if it comes from the same address and port as the stored request, and as stale
otherwise. Run one controlling host at a time, and have any other host use the query before
each session.

Timestream
----------

The timestream carries the decimated integrators ``I`` and ``Q`` of every detector slot of
each enabled module. For each module the decimator sums them over ``D`` frames of the module
and sends ``R(sum, log2 D)``, the rounded mean, as two 32-bit values per slot. Disabled slots
are sent as 0. ``D`` is a power of two from 128 to 2,048, set in ``0x3010`` (default 512,
which gives 78,125 / 512 = 152.6 Hz). A timestream frame starts at the hop whose frame
counter is a multiple of ``D``, and each enabled module sends one datagram per frame from
UDP port 4,951 to the destination address and port of the timestream space. The frames that
are summed, the boundaries after a ratio change or a reset, and the flag timing are defined
in the specification, section "Timestream".

The datagrams of a frame leave in module order, all within about 60 µs of the frame's end.
All fields are big-endian.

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
     - Detector count ``n`` (68, or 64 in the release 1.0 build)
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
     - 1
     - Reserved (0)
   * - 22
     - 2
     - Dropped datagrams since power-up, all modules, modulo 2\ :sup:`16`
   * - 24
     - 8 ``n``
     - For each detector slot in table order, ``I`` then ``Q`` (32-bit two's complement)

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
     - Sample clock bad (DCO or sample PLL), or ``clock_ready`` low
   * - 3
     - Ramping, or outputs not allowed
   * - 4
     - Warm-up of this module (one of its windows in the frame lies in its first 16 frames
       after a dsp reset)
   * - 5
     - Time invalid (no good IRIG-B frame since the last reset or IRIG-B loss)
   * - 6
     - An earlier datagram of this module was dropped since its last datagram
   * - 7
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

Missing frames
~~~~~~~~~~~~~~

In normal running every frame of every enabled module arrives. You will see gaps in the
frame counter in these cases:

* After a dsp reset, which also follows every sample-clock fault, the frame in progress is
  not sent. The next frame starts at the next multiple of ``D``, so the first datagram comes
  ``D`` to ``2D`` hops after the release, with the warm-up flag set in each module whose own
  warm-up it overlaps.
* A change to a larger ``D`` leaves the hops up to the next multiple of the new ``D`` unsent.
* A reset of the eth side loses the datagrams that wait in the board at that moment, up to
  one frame.
* A datagram for which the board has no room is dropped. It is counted in the header field
  at offset 22, and flag 6 is set in the next datagram of its module. This needs the
  Ethernet side to take no datagram for a whole timestream frame, which happens only around
  an eth reset.

The count is kept from power-up and travels in every header. The timestream drops register
(``0x0001_0036``) follows the same count within a few eth cycles of each drop. An eth reset
does not clear it, so the value you read just after an eth reset already includes every
drop before it. The register can be ahead of the last header you received, because a header
carries the count as it was when its datagram was written.

Each module's warm-up flag follows that module's own first 16 frames after a dsp reset.
Module 0 opens its frame 16 one hop after modules 1 to 7 do. If a timestream frame starts
at hop ``c + 16``, where ``c`` is the frame counter held through the reset, its datagram from
module 0 carries the flag and those from modules 1 to 7 do not.

Snapshots
---------

A snapshot records the raw 14-bit samples of one to four selected modules into the SDRAM
(16 M x 32, 64 MB). The samples of one sample period are taken in ascending module order and
the whole capture forms one stream, packed two samples per 32-bit word: the earlier sample in
bits 15 to 0 and the later one in bits 31 to 16, each sign-extended to 16 bits. Word ``a``
of the stream is at column ``a[8:0]``, bank ``a[10:9]`` and row ``a[23:11]``. The stream
fills one 512-word page after another with full-page bursts, and consecutive pages fall in
different banks. With four modules, word ``2n`` holds the first two selected modules of
sample period ``n`` and word ``2n + 1`` the other two. With three modules a word can hold
samples of two sample periods. With one module, word ``n`` holds samples ``2n`` and
``2n + 1``.

The unit (``snapshot_memory``) has three parts. In the dsp domain a packer takes the samples
at each ``sample_valid`` and writes words into the capture FIFO (1,024 x 34 bits, two pages).
It commits each page with its last word, so no word of a page reaches the sdram side before
the whole page is in the FIFO, and it marks the start frame and the end of the capture with
words of their own in the same FIFO.
In the sdram domain the controller writes each committed page with one full-page burst and
serves block reads into the readback FIFO (256 x 32 bits), whose read side is in the eth
domain. The register port in the eth domain holds module select and length and passes the
other accesses to the sdram domain.

Capture
~~~~~~~

You set module select and length, then write 1 to the command register. The capture starts
at the first module-0 frame start (``frame_start``) that the dsp domain sees after the arm,
about 0.1 µs after the write is acknowledged. ``frame_start`` comes at slot 1, and the first
sample period of the capture is the one of the next ``sample_valid``, at slot 5 of the same
period. The start-frame registers take ``frame_count`` of the ``frame_start`` cycle, so that
you can align the snapshot with the timestream. The
status reads 1 (armed) until the first word of the capture reaches the sdram domain and 2
(capturing) from then on.

The capture ends as done (3) when it has written the set number of pages. An abort (2 to the
command register) ends it as aborted (4) at the next page boundary of the stream. The pages
written register then counts the whole pages in the SDRAM, and every one of them is
complete. An abort before the first frame start ends the capture with no page. These events
also end a capture as aborted:

* A dsp reset, which flushes the capture FIFO. The pages already written stay valid.
* A capture FIFO overflow, which sets status bit 3. The page being filled is dropped.
* A burst that finds the capture FIFO empty. It is stopped at once and its page is not
  counted. This cannot happen while both clocks run (see `SDRAM controller`_).

An sdram reset ends a capture too. The SDRAM is not refreshed during the reset, so its
contents must be taken as lost, and the status, pages written and start frame read 5, 0 and
0 until the power-up sequence has run, then 0, 0 and 0.

An arm is refused with status 1 while the SDRAM is initializing or the dsp domain is in
reset (the capture FIFO is closed), and ignored during a capture. An arm that follows a
finished capture within a few cycles is accepted and starts once the dsp side has answered
the end of the previous one.

Four modules at 20 MS/s give 80 M samples/s, or 40 M words/s, which is 160 MB/s of writes.
The SDRAM gives 400 MB/s at 100 MHz before overheads, and about 280 MB/s (70 M words/s) is
usable after refresh, activation and precharge, and the capture takes 57 % of it. The capture
FIFO holds two pages (1,024 words) to ride over one refresh and one page change. A full
capture of 16,777,216 words lasts 0.42 s (about 0.4 s), and one module alone lasts 1.7 s.

Readback
~~~~~~~~

You read a snapshot back with block reads of the snapshot memory space once the status is
done or aborted. A readback is refused with status 3 while a capture is armed or running,
because up to 125 MB/s of readback on top of 160 MB/s of capture would exceed the usable
280 MB/s. Word addresses wrap from ``0xFF_FFFF`` to 0.

A block read is acknowledged with status 0 once the readback FIFO has room for all its
words and the words of the previous block read have left the controller. Its words then
arrive in order in the readback FIFO, and the bridge must take exactly ``snapshot_count``
words for each accepted block read. Because the room is there before the first burst, a
read burst never waits for the eth side, and the bridge can take the words at any pace. An
sdram or eth reset flushes the readback FIFO (``readback_open`` low), and the words of a
block read in flight never arrive.

Port to the register bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All signals are in the eth domain. The port synchronizes the handshake with the sdram
domain itself, so the bridge needs no synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Direction
     - Meaning
   * - ``snapshot_request``
     - in
     - Raised with the payload stable, held until ``snapshot_acknowledge`` rises, then
       lowered.
   * - ``snapshot_write``, ``snapshot_block``
     - in
     - Register write, or block read of the memory space (``snapshot_write`` low).
   * - ``snapshot_address[23:0]``
     - in
     - Register offset (``0x0004_xxxx`` less the space), or word address of a block read.
   * - ``snapshot_data[31:0]``, ``snapshot_count[8:0]``
     - in
     - Write data, and the number of words of a block read (1 to 256).
   * - ``snapshot_acknowledge``
     - out
     - Raised once per request, lowered in the cycle after ``snapshot_request`` falls.
   * - ``snapshot_status[2:0]``, ``snapshot_read_data[31:0]``
     - out
     - Operation status (0, 1, 2 or 3) and read data, valid while ``snapshot_acknowledge``
       is high.
   * - ``readback_data[31:0]``, ``readback_valid``, ``readback_pop``
     - out, out, in
     - Head of the readback FIFO (first-word fall-through). A word is taken in each cycle
       in which ``readback_pop`` and ``readback_valid`` are both high.
   * - ``readback_open``
     - out
     - Low while the readback FIFO is flushed after an sdram or eth reset.

An access that the port answers by itself (module select, length, a read-only or unused
register, or any access while the sdram domain is in reset) is acknowledged two eth cycles
after the request rises, because the port decodes the address in a register first. One that goes to the sdram domain takes about 12 eth cycles
(0.1 µs). A block read waits for room in the readback FIFO, at most until the bridge has
taken the words of the previous one.

SDRAM pin timing
~~~~~~~~~~~~~~~~

The command, address and DQ registers are placed in the I/O cells on ``clk_sdram``, and the
SDRAM clock pin is driven by an ODDRX1F from ``clk_sdram_pin``, 6.0 ns (216 degrees) behind
``clk_sdram``. The SDRAM runs at CAS latency 3. The figures, the slack of every path and the
read-to-write turnaround are in `Interface timing budgets <timing_budgets.rst>`_, section
"SDRAM".

Configuration flash
-------------------

The device configures from a 128 Mbit SPI NOR flash on the configuration pins of bank 8.
After configuration the image drives the same pins: chip select, D0 (data to the flash) and
D1 (data from the flash), with D2 and D3 driven high as write protect and hold, and the
clock through the USRMCLK primitive. The SPI clock is ``clk_eth`` divided by 6
(20.83 MHz), mode 0, one bit a clock, with the flash's standard commands (read 0x03, page
program 0x02, sector erase 0x20, block erase 0xD8, write enable 0x06, read status 0x05,
JEDEC ID 0x9F). One more ball of bank 8 drives PROGRAMN low to reload the device, and is
high impedance otherwise. PROGRAMN keeps its pull-up on the board.

No flash part is fixed. The figures below marked assumed are those of a common 128 Mbit
part and set the budgets only.

.. list-table:: Flash figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Typical
     - Maximum
     - State
   * - Page program, 256 bytes
     - 0.4 ms
     - 3 ms
     - assumed
   * - Sector erase, 4 KB
     - 45 ms
     - 400 ms
     - assumed
   * - Block erase, 64 KB
     - 150 ms
     - 2,000 ms
     - assumed
   * - Clock of the read command 0x03
     -
     - 50 MHz
     - assumed

Flash map
~~~~~~~~~

Every region starts on a 64 KB block, so an erase never reaches into the next one. The
device's own dual boot loads the image at address 0 at power-up and when PROGRAMN falls,
and follows the jump in the last 256 bytes of the flash to the golden image when that load
fails. Each image starts 256 bytes into its slot, behind bytes of 0xFF, so the primary
bitstream begins at 0x000100 and the golden one at 0x340100. `Configuration and dual boot
<configuration.rst>`_ gives the jump record and how the flow builds the image.

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 42

   * - Region
     - Blocks
     - Addresses
     - Written by
   * - Primary image
     - 0 to 47
     - 0x000000 to 0x2FFFFF
     - The host, over the register port
   * - Primary header
     - 48
     - 0x300000 to 0x30FFFF
     - The host, then the image on confirmation
   * - Settings copy A
     - 49
     - 0x310000 to 0x31FFFF
     - The image, on a save command
   * - Settings copy B
     - 50
     - 0x320000 to 0x32FFFF
     - The image, on a save command
   * - Identity
     - 51
     - 0x330000 to 0x33FFFF
     - The factory, or the host after an unlock
   * - Golden image
     - 52 to 99
     - 0x340000 to 0x63FFFF
     - JTAG at the factory only
   * - Unused
     - 100 to 254
     - 0x640000 to 0xFEFFFF
     - Nobody
   * - Top block, with the jump to the golden image in its last 256 bytes
     - 255
     - 0xFF0000 to 0xFFFFFF
     - JTAG at the factory only

Words in the flash are big-endian: the word at byte address ``a`` holds byte ``a`` in bits
31 to 24. Every CRC below is the CRC-32 of IEEE 802.3 (the Ethernet FCS polynomial,
reflected, initial value and final XOR 0xFFFFFFFF, as zlib's ``crc32``) over the bytes in
address order.

.. list-table:: Primary header, block 48
   :header-rows: 1
   :widths: 18 22 60

   * - Address
     - Field
     - Content
   * - 0x300000
     - Magic
     - 0x48454144 ("HEAD")
   * - 0x300004
     - Length
     - Bytes of the image from address 0
   * - 0x300008
     - Image CRC
     - CRC of those bytes
   * - 0x30000C
     - Build word
     - The image's build commit, as register ``0x0001_0000`` reads it
   * - 0x300010
     - Header CRC
     - CRC of bytes 0x300000 to 0x30000F
   * - 0x300100
     - Confirmation
     - 0x434F4E46 ("CONF") once the image is confirmed, 0xFFFFFFFF before

The header is valid when its magic and header CRC are right. The image is confirmed when
the header is valid, its build word equals the image's own build commit and the
confirmation word reads 0x434F4E46. A header left behind by an earlier image therefore
never confirms a new one.

.. list-table:: Settings copy, block 49 (A) or 50 (B), offsets from the block
   :header-rows: 1
   :widths: 18 22 60

   * - Offset
     - Field
     - Content
   * - 0x0000
     - Magic
     - 0x53455453 ("SETS")
   * - 0x0004
     - Sequence number
     - One more than the newer valid copy's when it was written, 1 for the first save
   * - 0x0008
     - Format
     - ``[7:0]`` detectors per module, ``[15:8]`` layout (1), ``[31:16]`` value count ``N``
   * - 0x000C
     - Values
     - ``N`` words in the order of the table below
   * - 0x000C + 4 ``N``
     - CRC
     - CRC of bytes 0x0000 to 0x000B + 4 ``N``

A copy is valid when its magic and CRC are right and its format word equals the running
image's. Of two valid copies the newer is the one whose sequence number ``s`` gives
``(s - t) mod 2^32`` from 1 to 2\ :sup:`31` - 1 against the other's ``t``. The release image
stores ``N = 2,736`` values in 10,960 bytes, which take three 4 KB sectors.

.. list-table:: Values of a settings copy, in order
   :header-rows: 1
   :widths: 40 20 40

   * - Registers
     - Count
     - Addresses
   * - Fields ``F``, ``K`` real, ``K`` imaginary, ``C``, ``enable`` of entries 0 to
       ``DETECTORS - 1`` of modules 0 to 7, module by module, entry by entry, field by field
     - 2,720
     - ``(m * 128 + d) * 8 + f``
   * - Integrator gains of modules 0 to 7
     - 8
     - ``0x2000 + m * 16``
   * - Timestream decimation
     - 1
     - ``0x3010``
   * - Module enable, destination address, destination port, destination MAC high and low
     - 5
     - ``0x0003_0000``, ``0x0003_0001``, ``0x0003_0002``, ``0x0003_0004``, ``0x0003_0005``
   * - Snapshot module select and length
     - 2
     - ``0x0004_0001``, ``0x0004_0002``

.. list-table:: Identity, block 51
   :header-rows: 1
   :widths: 18 22 60

   * - Address
     - Field
     - Content
   * - 0x330000
     - Magic
     - 0x4944454E ("IDEN")
   * - 0x330004
     - MAC high
     - ``[15:0]`` bits 47 to 32 of the board's MAC address
   * - 0x330008
     - MAC low
     - Bits 31 to 0
   * - 0x33000C
     - IPv4 address
     - The board's address
   * - 0x330010
     - Serial number
     - ``[31:0]``
   * - 0x330014
     - CRC
     - CRC of bytes 0x330000 to 0x330013

The identity is blank when its magic word reads 0xFFFFFFFF and corrupt when it is not blank
and its magic or CRC is wrong. A blank or corrupt identity leaves the board on the build's
``BOARD_MAC`` and ``BOARD_IP``.

Flash space
~~~~~~~~~~~

The flash space ``0x0005_xxxx`` lives in the flash controller beside the register bridge, in
the eth domain. You read and write the flash through a page buffer of 64 words and run one
command at a time. A command runs for microseconds to seconds, so you start it with a write
of the command register and then read the status register until busy is low.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 12 36

   * - Address
     - Register
     - Access
     - Reset value
     - Content
   * - ``0x0005_0000`` to ``0x0005_003F``
     - Page buffer
     - read, write
     - undefined
     - Word ``i`` holds bytes ``4 i`` to ``4 i + 3`` of a page, big-endian
   * - ``0x0005_0040``
     - Address
     - read, write
     - 0 at power-up only
     - ``[23:0]`` flash byte address
   * - ``0x0005_0041``
     - Length
     - read, write
     - 0 at power-up only
     - ``[24:0]`` bytes for the CRC command, 0 to 16,777,216
   * - ``0x0005_0042``
     - Command
     - write
     -
     - Starts a command, see below. Reads as 0.
   * - ``0x0005_0043``
     - Unlock
     - write
     -
     - 0x1DE7_0B0C allows commands on the identity block until the end of the request
       that carries the write. Reads as 0.
   * - ``0x0005_0044``
     - Status
     - read
     - see text
     - ``[0]`` busy, ``[1]`` done, ``[2]`` error, ``[7:4]`` command, ``[11:8]`` error code
   * - ``0x0005_0045``
     - CRC
     - read
     - 0 at power-up only
     - Result of the last CRC command
   * - ``0x0005_0046``
     - Image
     - read
     - 0
     - ``[1:0]`` role (1 primary, 2 golden), ``[2]`` confirmed, ``[3]`` confirmation
       timer running, ``[7:4]`` reason, ``[8]`` primary header valid
   * - ``0x0005_0047``
     - Confirmation time
     - read
     - 0
     - ``[9:0]`` whole seconds left before an unconfirmed primary image erases itself. It is
       set to 600 at the boot decision for every image and counts down only while the timer
       runs (``0x0005_0046`` bit 3). A confirm stops the timer and the value stays, so a
       confirmed image reads 600.
   * - ``0x0005_0048``
     - Identity status
     - read
     - 0
     - ``[0]`` identity read from the flash, ``[1]`` blank, ``[2]`` corrupt
   * - ``0x0005_0049``
     - Serial number
     - read
     - 0
     - From the identity, 0 when blank or corrupt
   * - ``0x0005_004A``, ``0x0005_004B``
     - MAC address
     - read
     - ``BOARD_MAC``
     - ``[15:0]`` bits 47 to 32 and ``[31:0]`` bits 31 to 0 of the MAC address in use
   * - ``0x0005_004C``
     - IPv4 address
     - read
     - ``BOARD_IP``
     - The address in use
   * - ``0x0005_004D``
     - Settings status
     - read
     - 0
     - ``[1:0]`` copy restored at power-up (0 none, 1 A, 2 B), ``[2]`` copy A valid, ``[3]``
       copy B valid, ``[4]`` restore done, ``[5]`` last save failed
   * - ``0x0005_004E``
     - Settings sequence
     - read
     - 0
     - Sequence number of the newer valid copy
   * - ``0x0005_004F``
     - Flash ID
     - read
     - 0
     - ``[23:0]`` JEDEC ID read at power-up
   * - ``0x0005_0050``
     - Role memory signature
     - read
     - 0
     - ``[17:0]`` XOR of the 1,024 words of the role memory, read at power-up

A write to registers ``0x0005_0044`` to ``0x0005_0050`` is refused with status 2. The status
register reads busy from an eth reset until the controller has read the identity, and
after that while a command runs.

.. list-table:: Commands, written to ``0x0005_0042``
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Command
     - Action
   * - 1
     - Read page
     - Reads the 256 bytes of the page that holds the address into the page buffer.
   * - 2
     - Program page
     - Programs the page buffer into the page that holds the address (bits 7 to 0 of the
       address are ignored). A byte programs only bits that are 1 in the flash, so the page
       must be erased first.
   * - 3
     - Erase sector
     - Erases the 4 KB sector that holds the address.
   * - 4
     - Erase block
     - Erases the 64 KB block that holds the address.
   * - 5
     - CRC
     - Computes the CRC of Length bytes from the address into the CRC register.
   * - 6
     - Save settings
     - Writes the values of `Flash map`_ into the older settings copy, or into copy A when
       neither is valid, and reads them back against its CRC. The page buffer is used and
       left undefined.
   * - 7
     - Confirm
     - Stops the confirmation timer of a primary image and programs the confirmation word
       if the header is valid, carries the image's own build word and the word is blank.
   * - 8
     - Reboot
     - Ramps the combs to zero, lets the reply to the request go out, and drives PROGRAMN
       low. The device then reloads from address 0.

A command write is answered with status 0 when the command starts. It is refused, with
nothing done, in these cases:

* Status 3 (busy) while a command runs. A write to the page buffer, the address or the
  length register is refused the same way, so the operands of a running command never
  change. Reads of every register are answered at all times.
* Status 2 for an unknown code (error code 2), for a program or erase whose range is not
  writable from the host (error code 1), and for a confirm on the golden image (error
  code 5). The status register then shows done and error with the code.

The range that a command changes is the page, the 4 KB sector or the 64 KB block that holds
the address, and the command is refused unless that whole range lies in blocks 0 to 50, or
in block 51 with the unlock written earlier in the same request. Read page and CRC are
never refused. Program and erase commands on settings copies A and B are also refused with
status 3 while a save or the power-up restore runs, and so is a save until the restore is
done, because a save in the middle of the restore would store half-restored values under
the newest sequence number.

.. list-table:: Status error codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 0
     - None
   * - 1
     - The range is not writable from the host. Nothing was done.
   * - 2
     - Unknown command. Nothing was done.
   * - 3
     - The flash stayed busy beyond its maximum program or erase time (4 s).
   * - 4
     - An eth reset cut the command short. See `Where requests meet`_.
   * - 5
     - Confirm on the golden image. Nothing was done.
   * - 6
     - Confirm without a valid header of this image, or with a confirmation word that is
       neither blank nor 0x434F4E46 (a program cut short by a power loss). The timer
       stopped, and nothing was programmed. Erase the header block, program the header
       again and confirm again.
   * - 7
     - A save could not read a register, or its read-back did not match. The copy it wrote
       is invalid and the other copy is untouched.

.. list-table:: Command times at the assumed typical figures
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Time
   * - Read page
     - 0.10 ms (2,080 SPI clocks)
   * - Program page
     - 0.10 ms to send the page, then the flash's page program time
   * - Erase sector, erase block
     - The flash's erase time
   * - CRC
     - 0.38 ms per KB, 0.63 s for 1.64 MB
   * - Save settings
     - Three sector erases, 43 page programs and a read-back, about 0.17 s
   * - Confirm
     - One page program
   * - Reboot
     - The ramp-down (0.55 ms) and 4,800 samples (0.24 ms) for the combs to leave the DAC
       pins, or 2 ms when the combs do not report zero, then PROGRAMN

Image role and confirmation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release is built once and packed twice. The golden copy differs from the primary copy
only in one word of a block RAM, its role word, which the flow sets with ecpbram before
packing. At power-up the image reads the role word, the primary header and the word at
0x000100, the first word of the primary bitstream, and gives the result in the image register.

.. list-table:: Reason, image register ``[7:4]``
   :header-rows: 1
   :widths: 10 90

   * - Reason
     - Meaning
   * - 1
     - Primary image, confirmed.
   * - 2
     - Primary image, not confirmed. The confirmation timer runs.
   * - 3
     - Golden image, and the primary slot is blank (its word at 0x000100 reads 0xFFFFFFFF).
   * - 4
     - Golden image, and the primary slot holds data that did not configure the device.

A primary image that is not confirmed at power-up starts a timer of 600 s. A confirm command
stops it. When it runs out, the image erases block 0, the first block of its own slot, and
reboots, so the device loads the golden image. The golden image never starts the timer and
never erases its own slot. An eth reset neither stops nor restarts the timer.

Reboot
~~~~~~

A reboot, commanded or at the end of the confirmation timer, first holds the fault state
machine out of run, so the combs ramp to zero as on a reference loss (the timestream sets
the ramping flag). The ramp scales the combs ahead of the synthesis banks, so the DAC pins
carry them for the bank latency and the length of the synthesis filter after the ramp level
reaches zero, about 2,000 samples in the top-level testbench. The combs count as zero once
the ramp level has read zero for 4,800 samples (240 us, twice the loop latency limit), so
the pins have been at midscale for at least 2,048 samples when PROGRAMN falls. A commanded reboot also waits for the reply to the request
that carried the command, which usually leaves during the ramp. PROGRAMN falls within 20 us
of the later of the two, and stays low. The transmitter marks the reply sent at its last FCS
byte, ahead of its output pipeline, so the reload comes at least 64 eth cycles (0.5 us) after
that mark to keep the frame whole at the pins.

Two limits keep a reboot from hanging. When the combs do not report zero within 2 ms, for
example because the sample clock has stopped, the reboot goes on without them. The ramp-down
and the 4,800 samples take 0.79 ms, so the 2 ms limit is 2.5 times that. When the reply
has not been sent 1 ms after both the combs reached zero and the request ended, the reboot
goes on without it.

Every user pin is high impedance while the device configures, so the board must hold the
DACs at midscale or in sleep until the image drives them.

The register bridge starts empty after a reboot, as after any power-up. A host that talks to
the board again must follow the power-up rules of `Register protocol`_.

Power-up
~~~~~~~~

After configuration the image reads the flash in this order, before any host request can
change it:

1. The JEDEC ID and the identity. The MAC and IPv4 addresses in use are taken from a valid
   identity, or from the build's defaults. The PHY is held in reset for 10 ms after the eth
   reset, and longer if the identity has not been read by then, so no frame is sent or taken
   before the addresses are set. The identity is read
   again after every eth reset.
2. The role word, the primary header and the word at 0x000100 of the primary slot, which set the
   image register and start the confirmation timer.
3. Both settings copies, each checked against its CRC.

The fault state machine is held out of run from power-up until the settings are restored, so
the outputs never ramp with empty tables when a valid copy exists. Once the sequencer
reaches step 8, the image writes the values of the newer valid copy through the register
bridge, falling back to the other copy and then to nothing (empty tables and reset values).
Register requests are served between the writes. When the last value is written, restore
done is set, the hold is released, and the outputs ramp up after the good time. The
restore runs once per power-up. A dsp reset or a restart during it only delays it, and an
eth reset during it starts it again from the first value.


Where requests meet
-------------------

The tables below give the outcome that a host or a testbench can check wherever two requests
can reach one address or resource, and the test that shows it. Where the order is free, the
table says so.

Registers and the detector table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
   * - Host read of the dsp space while a table write is queued
     - The read is held until the queue is empty and then returns the value of the last
       write to its address, so a read that follows a write of the same field in one
       request returns the new value. The queue drains one write per dsp cycle from
       ``2 + 2n`` cycles after the window opens (138 at 68 detectors), when the engine has
       made its last table read. A read is held at most 173 dsp cycles (1.44 µs) at 68
       detectors, the sum of 138 cycles of table reads, the drain of a full queue of 32
       writes and 3 cycles for the hold to reach the port. At 64 detectors the bound is
       165 cycles. This
       is well inside the time-outs of the table handshake, so a held read is never
       refused. A read of another
       module, of a gain register or of a status register is held in the same way and
       returns its own value, which the queued write does not change. A read that comes
       before a write in the request is not held by it and returns the old value.
   * - Host write to a gain register against the module's window
     - The engine takes ``G`` once, when the window opens, with the same rule as a table
       write. A written word above 14, also one with bits above ``[3:0]`` set, is stored
       as 14.
   * - Writes to several fields of one detector
     - All fields written before a window opens take effect together in that frame. Writes
       that straddle the opening are split between two frames, and one frame can use a
       new ``F`` with the old ``K``. To change a detector as a unit, disable it first,
       accepting that its integrators restart from zero.
   * - Register write while its domain is in reset
     - Refused with status 1 (``host_error`` on the host port). Nothing is stored for later.
       The request still uses its number, so the retry needs a new one and then runs once.
   * - Access in the first cycle after a dsp reset ends
     - Carried out. Once the sequencer has released the dsp domain (step 7), the bridge holds
       a dsp operation until the sequencer reaches step 8, which it does only after the
       control block has seen ``dsp_ready``, and then raises it. If step 8 does not come
       within 256 eth cycles (2.05 µs) the operation gets status 1. On the control block's
       host port alone, an access is refused until the arbiter has seen ``dsp_ready`` high.
       The dsp side acts only on a request that rises after it has seen it low since its own
       reset, and no access is replayed or lost.
   * - dsp reset while a table access is in flight
     - The access is answered with an error, status 4 for a write and 1 for a read. A write
       may have landed.
   * - Request during a sequencer restart
     - Operations on the dsp space are refused with status 1 at steps 0 to 6, held at step 7
       as above and run at step 8. Operations on the eth and local spaces run. A restart
       command during a restart starts the sequence again from step 0.
   * - Restart write followed by dsp operations in the same request
     - The sequencer is at step 0 one eth cycle after the restart operation, so the dsp
       operations after it get status 1.
   * - Sticky fault clear against a new fault in the same cycle
     - The fault wins and the bit stays set.
   * - Monitor limit or good-time write
     - Refused with status 2. The limits and the good time are build parameters.
   * - Decimation write during a timestream frame
     - The frame in progress completes with the old ratio.
   * - Timestream register write while a datagram waits for the MAC
     - The datagram keeps the destination latched when it was offered. Later datagrams use
       the new values.
   * - Module enable cleared while the module's datagram is in the board
     - A datagram that is complete in the packetizer's buffer is sent. One still in the
       FIFO is discarded when it arrives.

Snapshot memory
~~~~~~~~~~~~~~~

The SDRAM controller runs one operation at a time and never interrupts one. It picks the
next in a fixed order: a refresh that is due, then a block read accepted earlier, then a
whole capture page. The sdram side of the register port takes one access at a time, and the
register bridge raises the next access only after the current one has ended. For a block
read that is when the bridge has taken its last word, at one word every five eth cycles,
while the controller delivers one word every sdram cycle. At the pins an arm or a block read
therefore always reaches the controller after the bursts of the block read before it, about
7.7 µs after the last burst of a 256-word read. Only ``tb/unit/sdram``, which drives the
register port directly, can make an arm meet read bursts inside the controller.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Case
     - Outcome
     - Test
   * - Refresh falls due during a burst
     - The burst runs to its end, and the refresh is issued before the next operation and
       within its deadline.
     - ``tb/unit/sdram:refresh_under_readback``, ``capture_across_refresh`` and
       ``long_capture``. The SDRAM model of every top-level case checks each deadline.
   * - Capture page ready while a block read is pending
     - Only a block read accepted before the arm can be pending then. It goes first, and
       the page waits in the capture FIFO. A capture write never follows read data on the
       bus, because the first page of a capture is complete long after such a read has
       ended.
     - ``make model`` (sdram), ``tb/unit/sdram:arm_during_readback``
   * - Arm while a block read is in its bursts
     - Accepted with status 0. Every word of the block read arrives in order, and the
       capture starts at the first module-0 frame start after the arm and is complete.
     - ``tb/unit/sdram:arm_during_readback``. ``tb_top:snapshot`` (check arm_in_readback)
       sends a block read and an arm in one request, so there the arm follows the bursts.
   * - Block read during a capture, armed or running
     - Refused with status 3. Nothing is read, and the capture continues.
     - ``tb/unit/sdram:busy``. No top-level case.
   * - Arm during a capture
     - Answered with status 0 and ignored. The running capture continues.
     - ``tb/unit/sdram:busy``. No top-level case.
   * - Module select or length written during a capture
     - Stored, and read back with the new value at once. The running capture keeps the
       values taken at its arm, and the next arm takes the new ones.
     - None.
   * - Abort during a capture
     - The capture ends as aborted at the next page boundary of the stream, and pages
       written counts whole pages only.
     - ``tb/unit/sdram:busy``
   * - Abort against the first frame start
     - If the dsp side has taken the frame start, the capture ends at once with its start
       frame set and no page. Otherwise it ends with no start frame. Either way the status
       reads aborted.
     - ``tb/unit/sdram:abort_before_start``
   * - Arm within a few cycles of the end of a capture
     - Accepted. The capture starts once the dsp side has answered the end of the previous
       one.
     - None.
   * - Block read while the words of the previous one are still in the readback FIFO
     - Acknowledged once the FIFO has room for all its words. Its words follow those of the
       previous read. Through the bridge this happens only after a block read that failed
       (next row).
     - ``tb/unit/sdram:readback_full``
   * - Block read after one that failed or timed out
     - Words still in the readback FIFO are dropped before the new read is raised. The
       bridge raises it once the FIFO has shown no word for 16 eth cycles.
     - ``tb/unit/bridge`` (case "block read cut by a readback reset, and stray words")
   * - Arm or block read while the SDRAM initializes, or arm while the dsp domain is in
       reset
     - Refused with status 1. Register reads and the settings are answered, and the status
       reads 5 while the SDRAM initializes.
     - ``tb/unit/sdram:reset_access`` while the SDRAM initializes, ``tb/unit/sdram:dsp_reset``
       for an arm in the first cycle after a dsp reset (status 0 or 1). ``tb_top:snapshot``
       reads the status through the SDRAM power-up but sends no arm then.
   * - dsp reset during a capture
     - The capture ends as aborted. The pages counted in pages written are complete.
     - ``tb/unit/sdram:dsp_reset``
   * - sdram reset during a capture or a readback
     - Both end. The capture and readback FIFOs are flushed on both sides, the SDRAM
       contents are lost and the power-up sequence runs again. Every access during the
       reset gets status 1. The pages written before it are whole and no word is written
       after it. Status, pages written and start frame read 5, 0 and 0 until the power-up
       sequence has run, then 0, 0 and 0, and module select and length keep their values.
       A block read in flight ends with status 1, and its words that did not arrive read
       as 0.
     - ``tb_top:snapshot`` (checks snapshot_reset) for a capture, ``tb_top:resets`` (check
       probe_sdram) for the accesses around the reset, ``tb/unit/sdram:sdram_reset`` in a
       write burst and ``tb/unit/sdram:sdram_reset_read`` in a read burst, both with the pins
       checked to change only on ``clk_sdram`` edges. ``tb_top:sdram_reset`` puts the reset
       inside the read burst of a block read sent over UDP and inside a page burst of a
       capture, and checks the block read's status and words, the status reads and the
       pin timing at the SDRAM model.
   * - eth reset during a readback
     - The readback FIFO is flushed and the controller drops the rest of the block read. A
       capture continues. The request stops, and its resend is answered from the stored
       reply with status 4 for the block read, the words taken before the reset in place
       and 0 for the rest.
     - ``tb/unit/sdram:eth_reset`` for the flush, ``tb/unit/sdram:cancel_at_activate`` for a
       flush between the activate and the read command, after which the row is closed with
       no read. No test resends the request.

Transmitter
~~~~~~~~~~~

The transmitter sends one frame at a time and never cuts a frame short for another source.
It picks the next source when the gap after a frame ends, in the fixed order of
`Transmit`_: timestream, register replies, ARP, echo.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Case
     - Outcome
     - Test
   * - Timestream datagram and register reply waiting together
     - The datagram goes first, and the reply follows after 12 idle bytes. The packetizer
       fills its second buffer slot while the first is sent, so the datagrams of one
       timestream frame leave back to back and a reply waits for all that are queued, at
       most eight. On the wire a datagram takes 634 bytes with preamble and gap at 68
       detectors (602 at 64), so a reply waits at most 40.6 µs (38.5 µs).
     - ``tb/unit/eth`` (check "order: grants SR, timestream first"). ``tb_top:errors`` and
       ``tb_top:rates`` send block-read replies while datagrams flow and lose no frame,
       but do not check the order.
   * - Register reply, ARP reply and echo reply waiting together
     - Sent in that order. The bridge offers one reply at a time and the MAC holds one ARP
       and one echo reply, so an ARP reply waits at most for the queued datagrams and one
       register reply, and an echo reply for an ARP reply as well.
     - None. ``tb/unit/eth`` and ``tb_top:short`` send each kind alone.
   * - ARP or echo request while a reply of the same kind waits
     - Dropped and counted in ``status_rx_dropped``.
     - None.
   * - Request raised during a frame or its gap
     - Served when the gap ends, in the order above. The gap is exactly 12 bytes when a
       source waits.
     - ``tb/unit/eth`` (check "order: inter-frame gap"). Every top-level case checks at
       least 12 idle bytes between frames.
   * - eth reset during a frame
     - The frame is cut, and the IPv4 identification starts again at 0. The timestream
       datagrams waiting in the board are lost (see `Missing frames`_). The reply that was
       being sent is not sent again by itself, and a resend of its request is answered
       from the stored reply.
     - ``tb/unit/eth`` (case eth_reset), ``tb_top:resets`` (check bridge_reset_replay)

Register bridge
~~~~~~~~~~~~~~~

The bridge keeps one sequence state for every host: ``last``, the stored reply and the
address and port of the stored request. It takes one request at a time, and the MAC keeps
the next one in its second buffer until the reply to the current one has been handed over.
Requests therefore never overlap in the bridge and are judged in the order in which they
arrive. The rules that keep a host's writes to one run are under `Model-checked rules`_.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Case
     - Outcome
     - Test
   * - Request that arrives while the bridge works on another
     - Kept in the second request buffer and judged once the reply to the first has been
       handed over. A third request that finds both buffers full is dropped without a reply
       and runs nothing.
     - ``tb_top:errors`` (check "back to back: the first two kept"), ``tb/unit/eth``
       (case back_to_back)
   * - Query behind a request
     - Answered after it, with that request's number if it executed.
     - ``tb_top:errors`` (check "back to back: the query names the last request that
       ran")
   * - Requests of two hosts
     - The order of arrival decides, and the order between the hosts is free. A request
       executes only if its number is newer than ``last``, whichever host set it, and the
       other host's older numbers come back stale.
     - ``tb_top:registers`` (check bridge_stale_after_execute, two sessions on two ports),
       ``tb/unit/bridge`` (case "request of an earlier session arrives late"). No test
       has two hosts send at once.
   * - Repeat of the last number
     - From the address and port of the stored request, the stored reply is sent again
       byte for byte and nothing runs. From any other address or port the repeat is stale.
     - ``tb_top:registers`` (check bridge_duplicate), ``tb_top:power_replay`` (check
       bridge_other_port), ``tb/unit/bridge`` (case "sequence rules")
   * - Delayed duplicate of ``n`` after ``n + 1``
     - Stale. Nothing runs.
     - ``tb_top:registers`` (check bridge_duplicate), ``tb/unit/bridge`` (case "sequence
       rules")
   * - Stale, malformed or query request between a request and its repeat
     - Answered from the free page. ``last`` and the stored reply are kept, and the repeat
       still gets the stored reply.
     - ``tb_top:registers`` (check bridge_duplicate), ``tb/unit/bridge`` (case "malformed
       requests")
   * - Read of the last sequence number (``0x0001_0020``) inside a request
     - Returns the request's own number, because ``last`` is taken before the first
       operation runs.
     - ``tb_top:registers`` (request registers_read)
   * - eth reset in the middle of a request
     - The request stops. Before step 2 of `Sequence numbers`_ nothing has run, and a
       resend executes. After it a resend is a repeat, answered from the stored reply with
       status 4 for every operation that had not ended. No operation runs twice. A request
       of three writes cut during its second write is answered 0, 4 and 4 on its resend.
     - ``tb_top:resets`` (check bridge_reset_replay), ``tb_top:registers`` (check
       bridge_reset_mid_request), ``tb/unit/bridge`` (cases "resent write across an eth
       reset runs once" and "eth reset in the middle of a request"), ``make model``
       (bridge)
   * - Host that restarts from number 1 on its fixed port without the query
     - Its first write reuses the number of the last request executed, and the reply of
       that request, sent late or from the stored reply, is taken for it. The write is
       reported done without running.
     - ``tb_top:registers`` (check host_restart), ``tb/unit/bridge`` (case "restarted host
       without the query"), ``make model`` (bridge_careless)
   * - Request of an earlier session still in flight after a host restart
     - It executes with a number newer than the new session's write, which has run. A
       resend of that write is then answered stale.
     - ``tb_top:registers`` (check bridge_stale_after_execute), ``tb/unit/bridge`` (case
       "request of an earlier session arrives late"), ``make model`` (bridge_late_request)
   * - Copy of a request that ran before a power-up
     - The first query after the power-up answers status 1 with 0 in the data field. A
       copy that arrives before any other request executes whatever its number, so it runs
       a second time and is answered done, and a query after it names the copy's number.
       Once a request numbered above every earlier number has run, later copies are
       answered stale.
     - ``tb_top:power_replay``, ``tb/unit/bridge`` (case "copy of a write after a
       power-up"), ``make model`` (bridge_power_replay)

Configuration flash
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A command, or a write of the page buffer, address or length, while a command runs
     - Refused with status 3, nothing changed. Resend it once the status reads not busy.
   * - A read of the page buffer while a read page or a save runs
     - Each word reads as before or after the command wrote it. The order is free.
   * - A program or erase of settings copy A or B during a save or the power-up restore
     - Refused with status 3.
   * - A host write to a saved register during a save
     - The write runs between two of the save's reads. The copy holds, for each value, the
       value before or after the write, and the order is free.
   * - A host write to a saved register before the power-up restore ends
     - The restore may overwrite it. Wait for restore done (``0x0005_004D`` bit 4) before
       you write the table.
   * - A reboot command while a command runs
     - Refused with status 3.
   * - A request that arrives during a reboot
     - Served until PROGRAMN falls. Its reply may be lost in the reload.
   * - An eth reset during a read page, CRC or save
     - The command ends with error code 4. A save leaves the copy it was writing invalid and
       the other copy untouched.
   * - An eth reset during a program page
     - Chip select rises with the eth reset, two or three eth cycles after the local PLL
       loses lock. The page may be left unprogrammed or partly programmed,
       so read it back, and erase and program it again if it differs. The status reads
       error code 4 once the controller is out of reset.
   * - An eth reset during an erase
     - The flash finishes the erase on its own. The status reads busy until the flash
       reports ready, then done with error code 4.
   * - An eth reset before PROGRAMN falls
     - The reboot is cancelled, and the outputs ramp up again after the good time.
   * - An sdram reset during a save
     - The snapshot registers answer status 1. The save retries each read for up to 20 ms,
       then ends with error code 7 and leaves the copy it wrote invalid.
   * - A dsp reset or a restart during a save or the restore
     - Table accesses answer status 1 until the sequencer is back at step 8. The save
       retries each for up to 20 ms, and the restore waits as long as it takes.
   * - An sdram reset during the power-up restore
     - The snapshot registers answer status 1, and the restore writes the value again until
       it is taken. Restore done follows the last value as usual.
   * - An eth reset during the power-up restore
     - The restore starts again from the first saved value of the copy it chose, without
       reading the copies again, so the values before the reset are written twice.
   * - A power loss during a program or erase of the primary image
     - The primary image is incomplete and fails to configure, so the device loads the
       golden image through the jump. An update then starts again from the erase.
   * - A power loss during a save
     - The copy being written fails its CRC, and the next power-up restores the other copy.

Model-checked rules
-------------------

The sequence numbers of the register protocol and the command schedule of the SDRAM
controller, and the field update and settings rules of the configuration flash, are
checked with three small Murphi models (``make model``). Their sizes and what
they leave out are given in the specification, under "Model checking". The rules below are
those the models confirm, and each counterexample that a model keeps is also a test.

Register protocol
~~~~~~~~~~~~~~~~~

The bridge decides once per request, from ``last`` and the stored port, whether it
executes, repeats or is stale, and takes ``last`` before the first operation runs. Besides
numbering as described in `Sequence numbers`_, a host that wants its writes carried out
exactly once must follow these rules:

* Start each session from a new UDP source port, and send the query only when no datagram
  of the earlier session can still arrive.
* Give each query a sequence number of its own (a random one will do) and take only the
  answer that carries it, because an answer to an earlier query can arrive late.
* If the first query of a session answers status 1, no request has executed since
  power-up. Number your first request above every number you sent before (any number
  will do if you sent none), as the power-up rules below require. Later in the session,
  keep counting from your own numbers.
* Match a reply by its sequence number on the session's own port, and drop replies to other
  numbers as late duplicates.
* Read status 5 as "this copy did not run". It proves that the request never ran only while
  no other host and no datagram of an earlier session can reach the bridge. Otherwise query,
  read the registers back and write again under a new number.
* Read status 4 as "may have run". Query, read the registers back and write again under a
  new number if needed.

The bridge model checks a host that follows these rules under loss, duplication and
reordering, with a host restart and with an eth reset at any step of a request
(configuration bridge) or a power-up (bridge_power_up). No write runs twice between
power-ups, a write reported done has run and one reported stale has not, every reply taken
belongs to its request, and the host can always finish. The counterexamples that the model
keeps are rows of the register bridge table under `Where requests meet`_.

An eth reset keeps ``last`` and the stored reply, so a copy of a request that ran before it
is answered from the stored reply and does not run again. A power-up clears them, so the
first request to arrive after it executes whatever its number. A copy of a request that ran
before the power-up therefore runs a second time if it arrives first, and nothing in the
request lets the board tell the copy apart. A query sent after the copy has run answers
status 0 with the copy's number, exactly as if the request had run once, so only a query
sent before the copy shows the power-up. To keep each write to one run across a power-up,
a host must:

* Send the query before it resends a request whose reply it has not taken, and resend only
  if the answer has status 0.
* Take a status 1 answer in the middle of a session as a power-up. Resend nothing of the
  session, and treat every request whose reply you have not taken as status 4.
* Make the next request one that writes nothing, such as a read of the build commit, and
  number it above every number that you sent before the power-up. Once it has run, every
  copy of an earlier request is answered stale.
* Then read back what the unanswered requests wrote, check the effect of writes that act on
  each write (restart, snapshot command, write 1 to clear), and write again under new
  numbers whatever is still needed.

These rules leave out datagrams of the earlier session that are still in the network when
the board starts. The PHY alone is held in reset for 10 ms after a power-up, which is long
against the time a datagram spends on the board's own network segment. The bridge model
keeps the second run as a counterexample (bridge_power_replay) and does not model these
rules, so they rest on the argument above and on ``tb_top:power_replay``.

SDRAM controller
~~~~~~~~~~~~~~~~

During an sdram reset the pins show deselect with CKE low and DQM high, and DQ is released
(see `Clocks and resets <clocks_resets.rst>`__, "Reset of one domain alone"). After every
sdram reset the controller holds CKE high with no command for 20,500 cycles
(205 µs, the part's 200 µs and a margin), precharges all banks, issues two auto refreshes
7 cycles apart and loads the mode register with 0x037 (full-page burst, sequential, CAS
latency 3, burst writes). Two cycles later ``sdram_ready_status`` rises and the schedule
below starts. A refresh falls due every 780 cycles from then on.

The controller closes every page after its burst. A capture page burst starts only when the
whole page has been committed to the capture FIFO, because a full-page burst cannot pause.
Every burst is stopped with a burst terminate after its last word, since a full-page write
burst that runs on wraps to column 0 and overwrites the start of the page. The bank is then
precharged once tWR and tRAS allow, so a block read of a few words keeps its row open until
tRAS. Refresh goes ahead of every new operation and never interrupts one. A block read that
crosses a page boundary is split into one burst per page, because the next word of the
stream lies in the next bank. A readback accepted before a capture is armed finishes first.
The controller follows the model's schedule cycle by cycle.

The capture FIFO publishes a committed page to the sdram side one word per dsp cycle, so a
burst may start before the whole page is visible there. The words arrive at 120 M words/s
and the burst takes them at 100 M words/s, so a burst that started never runs dry. The
controller still checks every word, and a burst that finds none is stopped at once and the
capture ends as aborted.

No SDRAM part is named, so the model assumes at 100 MHz a tRCD and tRP of 2 cycles, tRAS
of 5, tRC and tRFC of 7, tWR and tRRD of 2 and a CAS latency of 3. At full size a page
write then takes 516 cycles from its activate to the next, so a refresh waits at most 517
cycles against its 780-cycle interval. The write path carries about 98 M words/s after
refresh, of which the capture takes 40 M. A page burst starts with 512 words in the FIFO
and waits at most for one refresh and tRCD (9 cycles), so the FIFO peaks at about 516 of
its 1,024 words. A readback running when a capture starts ends long before the first page
is full (at most about 270 cycles against 1,280), so a write never follows read data on
the bus. The model leaves the readback FIFO out and lets it take every word. The controller
meets that by accepting a block read only when the FIFO has room for all its words.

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
     - ``tb/unit/sdram:capture_four``, ``tb/unit/sdram:long_capture``, ``tb_top:snapshot``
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
     - ``tb/unit/sdram:arm_during_readback``

Field update
~~~~~~~~~~~~

The flash model checks the update, the confirmation, the boot decision and the two settings
copies under a power loss at any step of a program, an erase or a save, and under an eth
reset. The board always comes back on some image, the image never erases a confirmed
primary, the restore always gives the last completed save, and an update that cannot be
reached always ends on the golden image. This holds for a host that updates in this order:

1. Erase the header block, then the blocks of the primary slot that the image needs.
2. Program the image, and check its CRC on the board with the CRC command.
3. Program the header, and read it back.
4. Reboot, and start a new session under the power-up rules above.
5. Before you confirm, check that the image register reads a primary image, that the build
   commit (``0x0001_0000``) is the one in the header, and that the CRC of the slot still
   matches. Then confirm, and read the status.

A host that erases the header after the slot can leave the header of the earlier image in
place across a power loss, and the new image would then run unconfirmed with no timer if
the build words matched. A host that confirms without the check of step 5 can confirm an
image whose block 0 was erased by the timer, and the next power-up then loads the golden
image.
