# Units out of context after the seed 1 paths of the afc5c9c release run

| field | value |
|---|---|
| command | `make ooc UNIT=<unit>` for `synthesis_bank`, `lane_trainer` and `register_bridge`, side by side |
| commit | 33fd012 (build word, merge decode at slot 3, trainer judgement out of the reset block) |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 |
| options | `synth_ecp5 -nowidelut`, `--out-of-context --freq 160 --placer static`, seed 1 |
| run time | 271 s, 28 s and 53 s |
| result | passed: each unit a third or more above its clock |

| unit | clock | target of the unit (MHz) | achieved (MHz) | before (MHz) | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| synthesis_bank | dsp, 120 MHz | 160 | 178.70 | 171.4 (runs/pnr-frame-ends-guests.md) | 3,769 | 9,399 | 28 | 18 |
| lane_trainer | adc_bit, 140 MHz | 187 | 214.64 | 225.53 (runs/ooc-units.md) | 309 | 155 | 0 | 0 |
| register_bridge | eth, 125 MHz | 167 | 173.49 | 186.2 (runs/ooc-network-units.md) | 1,246 | 954 | 2 | 0 |

Hold: 0 violations in each. The run was made at 160 MHz for every unit; the lane trainer
and the bridge are read against a third above their own clocks (187 and 167 MHz).

The bridge now reads the commit through 33 LUTs (`build_word`) instead of a constant, and
its worst path is the block count into the rejection flag, not the build word. The
synthesis bank's merge start now takes a flop per module, decoded a cycle earlier; its
worst path is in the merge multiplier's operand registers.

Unit testbenches on the same tree: `tb/unit/bridge` 72 of 72, `tb/unit/synthesis` 35 of 35
(every word equal to the model), `tb/unit/adc` 8 of 8 (with its two planted faults caught),
`tb_top:short` 60 of 60, `make lint` clean.
