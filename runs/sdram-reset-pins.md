# SDRAM pins through an sdram reset

| field | value |
|---|---|
| command | `bash tb/unit/sdram/run.sh`, `make lint`, `make pack`, `make ooc UNIT=sdram_controller OOC_FREQUENCY=133` |
| commit | 5bfdeb3, and be7c087 with the testbench of 5bfdeb3 for the failing run |
| tools | Verilator 5.046, Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 |
| options | none |
| run time | unit 40 s, synthesis 349 s and pack 51 s, out of context 30 s |
| result | unit 95 of 95 (93 of 95 on be7c087), lint clean, pack passed, controller 137.04 MHz against 133 |

In the coverage build of `tb_top:snapshot` the SDRAM model flagged a hold violation when the
forced sdram reset met a burst. The sdram reset rises asynchronously, and it cleared the
controller's command registers and the SDRAM I/O registers at once, between two `clk_sdram`
edges. A pin could then change inside the hold time of the SDRAM, and a command register
caught in mid-change could hold a mixture of two commands.

The snapshot memory now takes `sdram_reset` through two `clk_sdram` flops (initialized to 1)
and gives the result to every register of its sdram side, so all of them enter and leave the
reset on clock edges. The command registers and every SDRAM I/O register reset
synchronously, one edge after the rest of the domain, so the logic that feeds them has
settled at its reset values before they take theirs. From the third edge after the reset
rises the pins show deselect with CKE low, DQM high and DQ released. The ports of the sdram
side take the same retimed reset, so none accepts a transfer while the logic behind it is
in reset.

`tb/unit/sdram` gained a monitor that counts every change of the DUT's SDRAM outputs that
does not fall on a `clk_sdram` edge, and the sdram reset now lands 0.95 ns after an edge in
a write burst (`sdram_reset`) and in a read burst (new case `sdram_reset_read`). With the
testbench of 5bfdeb3 and the RTL of be7c087:

```
  sdram pins changed 0.950 ns after a clk_sdram edge
FAIL sdram_reset pins change only on clk_sdram edges (1 changes between edges)
  sdram pins changed 0.950 ns after a clk_sdram edge
FAIL sdram_reset_read pins change only on clk_sdram edges (1 changes between edges)
93 passed, 2 failed
```

and with 5bfdeb3:

```
PASS sdram_reset pins at deselect, CKE low, DQM high and DQ released from the third edge
PASS sdram_reset pins change only on clk_sdram edges (0 changes between edges)
PASS sdram_reset_read pins change only on clk_sdram edges (0 changes between edges)
95 passed, 0 failed
```

Lint flags the retimed reset as used both synchronously and asynchronously
(SYNCASYNCNET). That is the intent, and the warning is waived at its declaration.

`make pack` of 5bfdeb3 passes, and the packed design keeps every SDRAM register in its I/O
cell, now with a synchronous LSR. `flow/check_io_cells.py` checks only the DAC and ADC pins
(144 of 144), so the SDRAM cells were read from `build/pack/packed.json`:

| pins | I/O logic mode | reset mode | count |
|---|---|---|---|
| `sdram_a`, `sdram_ba`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_cke` | output register | LSR_OVER_CE | 20 |
| `sdram_dq` | output and input register | LSR_OVER_CE | 32 |
| `sdram_clk` | ODDRX1F | | 1 |

| figure | be7c087 | 5bfdeb3 |
|---|---|---|
| pin changes between edges, write burst reset | 1 | 0 |
| pin changes between edges, read burst reset | 1 | 0 |
| `sdram_controller` out of context at 133 MHz | 139.20 MHz, 338 LUT4, 209 FF | 137.04 MHz, 340 LUT4, 209 FF |

The top-level cases `short`, `snapshot` and `resets` pass on 1d106c9, whose RTL is that of
3be00ca with the pin clock at 6.0 ns (`python3 tb/top/run.py short snapshot resets`: 60, 61
and 67 checks, SDRAM model `0 violations, 11264 words written, 729 refreshes` in
`snapshot`). The coverage build of `snapshot` (`python3 tb/top/run.py snapshot --coverage`)
passes with 61 checks and 0 violations on 1d106c9, and it also passes on be7c087 with
`0 violations, 11366 words written`. The hold violation of the release coverage run was
therefore not reproduced at the top level. The SDRAM model there ignores its pins while its
`reset` input, the top level's `sdram_reset`, is high, and that input rises in the same time
step as the pins of be7c087 change, so its hold check depends on the order of events. The
unit check above is the one that fails on be7c087 every time.

`make fourstate` on the RTL of 3be00ca passes 36 of 36 in Icarus (2,293 s), with every SDRAM
pin known from 0 us, before the first release of the sdram reset at 163.86 us.

Not run: the top-level case with an sdram reset inside a read burst and inside a write
burst. The metastability of the first retiming flop is not simulated. Place and route of the
whole image was not run.
