# Second place and route of the flash design

| field | value |
|---|---|
| command | `make synth`, then `make pnr SEED=<n> ALLOW_TIMING_FAIL=1` for seeds 1 to 6 side by side in a clean worktree (exploratory) |
| commit | fcd1a0d (flash logic in the engine's region, the receiver's address in a shift register loaded at the SFD) |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, placer static |
| run time | seeds 1, 2, 3 and 5 about 35 minutes; seeds 4 and 6 were stopped after 50 minutes, still in the static placer's strict legalisation |
| result | eth_rx missed on every routed seed; dsp and eth missed on seed 2 |

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 5 |
|---|---|---|---|---|---|
| dsp | 120 | 120.21 | 112.40 | 128.12 | 125.63 |
| eth | 125 | 136.17 | 106.59 | 132.87 | 147.56 |
| eth_rx | 125 | 103.40 | 89.62 | 81.67 | 101.10 |
| sdram | 100 | 115.89 | 110.66 | 106.02 | 111.31 |
| adc_bit | 140.02 | 178.13 | 181.85 | 170.77 | 163.32 |

```
seed 3 eth_rx  rgmii_rxd[0] input register (58,0) -> SFD decode (56,2), (56,23), (74,47), (85,74) -> address_left CE (53,29)   1.40 ns logic, 10.85 ns routing
seed 2 eth     packetizer request_idle (91,4) -> send_finished (73,68) -> request_idle LSR (91,4)                              1.22 ns logic, 8.16 ns routing
seed 1 dsp     carrier bank B merge now_store (99,92) -> read_address LSR at (54,8)                                            1.22 ns logic, 7.10 ns routing
seed 2 dsp     engine first_product at (34,48), outside the engine's region -> carry chain of z_1 (66,92)
```

The 48 registers of the shift register took their load from the flash logic's address and
were placed beside it, so the SFD decode that loads and shifts them crossed the die. The
packetizer's complement of its request enabled the destination registers, which the MAC
pulls to the top edge. In the sample path the displaced registers were again single
registers next to a block RAM or a multiplier.

Fixes for the release run:

- The receiver copies the MAC address into an eth_rx register every cycle and compares
  against the copy by byte count, as before the flash.
- The destination registers take the output copy of the request as their enable.
- The floorplan keeps every register that a unit's multiplier or block RAM drives, or that
  drives one, in the unit's region (about 2,000 registers in each bank's region).
