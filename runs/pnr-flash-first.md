# First place and route of the flash design

| field | value |
|---|---|
| command | `make synth`, then `make pnr SEED=<n> ALLOW_TIMING_FAIL=1` for seeds 1 to 4 side by side (exploratory, `--timing-allow-fail`) |
| commit | cd4dfeb (the release 1.2 design before the fixes of this record) |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1, placer static, floorplan `flow/floorplan.py` with the snapshot FIFO as the only guest |
| run time | seeds 1 to 3 about 28 minutes each; seed 4 was stopped after 45 minutes in the static placer's strict legalisation |
| result | every clock with hold, but dsp and eth missed on seeds 1 to 3 and sdram on seed 2 |

| clock | target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| dsp | 120 | 110.89 | 107.87 | 101.87 |
| eth | 125 | 124.91 | 111.43 | 121.73 |
| sdram | 100 | 123.64 | 99.17 | 106.00 |
| adc_bit | 140.02 | 148.99 | 153.56 | 177.75 |
| eth_rx | 125 | 151.95 | 133.74 | 138.27 |

Utilization grew from 51,844 to 55,371 TRELLIS_COMB and from 181 to 184 DP16KD against
release 1.1. Every worst path is over three quarters routing, between control registers
that release 1.1 placed side by side:

```
seed 1 dsp  decimation_shift[2] (54,84) -> decimator `starting` decode (41,88), (57,88), (63,56) -> active_shift CE (57,92)   1.29 ns logic, 7.72 ns routing
seed 1 eth  parser request_ready (57,63) -> bridge length_bad decode (45,74), (39,62) -> op_rejected CE (42,74)               1.65 ns logic, 6.35 ns routing
seed 2 dsp  IRIG slot copy (77,28) -> `irig_slot == 0` sample tick -> IRIG decoder (105,66), (77,78)                           1.04 ns logic, 7.93 ns routing
seed 2 eth  packetizer stream_request (80,7), beside the MAC -> send_finished (69,73) -> its own reset (80,7)
seed 2 sdram capture FIFO -> controller pop (7,52) -> capture FIFO fetch (37,86)
seed 3 eth  sequencer step (40,50) -> flash settings engine (98,73) -> engine_request CE
```

The placement picture shows the flash logic (4,642 cells after packing) in the middle of
the die, between the engine, the carrier bank of module pair 1 and the nuller bank of pair
1, where the decimator, the IRIG-B decoder, the bridge and the control logic sat in release
1.1, and those units spread around it.

Fixes for the next run, all in one:

- The sequencer step enters the flash logic through a register (it gates the restore and
  the save only).
- The decimator keeps the ratio and both masks in registers, so its frame decode starts
  from local registers. A new ratio counts one dsp cycle after its write, and the
  testbench records the ratio at that register.
- The IRIG-B sample tick leaves the slot copy as a register equal to the compare it replaces.
- The packetizer keeps its request twice, an output copy for the MAC and a complement for
  its own logic.
- The flash logic's block RAMs get a region, so its logic stays together beside them
  (two placements tried side by side, see the next record).
