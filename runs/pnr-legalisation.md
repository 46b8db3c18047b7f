# Strict legalisation of the static placer

| field | value |
|---|---|
| command | `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --threads 1 --placer static --seed <n> --pre-place <floorplan>` on the netlist that `make release` of f3f7051 synthesized, on that of 8b65f8d, and on the `flow/synth.tcl` of b3b8617 run by hand (without the build word), with `constraints/clocks.lpf` and `constraints/pins.lpf`; placement only (`--no-route`) or placed and routed with `--report` |
| tools | nextpnr-ecp5 0.11.1 |
| floorplans | `flow/floorplan.py` of f3f7051; a copy without the registers beside the multipliers and block RAMs; a copy without the flash logic's block RAMs in the engine's region; a copy with the registers beside the blocks held in their band (the full width of the die) instead of their unit's region; no floorplan |
| run time | 2026-12-23, up to twelve runs side by side with other simulations on the machine |
| result | the stall came from sync resets of a few registers, each of which needs a logic tile of its own; with those mapped into logic, six of six seeds left strict legalisation within two minutes |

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
| release floorplan | over 85 minutes in the release run, and again over 85 minutes in a run with no limit |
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

## A release run of 8b65f8d

`make release` of 8b65f8d (the receiver's compare of DR-108 and the 150-minute limit) placed
seed 2 in about 35 minutes, with every clock met (dsp 137.55, eth 149.61, eth_rx 151.17,
sdram 122.71, adc_bit 174.95 MHz, 0 hold violations), while seeds 1, 3 and 4 had been in
strict legalisation for 68 minutes when the run was stopped to change synthesis.

## Cause

The placer checks a logic tile as a whole: its eight registers must share one clock and one
LSR signal, and the two registers of a slice one clock enable (`slices_compatible` in
nextpnr's ECP5 architecture). The netlist had 353 tile control sets (clock, LSR, reset mode),
and 194 of them were sync resets of fewer than eight registers, 675 registers in all, most
of them made by synthesis from a local condition such as a counter's clear
(`...address_TRELLIS_FF_Q_LSR`, `...merge_start_TRELLIS_FF_Q_LSR`). Such a register can only
go into a tile that holds no other register, or one of its own reset. In the placement of
seed 4 with the release floorplan 92 to 95 % of the slices of every region hold a cell. The
legaliser rips up one cell at a time, which never empties a tile of its registers, and once
it has handled as many cells as the design holds it rips up almost nothing. A register with
a rare reset that comes late then samples the die without end.

## Fix

`flow/synth.tcl` runs `synth_ecp5` up to its register mapping, maps every sync reset that
fewer than eight registers share into logic with `dfflegalize -minsrst 8`, and runs the rest.
Eight is the number of registers in a tile, below which a reset cannot fill the tile it
takes.

| netlist | tile control sets | sync resets under 8 registers | LUT4 | CCU2C | flip-flops |
|---|---|---|---|---|---|
| 8b65f8d | 353 | 194 (675 registers) | 31,236 | 9,390 | 64,843 |
| with `-minsrst 8` | 161 | 2 (10 registers) | 31,767 | 9,403 | 64,843 |

Seeds 1 to 6 of the new netlist, placed side by side with the release floorplan, all left
strict legalisation within two minutes of reaching it. Their routed figures (MHz, hold met
on every seed):

| seed | dsp | eth | eth_rx | sdram | adc_bit | routing (min) | result |
|---|---|---|---|---|---|---|---|
| 1 | 136.72 | 135.10 | 153.49 | 127.86 | 175.53 | 17.5 | met |
| 2 | 126.74 | 131.37 | 148.15 | 143.18 | 186.43 | 12.8 | met |
| 3 | 126.97 | 133.00 | 147.28 | 123.81 | 176.99 | 12.0 | met |
| 4 | 129.27 | 137.93 | 152.93 | 146.99 | 172.27 | 11.1 | met |
| 5 | 133.94 | 129.84 | 146.78 | 100.25 | 192.27 | 21.9 | met |
| 6 | 122.58 | 120.63 | 150.53 | 136.84 | 174.92 | 11.2 | eth missed |

Seed 6 misses eth on the parser's `request_ready` to the bridge's stream registers (8.29
ns), the path that set eth on seed 4 of release 1.2. eth_rx keeps 17 to 23 % on every seed
with the receiver's address byte of DR-108, against -0.8 to 18 % before.

## Not checked

- Whether a stalled seed ends at all: seed 2 of f3f7051 with the release floorplan, run with
  no limit, was still in strict legalisation after 85 minutes when it was stopped.
- The HeAP placer on more than one seed, and its timing. A HeAP run of seed 1 of 8b65f8d
  had not ended its first iteration after 40 minutes.
- The remaining 2 small sync resets and the 10 small async resets (reset synchronizers)
  still take tiles of their own.
