# Unit testbenches and the short case with random initial values

| field | value |
|---|---|
| command | `make unit JOBS=2`, `make tb-short`, `make random-init JOBS=2`, and the MAC testbench on the netlist of `ethernet_mac` (the `eth_unit` step of `tb/unit/gate/run.sh`) |
| commit | aa47a3e |
| tools | Verilator 5.046, Yosys 0.69+post, nextpnr-ecp5 0.11.1, Icarus Verilog 13 |
| options | `+verilator+rand+reset+2 +verilator+seed+N`, seed 5 in `make unit` and `make tb-short`, seeds 2 and 3 in `make random-init` |
| run time | `make unit` 503 s, `make tb-short` 290 s, `make random-init` 1,441 s, MAC netlist 1 min 39 s |
| result | failed: one check of `tb/unit/fifo` on seed 3 (`commit_abort`, 98 frames delivered against more than 100), everything else passes |

The MAC testbench failed most of its checks when its variables started at random values. On
seed 2 the first ARP reply came out shifted by one frame, and every later frame check
compared the wrong frame:

```
FAIL arp: preamble, SFD and CRC
FAIL arp: no reply for another address
FAIL udp: one request (2)
FAIL back_to_back: 4 requests delivered
182 passed, 43 failed
```

A one-byte frame had left TX_CTL during reset. `tx_enable` is cleared by the asynchronous
eth reset, but a reset that is already high when simulation starts takes effect only at the
first clock edge, and the TX_CTL ODDRX1F samples `tx_enable` at that same edge. The ODDRX1F
now takes `eth_reset` on its RST (0e2f1c5). On seeds 3, 5, 7 and 8 the same symptom came from
the testbench, whose PHY capture flag had no initial value while the modelled TXC falls at
time zero. The testbench now also checks that no frame leaves during reset.

The netlist of the MAC failed three checks at zero initial values for another reason. The
testbench drove `request_release` and the transmit requests with non-blocking assignments at
the rising edge, and in the netlist some flops took the new value at that edge and others the
old one, so the parser released one request buffer without clearing its full flag, and the
transmitter granted the timestream twice. Runs of `ethernet_transmit` and `ethernet_parser`
beside their netlists, 2,000,000 cycles each with the inputs changed on the falling edge,
showed no difference. The testbench now drives and samples the `clk_eth` ports on the
falling edge.

The other failures on seeds 2, 3 and 5 were of one kind: an output with an asynchronous reset
that was high from time zero held its random value until its first clock edge, and the
testbench or the other clock domain sampled it there. On the device GSR loads the reset value
at configuration, so these flops now start at their reset values (ed61271).

```
phantom execution 0 at 4.2 ns: write 1 address 32794 data 57dc21eb
at 0 ns: write_open high during write_reset
FAIL arm accepted (status 1)
```

| Testbench | Before, seeds 2, 3, 5 | After, seeds 2, 3, 5 | Flops given their reset values |
|---|---|---|---|
| `tb/unit/eth`, RTL | 182/43, 182/43, 191/39 at +100 ppm | 230/0 each, and seeds 1 to 16 | TX_CTL cell reset by `eth_reset` |
| `tb/unit/eth`, netlist | 224/3 at zero initial values | 230/0 at zero and seed 2 | as above |
| `tb/unit/control` | 3, 2 and 3 of 4 benches failed | all pass | `table_port_dsp`, `control_table_arbiter`, `control_fault_machine`, `control_start_sequencer`, `control_spi_master` outputs |
| `tb/unit/fifo` | 223/1 on 2 and 5 | 224/0, 223/1 (`commit_abort` count), 224/0 | `async_fifo` flush handshake, `write_open`, `read_open`, `write_free` |
| `tb/unit/top_models` | `tb_snapshot_chain` 2/6 on 5 (and 1) | 11/0 each | `sdram_controller` `initialized` |
| `tb_top:short` | not rerun (59/0 on 5 in its last record) | 59/0 on 2, 3 and 5 | |

Out of context at 160 MHz the changed units give the same figures as before the change:
`control_top` 203.42 MHz on clk_eth and 172.32 MHz on clk_local, `table_port_dsp` 400.16 MHz,
`async_fifo` 203.42 and 197.08 MHz, and `sdram_controller` 139.20 MHz against its 133 MHz
target, with the same cell counts. `ethernet_mac` cannot be placed alone because of its DDR
cells, and `ethernet_core` did not change. `make pack` of the complete image places the
TX_CTL cell with its reset (`IOLOGIC component u_ethernet.tx_io.control_launch connected to
PIO Bel X51/Y0/PIOB`).

The FIFO miss on seed 3 is not an initial value. `commit_abort` requires more than 100
delivered frames at a random abort rate of 40 %, and the traffic follows the seed, so seeds 3
and 6 of 1 to 11 deliver 98 and 100. Every ordering and loss check of that case passes. Not
checked: the complete image placed and routed with the TX_CTL reset, the release cases and
the gate-level smoke test on seeds 2 and 3, random initial values in the Icarus runs and in the
C++ harnesses of `tb/unit/engine` and `tb/unit/sample_path`, which start at X and zero.

## Release 1.0 (be7c087)

`make random-init JOBS=2` in `make release` on a fresh clone of be7c087: 17 of 17 unit
testbenches and `short` (60 of 60) passed on seed 2 and on seed 3, in about 29 minutes beside
the other release stages. `make ci` on a fresh clone of be7c087 passed the same on seed 5.
