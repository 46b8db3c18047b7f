# Field update guide tried on the simulated board

| field | value |
|---|---|
| command | `tb/top/sim_board.py` (three servers: `build/sim_board`, `--folder build/sim_board_new --flash build/sim_board/flash_image.bin`, `--folder build/sim_board_unconfirmed --address 127.0.0.3`), then `tools/readout_flash.py --board <address> --timeout 2 <command>` for every command of "Field update, saved settings and identity"; `python3 tb/top/sim_board_check.py`; `python3 -m pytest flow/tests/test_readout_flash.py flow/tests/test_flash_host.py` |
| commit | tools of cd4dfeb with the late-reply fix for the rows up to the first update, 75664af (tool) and 16f2698 (server) from the third update on, a0cfe1e for the guide |
| tools | Verilator 5.046, Python 3.11.7 |
| options | `+verilator+seed+5`, `-GFLASH_SECOND_CYCLES=6250` (a 50 us second), flash page 20 us, sector 60 us, block 120 us, stand-in images of 4,096 bytes (update file 4,372 bytes) |
| run time | 90.25 us of board time per second of wall time (Verilator's report at power-off, with the machine's load average at 12 to 14) |
| result | every step of the guide ends as the guide now says; the first tries showed two faults of the tool, one of the server and seven places where the guide misled |

The simulated board is `tb_top` in a single pass with the hash ADC codes, its PHY schedule a
named pipe, as in the flash cases. `tb/top/sim_board.py` frames each datagram from the tool
with the board's MAC and IPv4 address, writes it into the schedule, steps the simulation by
2 us of board time and sends every register reply back from the board's loopback address
(127.b.c.d for a.b.c.d). When the flash model notes the reload, the server stops the
simulation, asks the boot model which image the contents load, and starts the next power-up
on them. A power cycle or a power-off ends the simulation through a new `finish` line of the
PHY schedule, so the flash model writes its contents as it ends. That line is the only change
to the testbench, and no existing schedule uses it.

The tool counted a board as back from a reboot as soon as any query was answered. The image
before the reboot goes on answering until PROGRAMN falls, up to 0.79 ms of board time after
the reply to the reboot (ramp down and 4,800 quiet samples), so the first update's session
after the reboot began on the old image: it read that image's status, started the slot's
CRC there, and lost a poll in the reload. A board answers in the same window, so the update
would have stopped at the reload with `board powered up while request N was unanswered`, or
with the confirm refused by a golden image, and the new image, never confirmed, would have
erased itself after 600 s. The tool now takes a board as back only
when its first query answers status 1 (no request since power-up), which the interface's
reboot rules give, and prints `not reloaded yet` until then. The third update shows it seven
times before the new image answers. A second update, with the server fixed and the tool not
yet, happened to find the new image at its first query and passed.

```
readout_flash: update: header written after 53 s, rebooting
readout_flash: session on port 44678: last executed 1628533823, numbering from 1628533824
readout_flash: not reloaded yet: the board has executed request 1628533823 since its last power-up
readout_flash: session on port 34914: no request since power-up, numbering from 1628533824
readout_flash: image: role primary (primary, not confirmed), confirmed 0, timer running with 598 s left, header valid
readout_flash: update: confirmed
```

In the same first update, the poll lost in the reload sat in the server's socket and went to
the new simulation as its first request, so the tool never saw the power-up. The server now
drops every datagram that arrives while the device loads, as the board's PHY would. The
other tool fault showed on the first save with the default time-out of 0.2 s: each poll's
reply came late, and the next exchange took the late reply of the request before it as its
own answer and gave up at once, so twelve queries failed although the board answered all of
them. `UdpLink` now waits for the reply with the sequence number it sent. Both tool faults
have a unit test in `flow/tests/test_readout_flash.py` that fails on the tools of cd4dfeb (2
failed) and passes on 75664af (2 passed). `readout_flash.py` was not executable, so the
guide's command line gave `Permission denied`.

| Step of the guide | Command | Output (short) | Guide before | Guide now |
|---|---|---|---|---|
| Status | `status` | primary, confirmed, identity build defaults (blank), no copy restored, 0.45 s | matched, but `Permission denied` before the mode fix | matches |
| Identity | `identity` | the same lines as `status` | matched | matches |
| Set identity | `identity --set 02:52:44:00:01:17 192.168.1.117 1017` | identity written, in use after the next reboot, 4.6 s | matched | matches |
| Save | `save` | copy A valid, sequence 1, 114 s; with `--timeout 0.2` the save ran but the tool stopped with `no answer to the last-sequence query` | no word on the time-out | `--timeout` named, 2 s on the simulated board |
| Power-up, restore | `kill -USR1`, `status` on both addresses | old address silent, new one answers; `restore running` with both copies not valid, 60 s later restored copy A | did not say that the board moves to its new address, or how to see restore done | says both |
| Update, first | `update build/sim_board/update.bin` | confirmed after 125 s, but the checks before the confirm began on the old image | "waits for it to answer again" not true of the tool | tool fixed, guide says what it waits for |
| Update, fixed tool | same | 7 times not reloaded yet, primary not confirmed with 598 s left, slot CRC 089cc93a, confirmed, 122 s | | matches |
| Status after confirm | `status` | reason still "primary, not confirmed" with confirmed 1 | not explained | explained |
| Power loss in an update | `update`, `kill -USR1` while programming | tool stops with `board powered up while request 1628535268 was unanswered`; golden, "primary slot did not configure", header not valid; second update confirmed after 137 s | matched, without the error | the error named |
| Image that does not configure | `update build/trial/unknown_update.bin` (not loadable) | golden, reason 4, `confirm refused: the board runs the golden image`, 64 s | not said | said |
| Unconfirmed image | `update --no-confirm`, then `status` | timer ran out at 30.96 ms of board time; golden, "primary slot blank"; updated again and confirmed in 82 s | matched | `--no-confirm` named |
| New board | `--flash flash_image.bin`, `status`, `identity --set 02:52:44:00:01:18 192.168.1.118 1018`, `reboot`, `status` on 127.168.1.118 | primary confirmed, blank identity; `reboot started` after 0.24 s; identity from the flash at the new address | no command for the reboot, no word that it returns at once | commands and the check given |
| Check | `tb/top/sim_board_check.py` | 11 passed, 0 failed, 13 s with the simulator built (8 passed before the reboot was added) | | |
| Check, replies sent to the wrong port | same, on a planted copy of the server, before the reboot was added | 3 passed, 5 failed | | |
| Check, reload not noticed | same, on a planted copy of the server | 9 passed, 2 failed | | |
| `flash_update` with the `finish` line in the PHY | `tb/top/run.py flash_update` | 96 passed, 0 failed, 53 s for its second power-up | | |

Not tried: the release bitstream of 1.64 MB and a flash image from `make flash-image`, since
no routed design of release 1.2 exists; the update times of the guide's budget, since the
flash times are scaled; lost, duplicated or reordered datagrams, which the loopback does not
make; a save of a tuned table, since the tool writes no table and the save copied reset
values; the device's configuration time after PROGRAMN, which the simulation leaves out (the
new board answers about 1 s after the reload); more than one host; an eth reset during a
command. The simulation's board time is not tied to the wall clock, so the times above are
the server's and say nothing about a board.
