# Line coverage of the flash logic

| field | value |
|---|---|
| command | `python3 tb/top/run.py CASE --coverage --build build/coverage` for `flash_map`, `flash_confirm`, `flash_restore` and `flash_resets`, then `verilator_coverage --write` and `--write-info` and `flow/coverage_report.py --info` |
| commit | c87ff74 (tree clean but for the test plan) |
| tools | Verilator 5.046 (`--binary --timing --coverage-line`), verilator_coverage 5.046, Python 3.11.7 |
| data merged | the four cases above from this run, and `flash_update`, `flash_update_stopped`, `flash_transport`, `flash_power_loss`, `flash_identity` and `flash_reboot` from the coverage stage of the release 1.2 run (the four flash files have not changed since) |
| result | every check of the four cases passes, 32 of the 42 flash lines that release 1.2 missed are now hit, 10 stay uncovered |

The coverage stage of release 1.2 missed 42 lines of the flash logic. Most of them answer a
host request that no case sent: a write of an operand or a command while a command runs, an
unknown code, a confirm on the golden image, a write to a read-only register, a CRC of no
bytes, a second confirm and a confirm without a header. Others need a board event that no
case made: a save or settings erase before the power-up restore is done, an eth or sdram
reset during the restore, and a flash that stays busy past its time-out.

The cases were extended from the interface's rules (sections "Flash space", "Power-up" and
"Where requests meet"), and the flash model got a `+flash_slow` option that stretches one
chosen program or erase, to stand for a worn part. The test plan, section "Line coverage",
lists every line with the case that reaches it or the reason it stays uncovered.

Each new check was seen to fail once, in a copy of the tree with its expected value changed
and run on a simulator built from the same sources (not committed): 9 checks of `flash_map`, 4 of the third
power-up of `flash_confirm` (the programs and erases of the run among them), 6 of the third
power-up of `flash_restore` and 1 of `flash_resets`, each failing with the value that the
good run accepts.

| file | lines | hit in release 1.2 | hit now |
|---|---|---|---|
| `flash_registers.sv` | 261 | 244 | 261 |
| `flash_access.sv` | 178 | 176 | 178 |
| `flash_boot.sv` | 315 | 301 | 309 |
| `flash_settings.sv` | 400 | 391 | 396 |

| case | checks before | checks now | board time before | board time now | wall clock now |
|---|---|---|---|---|---|
| `flash_map` | 96 | 105 | 130,000 samples | 140,000 samples | 207 s |
| `flash_confirm` | 135 | 138 | 410,000 samples | 420,000 samples | 631 s |
| `flash_restore` | 168 | 174 | 1,390,000 samples | 1,430,000 samples | 2,174 s |
| `flash_resets` | 44 | 45 | 580,000 samples | 580,000 samples | 878 s |

The report of the merged data lists the lines still missed:

```
rtl/flash/flash_boot.sv: 6 lines
  449-453          flash_boot, elsif at 449: if (role_golden) begin
  533              flash_boot, if at 532: else if (wait_timer == WAIT_BITS'(REPLY_WAIT_CYCLES - 1))
rtl/flash/flash_settings.sv: 4 lines
  675-676          flash_settings, elsif at 675: if (read_failed)
  678              flash_settings, if at 677: else if (!crc_good || !copy_good)
  687              flash_settings, case at 687: default: state <= START;
```

Lines 449 to 453 of the boot engine, 675 and 676 and 687 of the settings engine cannot be
reached by any input, and line 533 of the boot engine only by a transmitter that never sends
a reply. Line 678 needs a page that does not program as sent and a whole save with its
read-back, about 200,000 samples more than any case has room for.

In the third power-up of `flash_restore` the eth reset came at sample 174,766, after the
first table word had been restored, and the restore wrote that word again. The sdram reset
came at sample 285,680 and held the snapshot writes until it ended. The first ramp moved
from sample 276,377 to 317,945 (15,899.9 us after power-up). The snapshot select and length
read back 1 and 0x8000, the values of copy A, which are also their reset values, so the
check shows that the restore finished and not that it wrote them.

The wall clock times were taken beside seven other simulations on a 15-core machine, and the
release run's coverage stage took 174, 661, 2,069 and 915 s for the same cases.

## What was not run

`make coverage` over all 37 cases was not run again, so the totals of the whole design are
those of release 1.2 with the hit counts above in place of the flash rows. The six flash
cases that did not change were not run again. The first run of `flash_confirm` failed one
new check, because the programs check also took the model's "done program" lines; the
third power-up was run again with the check fixed (49 of 49) and the figures above are from
that run.
