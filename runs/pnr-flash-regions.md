# Flash logic regions: engine region against carrier bank A's region

| field | value |
|---|---|
| command | `make synth`, then `make pnr SEED=<n> ALLOW_TIMING_FAIL=1` for seeds 1 to 4 in two worktrees side by side, one per region (exploratory) |
| commit | 4f90dd9 (register fixes of `runs/pnr-flash-first.md`) with `u_flash` added to the floorplan's guests, in the engine's region or in carrier bank A's region |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, placer static |
| run time | about 25 minutes a seed; seed 4 of both was stopped by hand after 4 minutes (a stop meant for another run), and seed 2 of the carrier-bank region was stopped after 35 minutes in strict legalisation |

| clock | target MHz | engine 1 | engine 2 | engine 3 | carrier A 1 | carrier A 3 |
|---|---|---|---|---|---|---|
| dsp | 120 | 122.80 | 119.42 | 118.82 | 117.34 | 110.24 |
| eth | 125 | 127.36 | 129.80 | 139.22 | 126.73 | 108.41 |
| sdram | 100 | 125.23 | 100.59 | 121.04 | 134.17 | 109.95 |
| eth_rx | 125 | 126.01 | 121.61 | 130.34 | | |
| adc_bit | 140.02 | 150.20 | 141.02 | 139.61 | | |

In the engine's region seed 1 met every clock with hold. The misses of seeds 2 and 3 are
single registers that the legaliser left far from their unit:

```
engine 2 dsp     merge_due (124,38) -> nuller bank B pending_module LSR at (63,4), outside the bank's region      1.04 ns logic, 7.33 ns routing
engine 3 dsp     merge now_store (108,90) -> carrier bank B read_address at (48,18), 60 tiles from its block RAM  1.22 ns logic, 7.19 ns routing
engine 2 eth_rx  rgmii_rxd[1] input register (56,0) -> receive logic at (86,72)                                   1.22 ns logic, 7.00 ns routing
```

The receive logic sat 72 rows below its pins because its destination compare read the
flash's MAC address register by byte count. The receiver now shifts the address out of
its own register, loaded at the SFD. The flash logic's block RAMs go to the engine's
region.
