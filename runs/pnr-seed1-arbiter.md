# Seed 1 after the single-client arbiter

| field | value |
|---|---|
| command | `make synth`, `make pnr SEED=1` |
| commit | b8bed24 with a test plan edit uncommitted |
| tools | Yosys 0.69+post, nextpnr-ecp5 0.11.1 |
| result | dsp missed at 117.77 MHz against 120.00 MHz, every other check of the stage passed |

The table arbiter lost its idle client (DR-81), which removed 60 LUTs and 2 flip-flops from
the netlist (47,775 LUTs against 47,835). As the known issues of release 1.0 warn, a change
of RTL draws a new placement. On the committed seed the dsp clock now misses:

```
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 117.77 MHz (FAIL at 120.00 MHz)
  8.49 ns  u_snapshot.u_capture.frame_start_..._TRELLIS_FF_Q_1 -> u_snapshot.u_capture.write_data_TRELLIS_FF_Q_23
```

The worst dsp path is in the snapshot capture, from the frame start decode through the
channel choice into the capture word, a unit that the change did not touch.

| clock | release 1.0, seed 1 (MHz) | this run, seed 1 (MHz) |
|---|---|---|
| dsp | 125.30 | 117.77 |
| eth | 154.51 | 161.26 |
| adc_bit | 159.03 | 201.65 |
| sdram | 128.98 | 121.42 |
| dac | 104.46 | 110.13 |

The stage recorded its checks as the release now reads them (DR-80): `timing missed`, and
floorplan, place and route, I/O cells, DAC pin walk, placement picture and wire use passed.
Not run: seeds 2 to 4, the crossings and the release. The miss is open. No fix was tried.
