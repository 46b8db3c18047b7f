# Units out of context at 68 detectors

| field | value |
|---|---|
| command | `make ooc UNIT=<unit> OOC_FREQUENCY=<MHz> FORCE=1` for each unit below, two at a time |
| commit | 4d4a893 |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 |
| options | `synth_ecp5 -nowidelut`, `--out-of-context --placer static`, seed 1, each unit at a third above its clock |
| run time | 3 s to 5 min per unit, beside two place-and-route runs |
| result | passed: 22 of 22 units a third or more above their clocks, 0 hold violations; `snapshot_memory` does not pack alone |

The release image now runs 68 detectors per module (`readout_pkg::DETECTORS`). The count
reaches the detector engine, the decimator and the packetizer, which take it from the
package. The register bridge takes it as a parameter whose default is still 64, and it only
sets a constant in a status word, so its figure here is the one of its default.

Each unit was placed alone at a third above its own clock: 160 MHz for dsp, 187 MHz for
adc_bit, 167 MHz for eth and eth_rx and 133 MHz for sdram. Units with two clocks were run at
the higher target on both. `sample_ring` and `sample_reader` cross from adc_bit to dsp and
were run at 187 and 160 MHz.

| unit | clock, target (MHz) | achieved (MHz) | logic cells | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| analysis_bank | dsp, 160 | 189.86 | 5,464 | 6,595 | 19 | 20 |
| synthesis_bank | dsp, 160 | 178.70 | 6,883 | 9,399 | 28 | 18 |
| fft_r22sdf (forward) | dsp, 160 | 194.29 | 3,894 | 4,204 | 3 | 9 |
| detector_engine | dsp, 160 | 181.92 | 2,132 | 3,057 | 12 | 9 |
| timestream_decimator | dsp, 160 | 184.33 | 958 | 705 | 5 | 0 |
| irig_decoder | dsp, 160 | 211.82 | 528 | 189 | 0 | 0 |
| snapshot_capture | dsp, 160 | 179.47 | 305 | 248 | 0 | 0 |
| table_port_dsp | dsp, 160 | 476.42 | 11 | 93 | 0 | 0 |
| dac_formatter | dsp, 160 | 431.41 | 149 | 1,049 | 0 | 0 |
| sample_reader | dsp, 160 | 465.98 | 111 | 409 | 0 | 0 |
| slot_counter | dsp, 160 | 368.87 | 12 | 13 | 0 | 0 |
| sample_ring | adc_bit, 187 | 438.98 | 369 | 462 | 0 | 0 |
| lane_trainer | adc_bit, 187 | 216.59 | 397 | 157 | 0 | 0 |
| adc_gearbox | adc_bit, 187 | 395.57 | 28 | 37 | 0 | 0 |
| ethernet_core | eth and eth_rx, 167 | 179.34 and 195.31 | 2,659 | 1,946 | 4 | 0 |
| register_bridge | eth, 167 | 173.49 | 1,806 | 954 | 2 | 0 |
| timestream_packetizer | eth, 167 | 185.94 | 311 | 380 | 1 | 0 |
| async_fifo (defaults) | both sides, 167 | 197.08 and 203.42 | 326 | 194 | 1 | 0 |
| control_top | eth and local, 167 | 170.62 and 175.96 | 862 | 458 | 0 | 0 |
| snapshot_port | eth, 167 | 298.06 | 195 | 174 | 0 | 0 |
| sdram_controller | sdram, 133 | 139.20 | 514 | 209 | 0 | 0 |
| snapshot_control | sdram, 133 | 222.17 | 263 | 177 | 0 | 0 |

Logic cells and flip-flops are the placed `TRELLIS_COMB` and `TRELLIS_FF` of each unit.

## Changed units before and after

The same five units were run on the same settings from a copy of 0d3283f, which is release
1.0 with 68 detectors and none of the changes of DR-70 to DR-74.

| unit | target (MHz) | 0d3283f (MHz) | 4d4a893 (MHz) | worst path now |
|---|---|---|---|---|
| detector_engine | 160 | 169.23 | 181.92 | carrier modulator block output into its rounding |
| timestream_decimator | 160 | 158.53 (fails) | 184.33 | window module into the drop count |
| irig_decoder | 160 | 169.00 | 211.82 | width class compare into its register |
| lane_trainer | 187 | 214.64 | 216.59 | captured word into the one-bit test |
| timestream_packetizer | 167 | 190.44 (at 64 detectors) | 185.94 | buffer RAM into the byte register |

The decimator missed at 68 detectors before its sums were sliced:

```
     6.31 ns  posedge clk -> posedge clk
             sums.0.1 -> sum_old_TRELLIS_FF_Q_16
```

The engine's flip-flops fall from 3,619 to 3,057 because the operand and product registers
of its nine multipliers are now inside the blocks. The packetizer's small drop is one of
placement and of the larger datagram count, since its worst path is the buffer RAM's output
before and after. The figures of the lane trainer and the packetizer out of context say
little about their release paths, which ran to flops placed far away on the complete image.

## Not checked

`snapshot_memory` as a whole stops in packing (`Failed to pack flipflop
'u_io.pin_dq_TRELLIS_FF_Q_9' with 'syn_useioff' set into IOLOGIC`), because its pin
registers need pins. Its parts are in the table. Only seed 1 was run for each unit. The
ADC input and the MAC are timed through their parts and core, as in the earlier records.
