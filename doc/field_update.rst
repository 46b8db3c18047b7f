Field update, saved settings and identity
=========================================

You change the image, keep the tuning and give each board its addresses over the register
port, with no one at the board. The host tool ``tools/readout_flash.py`` does each of these
in one command. It speaks the register protocol of `Interface <interface.rst>`_ with one
request in flight, resends a request whose reply is lost, and follows the power-up rules
after every reboot. The flash map, the registers and the outcome of every command are in
the interface, section "Configuration flash".

Every command takes the board's IPv4 address. The tool waits 0.2 s for each reply
(``--timeout``) before it asks the board whether the request ran.

.. code-block:: text

   tools/readout_flash.py --board 192.168.1.100 status

``status`` prints the image role and reason, the confirmation time left, the identity and
where it came from, and which settings copy was restored at power-up. The reason is the one
found at power-up, so after a confirm it still reads not confirmed until the next reboot,
while the confirmed flag reads 1.

Updating the image
------------------

Build the update file with ``make flash-image`` from the release commit
(``build/flash-image/update.bin``, see `Configuration and dual boot
<configuration.rst>`_), then send it.

.. code-block:: text

   tools/readout_flash.py --board 192.168.1.100 update build/flash-image/update.bin

The tool erases the header block and the blocks of the primary slot that the image needs,
programs the image page by page, has the board compute the CRC of the slot and compares it
with the file, programs the header and reads it back. It then reboots the board, waits for
it to answer again, checks that the board runs a primary image with the build commit of the
file and that the slot's CRC still matches, and confirms the image. The outputs ramp down
before the reload and ramp up again after the good time, and the settings are restored in
between.

The image that ran before the reboot goes on answering until the device reloads, so the tool
counts the board as back only when its first query finds no request since power-up. Until
then it prints ``not reloaded yet``, for up to 60 s (``--back-within``). An image that does
not configure brings the board back on the golden image, and the tool then stops with
``confirm refused`` and the reason of the image register.

A new image that never answers is not confirmed. After 600 s it erases the first block of its
own slot and reboots, and the board comes back on the golden image, which you can update
again. ``update --no-confirm`` leaves the new image in this state on purpose. If the power
fails during an update, the tool stops with an error and the board comes back on the golden
image. Run the update again from the start.

At the typical program and erase times of the flash, an update of the 1.64 MB release
bitstream takes the times that `Interface timing budgets <timing_budgets.rst>`_ derives in
its section "Field update".

Saving the settings
-------------------

Tune the board, then save.

.. code-block:: text

   tools/readout_flash.py --board 192.168.1.100 save

The board writes every detector table field, the gains, the decimation, the timestream
destination and the snapshot selection into the older of its two settings copies. At the
next power-up it restores the newer valid copy before the outputs first ramp, with no host
action. A power loss during a save leaves the other copy, so the board comes back with the
settings saved before. A board whose copies are both invalid starts with empty tables, as
a new board does, and the settings status register says so.

Wait for restore done after a power-up before you write the table, because the restore
writes it. ``status`` prints ``restore running`` until then (``0x0005_004D`` bit 4), and
shows both copies as not valid until the restore has checked them.

Identity
--------

One image serves every board of a camera. Each board reads its MAC address, IPv4 address
and serial number from the identity block of its flash at power-up and after every eth
reset. A board with a blank or corrupt identity answers on the build's addresses
(02:52:44:00:00:01 and 192.168.1.100) and flags it, so connect only one such board at a
time.

.. code-block:: text

   tools/readout_flash.py --board 192.168.1.100 identity
   tools/readout_flash.py --board 192.168.1.100 identity --set 02:52:44:00:01:17 192.168.1.117 1017

The new identity takes effect at the next power-up or reboot. From then on the board
answers only on its new address, so give that address to the tool.

Programming a new board
-----------------------

At the factory, write the factory flash image ``build/flash-image/flash_image.bin`` into
the flash through JTAG with the vendor's programming tool or any SPI flash programmer. It
holds the primary and the golden copy of one release, the confirmed header, the jump to the
golden copy and blank settings and identity blocks. Power the board up on a network of its
own, where it answers on the build's address, give it its identity, reboot it, and check it
on its new address.

.. code-block:: text

   tools/readout_flash.py --board 192.168.1.100 identity --set 02:52:44:00:01:17 192.168.1.117 1017
   tools/readout_flash.py --board 192.168.1.100 reboot
   tools/readout_flash.py --board 192.168.1.117 status

``reboot`` returns as soon as the board has taken the command. The board answers again once
the device has configured, a few seconds later. Only JTAG can write the golden copy and the
top block afterwards.

Trying the tool on the simulated board
--------------------------------------

You can run every command of this guide against the top-level testbench instead of a board,
with the loopback address of the simulated board and a longer time-out. ``tb/top/sim_board.py`` builds the simulator as ``tb/top/run.py`` does, runs
``tb_top`` with its PHY driven through a named pipe, and passes the datagrams of the register
port between the tool and the simulated PHY.

.. code-block:: text

   tb/top/sim_board.py
   tools/readout_flash.py --board 127.168.1.100 --timeout 2 status
   tools/readout_flash.py --board 127.168.1.100 --timeout 2 update build/sim_board/update.bin

The simulated board answers on the loopback address 127.b.c.d for its IPv4 address a.b.c.d,
so it moves from 127.168.1.100 to 127.168.1.117 with the identity of the examples above.
Every reboot starts a new simulation on the flash contents that the last one left, with the
image that the boot model of the testbench finds there. The contents are kept in
``build/sim_board/flash.txt`` across reboots, power cycles and restarts of the server.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option or signal
     - Effect
   * - ``--flash FILE``
     - Loads a binary flash image (``flash_image.bin``) or a contents file at the first
       power-up. Without it the server keeps the last contents, or starts a new folder on
       its stand-in factory image.
   * - ``--image FILE``
     - Adds a bitstream or update file that configures. Any other image in the primary slot
       counts as one that does not configure, and the board comes up golden.
   * - ``--address A``
     - Answers on loopback address ``A`` whatever the board's address.
   * - ``--folder F``
     - Keeps the stand-ins, the contents and the logs in ``F`` (``build/sim_board``).
   * - ``kill -USR1``
     - Cycles the power.
   * - Ctrl-C, ``kill -TERM``
     - Powers the board off. The flash contents are written as the simulation ends.

The folder holds stand-in images of 4,096 bytes in the formats of ``make flash-image``: the
factory image ``flash_image.bin``, with a primary and a golden copy, and the update file
``update.bin`` of a third image. Every image of the testbench reports the build commit
0x12345678, which the stand-in headers carry.

The simulation runs at about 90 us of board time per second, so a reply takes about 0.1 s
and the default time-out of 0.2 s is too short while the board is busy. Use
``--timeout 2``. A save takes about 2 minutes, and an update of the stand-in, with its
reboot and confirm, 2 to 3 minutes. The flash program and erase times are scaled down (page
20 us, sector 60 us, block 120 us), and a second of the confirmation timer lasts 50 us
(``--second-cycles``), so its 600 s take about 6 minutes. The configuration of the device
after PROGRAMN is not simulated, and the board answers about 1 s after the reload.

``tb/top/sim_board_check.py`` starts the server, runs ``status`` and ``reboot`` through the
tool, and checks what it prints.
