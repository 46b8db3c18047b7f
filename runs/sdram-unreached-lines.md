# Unreached lines of the snapshot capture and the SDRAM controller

| field | value |
|---|---|
| command | `bash tb/unit/sdram/run.sh`, `make lint`, `make ooc UNIT=snapshot_capture`, `make ooc UNIT=sdram_controller OOC_FREQUENCY=133` |
| commit | 9948b7b (branches removed, new case), 01ee9fc (read burst size registered) |
| tools | Verilator 5.046, Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 |
| options | out of context with `--placer static`, seed 1 |
| run time | unit 40 s, each out-of-context run about 30 s |
| result | unit 98 of 98 at both commits, lint clean, snapshot_capture 180.41 MHz against 160, sdram_controller 186.71 MHz against 133 |

The coverage record of the release names lines of `snapshot_capture` and `sdram_controller`
that no top-level case reached. Each was traced to its cause.

`snapshot_capture` took the samples of a module-0 frame start when `sample_valid` came in the
cycle of `frame_start` or the one after it. In the image `sample_valid` rises only at slot 5
and `frame_start` only at slot 1, two cycles after the slot-5 sample that opens module 0's
engine window, so neither branch can run unless the slot counter jumps, which the sticky
slot-alignment status reports. The branches are removed. The unit testbench had presented
`frame_start` together with `sample_valid`, which the image never does, and now presents it
at slot 1. The captures of the unit testbench still match word for word with the start frame
that the registers report.

`sdram_controller` waited for write recovery in its closing state when `T_WR` was above two
cycles. `T_WR` is a local parameter of 2, so the branch is removed and an elaboration error
now stops a build with another value. The branch that closes an opened row with no column
command is reachable. The coverage record gives it as lines 340 to 343, and in be7c087 it is
lines 344 to 347 (the coverage data of the release marks 344 to 347 unhit). A flush of the
readback FIFO during tRCD clears the block read, and so does a flush of the capture FIFO by a
dsp reset for a page. The new case `cancel_at_activate` raises an eth reset in 1 ns steps
after a block read request reaches the sdram side until the branch runs:

```
case cancel_at_activate: an eth reset closes the readback FIFO between the activate and the read
  activate closed unused with the eth reset 0 ns after the request reached the sdram side
PASS cancel_at_activate reached (1 activates closed unused)
PASS block read after the cancelled activate whole (status 0, 256 words)
```

With the cancel tied off in a copy of `snapshot_memory` the case fails, as it should:
`FAIL cancel_at_activate reached (0 activates closed unused)`, 97 passed, 1 failed.

At 9948b7b the controller reached only 129.00 MHz against 133 out of context, with the same
cell counts as at 5bfdeb3 (137.04 MHz). Its worst path ran from the block read's address
through the words left in the page, their minimum with the words left in the read and a
subtraction of that minimum, 7.75 ns with 3.12 ns of logic. 01ee9fc registers the minimum
when the row is activated, two cycles before the column command. Only a cancel changes the
block read in between, and then no read is issued.

| figure | be7c087 | 5bfdeb3 | 9948b7b | 01ee9fc |
|---|---|---|---|---|
| `sdram_controller` at 133 MHz (MHz) | 139.20 | 137.04 | 129.00 | 186.71 |
| LUT4, CCU2C, FF | 338, 65, 209 | 340, 65, 209 | 340, 65, 209 | 354, 65, 218 |
| `snapshot_capture` at 160 MHz (MHz) | 179.5 (release record) | | 180.41 | |

Not run: a case in which a dsp reset flushes the capture FIFO during tRCD of a page burst,
the top-level coverage build at these commits, and `run.sh long`.
