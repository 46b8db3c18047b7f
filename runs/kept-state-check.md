# Kept state against resets that assert between clock edges

| field | value |
|---|---|
| command | `make kept-state` (`python3 flow/kept_state.py --list flow/kept_state.csv --top readout_top --rtl-list flow/rtl_files.f`) |
| commit | before: RTL of 828a5b2 with the check of a7eebed. After: RTL of 35cb278 merged into the branch of the check (a7eebed, clean tree) |
| tools | Yosys 0.69+post (git sha1 v0.69) with read_slang, Python 3.11.7 |
| options | none |
| run time | 15 s each, of which the elaboration takes about 10 s |
| result | before: failed, 67 of 76 kept registers and memories. After: passed, 0 of 76 |

A register that must keep its value through a dsp or eth reset can still take a mixture when
the reset edge lands inside the setup window of the edge that ends a write, because the logic
that drives its write enable, address or data is cleared at once. A zero-delay simulation
never shows it, so `make kept-state` checks the structure instead. It flattens the RTL at word
level (read_slang, proc, flatten, memory_collect) and traces the combinational fan-in of the
data, enable and synchronous reset of every register and memory write port that
`flow/kept_state.csv` names. A register fails when its fan-in reaches a flop of its own clock
whose asynchronous set or reset can change between clock edges (a), or a flop of its own clock
that is a single stage after such a flop (b). The power-up resets are exempt because they
assert only at configuration. Flops of other clocks are listed as crossings and not failed.
Every row must match a register and every cell type must be modelled, or the check fails.

The check does not read `build/synth/readout_top.json`, because abc9 renames a register after
the logic it feeds. 41 of the 74 kept rows name a register that has no net or cell of that
name in the synthesized netlist of 828a5b2 (for example `u_bridge.known`, `u_bridge.last`,
`u_flash.registers.crc_result` and the flash boot and settings results), so the list could not
be written against it.

## Before: 828a5b2

3,723 of the 4,874 register bits with an asynchronous set or reset change between edges of
their own clock. Every kept register failed except the frame counter's carry flag and the
flash role scan, which runs from the power-up reset alone.

```
FAILED  dsp     u_sample_path.engine.detector_table.gain_register             32     64         0  clk_dsp
    (a) reaches u_dsp_reset.stored, which changes between edges of clk_dsp, asynchronous reset from u_control.sequencer.dsp_reset (clk_eth) (1 bit)
        path: u_sample_path.engine.detector_table.gain_register[0] <- u_dsp_reset.stored[2]
    (a) reaches u_table_port.table_address, which changes between edges of clk_dsp, asynchronous reset from u_dsp_port_reset.chain[3] <- u_control.sequencer.dsp_reset (clk_eth) (16 bits)
        path: u_sample_path.engine.detector_table.gain_register[0] <- u_table_port.table_address[4]
FAILED  dsp     u_frame_counter.frame_count                                   48     30         0  clk_dsp
    (b) reaches u_sample_path.engine.tap_window_start, a single stage after u_dsp_reset.stored, which changes between edges, asynchronous reset from u_control.sequencer.dsp_reset (clk_eth) (1 bit)
        path: u_frame_counter.frame_count[0] <- u_sample_path.engine.tap_window_start[0] <- u_dsp_reset.stored[2]
FAILED  eth     u_bridge.known                                                 1      8         0  clk_eth
    (a) reaches u_bridge.state, which changes between edges of clk_eth, asynchronous reset from u_eth_reset.chain[2] <- u_local_pll.pll LOCK (5 bits)
        path: u_bridge.known <- u_bridge.commit <- u_bridge.state[0]
```

| kept state | failed | reached through |
|---|---|---|
| detector table: five field memories, queue, queue head and tail, pending write | 10 of 10 | `u_table_port` strobes, address and data (`u_dsp_port_reset`), and the unit reset copy `u_dsp_reset.stored[2]` in `accept_write` and `accept_read` |
| gain registers, decimation | 2 of 2 | the same table port flops, and `u_dsp_reset.stored[2]` for the gains |
| frame counter | 2 of 3 | (b) `tap_window_start`, one stage after `u_dsp_reset.stored[2]` |
| IRIG-B time | 2 of 2 | `u_irig.decoded_seconds` and `u_irig.load` (`u_dsp_reset.stored[7]`) |
| timestream drop count | 2 of 2 | `u_dsp_reset.stored[7]`, `u_stream_fifo.write_free` and `write_open` |
| bridge sequence state and stored reply | 7 of 7 | `u_bridge.state`, `sequence_number`, `source_ip`, page address and data (`u_eth_reset.chain[2]`) |
| timestream settings, snapshot module select and length | 6 of 6 | their own eth reset, and the bridge's operation registers |
| flash address, length, CRC result and status | 7 of 7 | the flash state machines and `u_flash.access.checksum.remainder` |
| flash boot and settings results, outputs hold | 29 of 37 | the boot and settings state machines; role scan 8 of 8 passed |

Every dsp path ends at `u_control.sequencer.dsp_reset` in eth, and every eth path at the local
PLL lock through `local_domain_reset`.

## After: 35cb278

The dsp and eth synchronizers keep only their first flop asynchronous, and the settings of
the timestream, snapshot and flash registers are now cleared by `eth_power_up_reset` alone.
In dsp and eth only the first flops and the ready flags of the four synchronizers still change
between edges (7 bits). The other 252 are in dac, eth_rx, adc_bit and sdram, whose resets
still assert at once. Every kept register passes.

```
kept-state: 4906 register bits with an asynchronous set or reset, 259 of them change between edges of their own clock
Other registers on clk_dsp, clk_eth that reach a flop changing between edges of their clock (reported, not failed):
  led[0] <- u_eth_reset.out_of_reset
  u_control.eth_reset_sync.later[0] <- u_control.eth_reset_sync.first
  u_dsp_port_reset.later[0] <- u_dsp_port_reset.first
  u_dsp_reset.later <- u_dsp_reset.first
  u_eth_reset.later[0] <- u_eth_reset.first
kept-state: 76 kept registers and memories, 0 failed, 0 list or netlist problems, 14 s
```

| run | kept registers and memories | failed | asynchronous bits changing between edges |
|---|---|---|---|
| before (828a5b2) | 76 | 67 | 3,723 of 4,874 |
| after (35cb278) | 76 | 0 | 259 of 4,906 |

The survey of the other dsp and eth registers finds one register outside the synchronizers
that still takes a flag that changes between edges. The LEDs (`led`, `rtl/top/readout_top.sv`)
are cleared by `eth_ready`, which falls at once. They keep nothing, so it does no harm, but
they are an eth register steered between edges. The four `later` lines are the first plain
stage of each synchronizer, which samples the asynchronous first flop by design.

To see that the check still bites after the change, each `ON_EDGE` of the merged RTL was set
back to 0 in a copy of the tree, one at a time.

| synchronizer set back to assert at once | kept registers and memories failed |
|---|---|
| `u_dsp_reset` | 17: detector table, gains, frame counter, IRIG-B time, drop count |
| `u_dsp_port_reset` | 12: detector table, gains, decimation |
| `u_eth_reset` | 49 |
| `u_control.eth_reset_sync` | 0 |

The last line is a blind spot of the rule. The control block's eth flops that this reset
clears reach kept state only two or more registers away (for example `u_control.arbiter`
acknowledge, then `u_bridge.host_port`, then the bridge state, then `u_bridge.known`), and the
rule looks one stage past the registers that a kept register reads. The survey lists the
bridge registers that take the arbiter's acknowledge directly, so you can see it there.

## Self-test

`flow/tests/test_kept_state.py` runs the check on `tests/cases/kept_state_cases.sv`. A write
strobe cleared at once by a pin fails (a). A request caught by one asynchronous flop and
followed by two plain flops passes. The same with one plain flop fails (b). A payload from
another clock is listed as a crossing and passes. Without its power-up row the kept register
fails on its own reset, and a row that matches nothing, a row with the wrong domain, an
unmodelled cell type and a missing netlist all fail.

## Not checked

The check reads the RTL, not the synthesized netlist. Word-level cells other than the bitwise
and multiplexer cells are taken as every output bit depending on every input bit, so a cone
can be wider than the gates. A register that samples a pin directly is not failed, because the
rule counts only flops with an asynchronous set or reset, so a pin with a single synchronizer
stage would pass. Glitches of a reset net formed in logic (`decoder_reset` in the IRIG-B
decoder ORs the dsp and power-up resets) are not judged. The settings master copy in block RAM
does not exist yet and has no row. Kept state of the adc_bit, dac and sdram domains is not
listed. The recovery and removal timing of the edge-asserted resets on the routed design is
left to the timing and crossing runs.
