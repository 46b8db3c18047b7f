# Full-size field update through the flash logic

| field | value |
|---|---|
| command | `make flash-full` (`tb/unit/flash_full/run.sh full`), and `python3 tb/unit/flash_full/full_update.py --times typical --plant program` for the planted byte |
| commit | 3918d1f for the typical and maximum runs, 80abfa8 for the planted runs (the runner's messages and pipe opening changed between them, not its checks) |
| tools | Verilator 5.046, Python 3.11.7 |
| options | seed `+verilator+seed+5`, status read every 20 us (the default of `Flash`), both sets of flash times side by side |
| run time | 564 s at the typical times (515 s and 49 s for the two power-ups), 4,895 s at the maximum times (4,857 s and 38 s), both side by side on a shared machine, at 13 to 28 ms of board time a second |
| result | passed at both sets of flash times, 28 passed, 0 failed; the planted byte fails the board's CRC |

The testbench `tb/unit/flash_full` places `flash_top`, built from the files of
`flow/rtl_files.f` with the release parameters (600 s confirmation time, 4 s busy time-out,
2 ms and 1 ms reboot waits), beside the top level's flash model `tb/top/spi_flash.sv`. That
model was chosen over `tb/unit/flash/spi_nor_model.sv` because it loads and saves its
contents across power-ups in the format of the boot model, takes the program and erase
times as plusargs, and flags the same violations as in every top-level case. The host
runs `Flash.update`, `Flash.reboot` and `Flash.confirm_update` of `tools/flash_client.py`
unchanged. Its link hands the operations of each request through a named pipe to the flash
port of the simulation, at the bridge's 4,096-cycle time-out, and answers the
last-sequence query and the build commit itself. The SPI clock is the design's 125/6 MHz.

Each power-up is a new simulation. The first runs the golden image on the factory contents
of `flash_cases.initial_contents` (golden copy, jump record and identity, primary blank) and
updates the 1,719,664-byte stand-in of `tb_flash_update_full`, whose slot is 1,719,920 bytes
with its pad. The second runs the primary image on the contents that the first left at the
reload, and confirms it. The board's DSP side is replaced by a model in which the combs read
zero 0.79 ms after the outputs are held (the ramp-down and the 4,800 quiet samples of the
interface), and each reply leaves 2 us after the end of its request. The reboot time below
is therefore set mostly by those two figures.

```
flash_full: typical: pass: update: 1719920 bytes in 6719 pages, board CRC 83dcc7e8 equals the file's
flash_full: typical: pass: PROGRAMN fell 0.800 ms after the reboot request
flash_full: typical: pass: power-up 2: image register 129, primary with reason 2, header valid, timer running with 600 s left
flash_full: typical: pass: confirm: board's CRC of the full slot equals the header's, confirm done
flash_full: typical: pass: every byte of the slot equals the image, 1719920 bytes and 1425808 blank (0 differ)
```

## Board time of each phase

The times run from the first request of a phase to the last status read that ends it, with
no network and no host turnaround. Erase is the header block and the 27 blocks of the slot.
Program is 6,718 pages, because the first page of the slot holds only the 0xFF pad and is
left out. Header is its program and read-back. Reboot runs from the reboot request to
PROGRAMN. Confirm is the board's CRC of the whole slot and the confirm command.

| Phase | Typical flash times (ms) | Maximum flash times (ms) |
|---|---|---|
| Erase, 28 blocks | 4,200.5 | 56,000.1 |
| Program, 6,718 pages | 3,386.6 | 20,902.3 |
| CRC of the slot | 660.5 | 660.5 |
| Header | 0.61 | 3.21 |
| Update, erase to header | 8,248.3 | 77,566.1 |
| Reboot | 0.79 | 0.79 |
| Power-up reads, to the image register | 0.029 | 0.029 |
| Confirm, CRC and command | 660.9 | 663.5 |

## Flash side of each command

The time runs from the command write to the fall of busy in the register block, so it
holds the SPI transfer, the write enable and the status polls of the access layer.

| Command | Typical flash times | Maximum flash times |
|---|---|---|
| Program page | 0.5013 ms (0.1013 ms on the SPI bus, then 0.4 ms) | 3.1016 ms |
| Erase block | 150.003 ms | 2,000.003 ms |
| CRC | 660.451 ms for 1,719,920 bytes, 0.3840 us a byte | 660.451 ms |
| Read page | 0.0999 ms | 0.0999 ms |
| Confirm (header read and a 4-byte program) | 0.417 ms | 3.017 ms |

These can replace the assumed figures of the field update budget in the timing budgets,
section "Field update". That budget counts 6,412 pages and 26 blocks of the slot for 1.64 MB.
The stand-in of the release size needs 6,718 pages and 27 blocks, because the slot is
1,719,920 bytes and the host erases every block that it touches.

## Planted byte

With `--plant program` the host changes one byte in the middle of the slot in the flash
model after the last page is programmed, behind the controller's back. The board's CRC then
differs from the file's, `Flash.update` stops before the header, and the full-size run at
the typical times fails with 3 passed and 2 failed after 522 s. On the
70,000-byte case at the scaled times two more plants fail as they should. A byte changed
after the board's CRC (`--plant slot`) makes the boot model load the golden image, which
reports reason 4. A byte changed after the power-up (`--plant confirm`) makes the confirm
refuse on the slot's CRC.

```
flash_full: typical: host: byte 0d1f38 of the slot changed behind the controller
flash_full: typical: host: update: CRC on the board 60834a7b, of the file 83dcc7e8
flash_full: typical: FAIL: update stopped: image CRC 60834a7b on the board, 83dcc7e8 expected
flash_full: scaled: FAIL: power-up 2: boot model loads golden (image at 0 not loadable, jump to 340000 holds golden.bit)
flash_full: scaled: FAIL: confirm refused: confirm refused: slot CRC 26b3dae3 on the board, cb0b59c3 in the header
```

`make unit` runs the same testbench on a 70,000-byte image (`tests/cases/flash_full_short.json`)
at the scaled flash times of the top-level cases: 14 checks in about 15 s.

## Not checked

The register bridge, its sequence numbers and resends, and the network are not in this
testbench, so the page request's 42.5 us on the board and the host's turnaround are not in
the phase times. The device's configuration after PROGRAMN (5.5 s at the default master
clock in the budget) is not simulated. The boot engine reads the header, the confirmation
word and the first word of the slot at power-up, not the whole slot, so the full-length
check of the slot at the second power-up is the confirm's CRC. The settings restore ran on
blank copies only. The release's own `build/flash-image/update.bin` was not run, because no
`make flash-image` has run on this design; `make flash-full FLASH_UPDATE=...` takes it.
