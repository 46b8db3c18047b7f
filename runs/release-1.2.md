# Release 1.2: make release of f3f7051 on a fresh clone

| field | value |
|---|---|
| command | `git clone` of main at f3f7051, `build/` linked to an empty folder, `make release` (tools installed by `make tools` earlier on the machine) |
| commit | f3f7051 (68 detectors per module, configuration flash, build word f3f70510) |
| machine | `chip` kind, 15 cores, 48 GB, with a `make ci` of the same commit and the runs named below beside it |
| tools | Yosys 0.69+post (v0.69), nextpnr-ecp5 0.11.1, ecppack 1.4-12-ge821bcb, Verilator 5.046, Icarus Verilog 13.0, rsvg-convert 2.60.0, Python 3.11.7 |
| options | placer static, floorplan `flow/floorplan.py` (the snapshot FIFO and the flash logic as guests), seeds 1 (committed), 2, 3, 4, no `--timing-allow-fail`, 90-minute limit a seed |
| run time | 03:02 to 05:13 UTC on 2026-12-23; every parallel stage had ended after 106 minutes (coverage 98 minutes), and the run was stopped by hand in its flash image stage (below) |
| result | not closed: seed 2 stopped at the 90-minute limit, so the seed table fails its rule of four reported seeds although seeds 1 and 4 meet every clock; seed 3 misses eth_rx; `timestream_resets` fails 4 checks; the gate-level smoke test and the crossing check stopped on names; the flash image and the full-size update were made from a copy of the build folder |

A first `make release` of the same commit, started 34 minutes earlier, was stopped by hand:
a `make flash-image` started in its build folder before the seed 1 stage had written its
stamp placed and routed seed 1 again and removed the stage's routed design. Seeds 1, 3 and 4
of the first run gave the same figures as this run, to the last digit.

## Seed table

```
clock (achieved MHz)                             seed 1*      seed 2      seed 3      seed 4
$glbnet$adc_dco$TRELLIS_IO_IN                     159.5           -      186.9      173.7
$glbnet$clk25$TRELLIS_IO_IN                       113.0           -      120.7      127.9
$glbnet$clk_dsp                                   123.0           -      136.3      128.4
$glbnet$clk_eth                                   145.8           -      142.8      130.6
$glbnet$clk_sdram                                 120.9           -      124.0      123.9
$glbnet$rgmii_rxc$TRELLIS_IO_IN                   142.5           -      124.0!      147.4
clk20                                             931.1           -      984.3      989.1
clk_dac                                           108.5           -      110.7      111.8
ref_10mhz$TRELLIS_IO_IN                           650.2           -      839.6      839.6
hold violations                                        0           -           0           0
timing met                                           yes          no          no         yes
TRELLIS_COMB used                                  55242           -       55242       55242
TRELLIS_FF used                                    64590           -       64590       64590
DP16KD used                                          184           -         184         184
MULT18X18D used                                      121           -         121         121
routing (min)                                        9.9           -         9.5        10.6
place and route (min)                               31.8        90.0        27.7        27.4
* committed seed, ! below target
release timing: FAILED, no place-and-route summary for seed 2
release timing: NOT met (committed seed met, 1 of 3 other seeds met)
```

Targets: adc_bit 140.02, local (clk25) 25, dsp 120, eth 125, sdram 100, eth_rx 125, dac 40
MHz. Margins on the committed seed: dsp 2.5 %, eth 16.7 %, eth_rx 14.0 %, sdram 20.9 %,
adc_bit 13.9 %. Routing took 9.5 to 10.6 minutes per seed (Router1 time).

## Worst paths (routed)

| seed | clock | source -> sink | path |
|---|---|---|---|
| 1 | dsp | dsp reset copy -> nuller bank B `pending_module` | 8.13 ns |
| 1 | sdram | capture FIFO `read_valid` -> `fetch_pointer` | 8.27 ns |
| 3 | eth_rx | receiver `address_copy` -> byte compare -> receive enable | 8.07 ns (miss) |
| 3 | dsp | nuller bank B slot copy -> prototype ROM address | 7.34 ns |
| 4 | dsp | carrier bank A slot copy -> multiplier memory | 7.79 ns |
| 4 | eth | parser `request_ready` -> bridge `stream_start` | 7.66 ns |

Against release 1.1 the worst dsp paths are no longer the engine's multiplier output but
reset and slot copies feeding a bank's registers, and eth_rx, which kept 33 % in 1.1, is
now set by the destination compare: release 1.1 compared against a constant MAC address,
and release 1.2 compares against the identity read from the flash, copied into eth_rx. The
flash logic takes 4,563 cells at the bottom of the engine's region, beside the bridge
(`runs/placement.png`).

## Other stages

| stage | result |
|---|---|
| random initial values | 20 unit testbenches and `short`, `short_64`, `sdram_reset`, `flash_update` on seeds 2 and 3, every one passing |
| four-state | 51 passed, 0 failed, 770 s; flash chip select, HOLD, WP and PROGRAMN known from configuration |
| rates | model nulling 544 of 544 carriers, worst -58.5 dB (module 2, detector 2), median -81.4 dB, carrier bank spur -64.0 dB; 64 MB snapshot: 16,777,216 words compared, 0 wrong, 419.5 ms, largest refresh gap 12.81 us; network: 4,882 datagrams/s, 24.76 Mbit/s at decimation 128, readback 8.91 M words/s (35.6 MB/s) at the pins |
| coverage | passed the 90 % threshold: 96.8 % (5,431 of 5,610 lines) over 37 cases at 68 detectors, 98 minutes; `timestream_resets` failed 4 of 62 checks (below), every other case passed; first ramp 9,622.0 us after power-up with copy A restored, 13,821.1 us with copy A corrupt, 8,738.7 us with both corrupt; combs at zero 615.2 us after a reference loss, midscale 0.24 us after a sample-clock stop; latency 2,285 samples in every module of all 58 compared runs |
| gate-level smoke | failed in the release run: `gate smoke: FAIL probe u_flash.pins.clock_out.USRMCLKI is not a net of the netlist`. Run again with the probe fixed (fce7b48, 8e24e83) on a netlist of the release's RTL: 63 passed, 0 failed, 1,900 s (781 s to build), LUT4, TRELLIS_FF, TRELLIS_DPR16X4 and CCU2C on Yosys's models, USRMCLK and the other primitives on the project's |
| crossings, seed 1 | failed in the release run: X20, X44 and X45 matched no launching cell and 36 unlisted pairs were reported, all under names that synthesis gave merged or renamed registers, and the flash MISO was unlisted. With the crossing table of 8e25234 the check on the same routed design passes 84 of 84 lines, 0 problems |
| bitstream | 1,706,417 bytes compressed, ecppack 1.4-12-ge821bcb (not committed) |
| flash image | stopped by hand: writing the crossing figures into `doc/clocks_resets.rst` had marked the tree changed, so the stage synthesized again with the changed-tree flag and began to place seed 1 again. The flash image was made beforehand by `make flash-image` in a clone of f3f7051 whose build folder held copies of the release run's `synth/` and `pnr/seed1/` (both up to date by content): 27 checks passed, 0 failed; primary and golden copies differ in block RAM 174 only (role words 0x06d1b and 0x392e4); jump to 0x340000; header build word f3f70510, CRC 212be844 over 1,706,673 bytes |
| full-size update | from the same copy, `make flash-full FLASH_UPDATE=build/flash-image/update.bin`: 29 passed, 0 failed, 91 minutes; 6,667 pages and 28 block erases, the board's CRC 212be844 equal to the file's; erase to header 8,216.96 ms of board time at the typical flash times and 77,399.3 ms at the maximum; PROGRAMN 0.80 ms after the reboot request; primary with reason 2 at the next power-up, confirm with the CRC of the full slot, every byte of the slot read back |

## The failing case

`timestream_resets` holds the timestream by forcing the top-level `stream_request` low for
87,000 samples. Since 4f90dd9 the packetizer keeps its request twice, the output for the MAC
and a complement for its own logic. The force reaches the output only, and after the release
the output keeps the forced 0 while the complement holds the request open, so modules 0 to 2
send nothing after frame 384:

```
tb_top: FAIL: timestream: every enabled module sends each frame once, counters [128, 384, 512, 640, 896] (['module 0: [128, 384]', 'module 1: [128, 384]', 'module 2: [128, 384]'])
tb_top: FAIL: timestream: the datagrams sent are those of the model, 48 in all (24 missing [(0, 512), (0, 640), (0, 896), (1, 512)], 0 extra [])
```

Three copies of f3f7051, each with one change undone, ran the case: with the 1.1
packetizer it passes 62 of 62; with the 1.1 decimator, or with the compare in place of the
IRIG-B tick register, it fails the same 4 checks. The force puts the two registers in a
state that the logic cannot reach. With the hold forcing both copies into their idle state (65f27ee), the case passes 62 of 62 on f3f7051's RTL, 16 minutes. No case holds the stream at the MAC itself, so the release's recovery from a real hold of the MAC rests on that argument and on the grant waits that every timestream case runs through.

## Notes

- The seed 1 stage of the first run of this commit was cut by a second place and route of
  seed 1 in its build folder (a hand-started `make flash-image` before the stage had written
  its stamp); that run was stopped and this one started on a fresh clone. Its seeds 1, 3 and
  4 gave the same figures as this run.
- Seed 2 stayed in the static placer's strict legalisation in both runs.
- `make ci` of f3f7051 on a fresh clone with an empty HOME ran beside the first run: 9
  passed, 0 failed, 14 minutes.
