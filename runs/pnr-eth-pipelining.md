# Complete image with the Ethernet-side pipelining, seeds 1 and 2

| field | value |
|---|---|
| command | `make synth`, then `make pnr SEED=1` to `SEED=4` side by side, in a clean worktree |
| commit | 5586a68 (clean tree), which holds the registered Ethernet-side decodes of 137e94c and 6bfedc7 |
| tools | Yosys 0.69, nextpnr-ecp5 0.11.1 |
| options | `--placer static`, router1, `--pre-place flow/floorplan.py`; no `--timing-allow-fail` |
| run time | synthesis 6 min; routing 39 min (seed 1) and 33 min (seed 2) on a machine loaded to about 18 of its 15 cores; seeds 3 and 4 were stopped in placement to free the machine |
| result | seed 1 failed (sdram 98.67 MHz against 100); seed 2 met every clock; 0 hold violations on both |

| clock | target (MHz) | b59f2d5 seed 1 | 5586a68 seed 1 | 5586a68 seed 2 |
|---|---|---|---|---|
| dsp | 120 | 128.02 | 130.74 | 122.20 |
| eth | 125 | 135.80 | 149.37 | 149.50 |
| eth_rx (RXC) | 125 | 180.21 | 183.12 | 187.90 |
| sdram | 100 | 129.27 | 98.67 (fail) | 120.88 |
| adc_bit | 140 | 177.46 | 159.01 | 164.66 |
| dac | 40 | 108.78 | 103.61 | 100.18 |
| local | 25 | 131.91 | 127.00 | 132.68 |

The registered decodes raised eth from 135.8 and 127.8 MHz to 149.4 and 149.5 MHz.

Seed 1 missed the sdram clock on the capture FIFO's read loop. Its two block RAMs were left to
the placer and landed 41 tiles apart (X28/Y70 and X69/Y82), and the loop from the FIFO head
through the controller's pop back to the head register's clock enable crossed that gap twice:

```
Info:   clk-to-q  0.40  0.40 Source u_snapshot.u_capture_fifo.read_data_TRELLIS_FF_Q_29.Q
Info:    routing  2.52  2.91 Net u_snapshot.capture_head[32] (80,85) -> (27,85)
Info:    routing  1.01  5.75 Net u_snapshot.controller_pop (27,89) -> (34,85)
Info:    routing  2.15  10.14 Net u_snapshot.u_capture_fifo.load_output (48,81) -> (82,85)
Info: 1.48 ns logic, 8.66 ns routing
```

The fix keeps the snapshot unit's three FIFO block RAMs in carrier bank A's region, beside
the SDRAM pins, where 10 of its 38 block RAMs are free (`flow/floorplan.py`, guests).

The dsp clock of seed 2 (1.8 % margin) and every dsp figure since b59f2d5 are set by the same
path in carrier bank A: a slot copy through the bank's frame-end decode, placed in carrier
bank B's region, and six more LUT levels into the synchronous reset of the frame counts
(1.94 ns of logic, 6.24 ns of routing). The frame end is now registered at slot 5 and counted
at slot 0, since every reader of the counts looks at slot 4.

Not checked here: seeds 3 and 4, and the crossing figures of this commit.
