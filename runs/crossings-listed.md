# Every crossing of the routed design listed

| field | value |
|---|---|
| command | `make crossings SEED=1 PNR_DIR=<routed b59f2d5>/pnr/seed1 COMMIT=b59f2d5` |
| commit | table and clock plan of 4f8e7a9, routed design of b59f2d5 (clean tree), seed 1 |
| tools | nextpnr-ecp5 0.11.1, Python 3.11.7, Project Trellis timing database for speed grade 8 |
| options | none |
| run time | 2.7 minutes |
| result | passed: 73 of 73 lines within their limits, every arrival equal to nextpnr's report, no unlisted crossing |

The previous run found five crossings of the routed design in no row of the clock plan. Each
was read in the RTL and added as X38 to X42, with a line in `flow/crossings.csv`. None of them
is unsafe as built, so the RTL is unchanged.

| crossing | from, to | synchronizer | why it is safe | limit (ns) | routed (ns) |
|---|---|---|---|---|---|
| X38 MDIO level | pin to eth | two flops | a read bit is taken 61 eth cycles after the MDC edge that the PHY answers and 3 before the next | 24 | 3.19 |
| X39 LED status | local to eth | two flops per LED | independent levels that drive only the LEDs | 8 | 1.35 |
| X40 eth_rx reset request | eth to eth_rx | three-flop reset synchronizer on RXC | asserted at once, released on RXC, held while RXC is absent | 8 | 1.43 |
| X41 eth_rx ready | eth_rx to eth | two flops | status bit, gated by the request in eth | 8 | 1.43 |
| X42 receive error counts | eth_rx to eth | two flops | 2-bit Gray counts that step at most once every two RXC cycles, counted modulo 4 | 8 | 1.23 |

X19 also carries the power-on reset into dsp, sdram and eth_rx, and the local PLL lock into
eth, sdram and eth_rx. Its row now names those domains.

```
crossings: X38 MDIO level: 3.187 ns largest, 2.785 ns smallest, 1 pins
crossings: X39 LED status: 1.353 ns largest, 0.803 ns smallest, 3 pins
crossings: X40 eth_rx reset request: 1.428 ns largest, 1.063 ns smallest, 4 pins
crossings: X41 eth_rx ready: 1.432 ns largest, 1.205 ns smallest, 1 pins
crossings: X42 receive error counts: 1.234 ns largest, 0.817 ns smallest, 6 pins
crossings: 73 of 73 lines passed, 0 problems, table in build/crossings/listed/crossings.txt
```

| | lines | problems | unlisted crossings |
|---|---|---|---|
| before (31d2b51) | 68 | 10 | 5 |
| after (4f8e7a9) | 73 | 0 | 0 |

To show that a missing line fails, the X42 line was removed from a copy of the table:

```
crossings: FAILED: X42 is in the crossing table but has no line in the cell table
crossings: FAILED: unlisted crossing from u_ethernet.core.receive.crc_error_count ($glbnet$rgmii_rxc$TRELLIS_IO_IN) to u_ethernet.core.error_sync.first ($glbnet$clk_eth), 2 pins
crossings: 72 of 72 lines passed, 4 problems, table in build/crossings/missing-line/crossings.txt
```

Two points of X39 and X40 are worth knowing. Flags 0 and 1 of the fault state machine are
ORed in local ahead of the LED synchronizer, so a change of both in one local cycle can show
as a pulse of one eth cycle on an LED. The eth_rx reset request is an OR of an eth flop and
`local_domain_reset` in front of an asynchronous reset. It can glitch only low, and only while
the reset is asserted, which the three-flop synchronizer absorbs.

Not checked: seed 2 and any commit after b59f2d5, which has not been placed. The MDIO bound
rests on the PHY's output delay of at most 300 ns after MDC rises, which no board result
confirms.
