# Strict legalisation of the static placer

| field | value |
|---|---|
| command | `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --threads 1 --placer static --seed <n> --pre-place <floorplan>` on the netlist that `make release` of f3f7051 synthesized, with `constraints/clocks.lpf` and `constraints/pins.lpf`; placement only (`--no-route`) or placed and routed with `--report` |
| tools | nextpnr-ecp5 0.11.1 |
| floorplans | `flow/floorplan.py` of f3f7051; a copy without the registers beside the multipliers and block RAMs; a copy without the flash logic's block RAMs in the engine's region; a copy with the registers beside the blocks held in their band (the full width of the die) instead of their unit's region; no floorplan |
| run time | 2026-12-23, up to twelve runs side by side with other simulations on the machine |
| result | the stall is not caused by one constraint: every floorplan that was routed on six or three seeds had seeds that stayed in strict legalisation for over 35 minutes |

Seed 2 of the release run of f3f7051 stayed in strict legalisation until the 90-minute limit
stopped it. The same seed run again reached the same state at the same iteration (HPWL
495,981.25 when the logic legalisation started) and stalled again, and seed 1 run again
reached the release run's HPWL after legalisation to the last digit, so a stall belongs to
the netlist, the constraints and the seed. The log shows nothing while the legaliser runs
(its per-cell message is compiled out), so the cell it was working on is not known.

## Placement only, seed 2

| floorplan | strict legalisation of the 72,720 logic cells |
|---|---|
| release floorplan (seed 1, for comparison) | 411 s |
| release floorplan | over 85 minutes in the release run; run again below |
| without the registers beside the blocks | 30 s |
| without the flash block RAMs in the engine's region | 120 s |
| no floorplan | 240 s |
| HeAP placer with the release floorplan | its first iteration had not ended after 25 minutes, stopped |

These four numbers come from one seed each. The routed runs below show that taking the
registers beside the blocks out of their regions does not remove the stall.

## Placed and routed

| floorplan | seed | dsp | eth | eth_rx | sdram | adc_bit | result |
|---|---|---|---|---|---|---|---|
| without the registers beside the blocks | 1 | 94.35 | 128.85 | 146.22 | 116.02 | 159.39 | dsp missed |
| | 2 | 131.29 | 115.90 | 141.48 | 113.16 | 179.05 | eth missed |
| | 3 | 129.15 | 140.67 | 133.32 | 112.98 | 164.64 | met |
| | 4 | - | - | - | - | - | over 35 minutes in legalisation, stopped |
| | 5 | 126.26 | 141.12 | 146.56 | 108.74 | 180.12 | met |
| | 6 | - | - | - | - | - | over 35 minutes in legalisation, stopped |
| registers beside the blocks held in their band | 1 | 126.77 | 138.33 | 129.85 | 142.05 | 157.63 | met |
| | 2 | - | - | - | - | - | over 35 minutes in legalisation, stopped |
| | 3 | 120.92 | 126.02 | 135.98 | 142.67 | 156.59 | met |
| release floorplan (release run of f3f7051) | 1 | 123.05 | 145.82 | 142.45 | 120.90 | 159.49 | met |
| | 2 | - | - | - | - | - | over 85 minutes in legalisation, stopped |
| | 3 | 136.3 | 142.8 | 124.0 | 124.0 | 186.9 | eth_rx missed |
| | 4 | 128.4 | 130.6 | 147.4 | 123.9 | 173.7 | met |

Figures in MHz; targets dsp 120, eth 125, eth_rx 125, sdram 100, adc_bit 140.02. Hold was
met on every routed seed. Without the registers beside the blocks, dsp fell to 94 MHz on
seed 1, which is the displacement that DR-107 fixed, so the release floorplan stays.

## Cause

In the placement of seed 4 with the release floorplan, 92 to 95 % of the slices of every
region hold at least one cell, although 77 % of the flip-flops and 66 % of the LUTs of the
device are used. The legaliser in the placer's source places the largest groups first and
then single cells, each by sampling bels at a growing radius around its analytic position.
It rips up a cell in the way only while the radius is above a rip-up radius, and that
rip-up radius grows to the whole die once the legaliser has handled as many cells as the
design holds, which at this fill happens near the end of the first pass. From then on a cell
whose neighbourhood is full rips up almost nothing and samples the whole die, and a cell
held in a region samples the whole die for a free bel inside that region. This is read from
the source and is not confirmed by a trace.

`flow/release.sh` now gives each seed 150 minutes and reports a seed that the limit stops as
not placed (DR-109). A lower slice use would need fewer registers in the synthesis banks,
which hold 37,600 of the design's 64,834 flip-flops.

## Not checked

- Whether a stalled seed ends at all. One run of seed 2 with the release floorplan and no
  limit was started for this record; its result is in the section below.
- The HeAP placer on more than one seed, and its timing.
