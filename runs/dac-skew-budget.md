# DAC skew check against the budget's assumed terms

| field | value |
|---|---|
| command | `make pnr SEED=1`, then `bash flow/pnr.sh 1 --checks-only` with the settings of `make pnr`; `make flow-test` |
| commit | e4368aa for synthesis and place and route, 0140113 for the checks run again and for `make flow-test` |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, pytest |
| run time | synthesis 179 s, place and route with its checks 2137 s, flow tests 89 s |
| result | every check of the stage passed, the DAC pins with 0.000 ns of routed spread against 0.93 ns over all buses and 0.23 ns within a bus |

The DAC pin walk used to compare the routed clock-to-pin spread alone with the 2.0 ns limit
over all buses and the 1.0 ns limit within a bus. The budget charges 1.07 ns of the 2.0 ns to
assumed terms (clock tree skew between banks, output register and buffer range, board), so a
routed spread of 1.5 ns passed while the spread at the pins then reached 2.57 ns.

The check now reads the limits and the assumed terms from the spread table of the DAC buses
budget in the interface timing budgets and holds the routed spread to what they leave. Within
a bus the terms are those of one bank and one bus, 0.77 ns, which leaves 0.23 ns. The check
fails when the table, its limit row or one of the three terms is missing, when a figure is not
a number, or when the table's own sums do not match. The pnr stage now takes the budget
document as an input, so a change of a figure runs the check again.

```
dac_skew: one bus: limit 1.00 ns less assumed 0.20 + 0.37 + 0.20 ns leaves 0.23 ns routed
dac_skew: all buses: limit 2.00 ns less assumed 0.50 + 0.37 + 0.20 ns leaves 0.93 ns routed
dac_skew: 136 of 136 DAC pins timed
dac_skew: all        0.400     0.400    0.000   0.930
dac_skew: passed, table in build/pnr/seed1/dac_skew.txt
```

Every clock met on seed 1 (dsp 136.72 MHz against 120.00 MHz, eth 135.10 MHz against
125.00 MHz, dac 126.53 MHz against 40.00 MHz) with no hold violation. Every pin has 0.300 ns
of clock route and 0.100 ns to the pad, as on the earlier routed designs.

| routed spread | full limit, old comparison | routed limit, check now |
|---|---|---|
| 0.000 ns over all buses, seed 1 | passes (2.0 ns) | passed (0.93 ns) |
| 0.93 ns over all buses, synthetic | passes (2.0 ns) | passed (0.93 ns) |
| 0.94 ns over all buses, synthetic | passes (2.0 ns) | failed (0.93 ns) |
| 1.5 ns over all buses, synthetic | passes (2.0 ns) | failed (0.93 ns) |
| 0.23 ns within bus 2, synthetic | passes (1.0 ns) | passed (0.23 ns) |
| 0.24 ns within bus 2, synthetic | passes (1.0 ns) | failed (0.23 ns) |

The synthetic rows are the cases of `flow/tests/test_dac_skew.py`, which feed the comparison
pin delays of their own. The old comparison was not run again on them. With the new check's
comparison pointed back at the full limits in a copy, the 0.94 ns, 1.5 ns and 0.24 ns cases
failed their tests and the other 20 passed. On the routed design of seed 1, the check run
inside nextpnr on a copy of the budget without the board row stopped with status 1:

```
dac_skew: FAILED: budget /tmp/skewprobe/budget-no-board.rst: row "Board trace mismatch" found 0 times, expected once
```

`make flow-test` passed 104 tests, 23 of them for this check. Seeds 2 to 4 were not run. The
routed spread cannot show a real failure because nextpnr gives every pip of the primary clock
network the same delay, so the failing cases are synthetic. The assumed terms and the two
limits are not checked against any data sheet or board.
