# Top-level testbench speed

| field | value |
|---|---|
| command | `make tb-short`, then `tb/top/run.py <case>` for the nine flash cases of the long set, `clock_stop` and `dco_sweep`, each on both commits; the first 5.2 ms of `short` (its first pass) and the first 20 ms of `flash_update_full` on both simulators side by side |
| commit | 169c136 before, 9ffaa8a after (testbench and simulator options), 71d2acc for the single-pass fix |
| tools | Verilator 5.046 (`--binary --timing`), g++ 12.4.0, perf 6.12.117 with uprobes on the generated `_eval` |
| options | seed `+verilator+seed+5`, on a machine shared with other place and route and simulation runs (load average 11 to 19 on 15 cores during the timings) |
| run time | 5 to 6 minutes for `tb-short`, 3 to 31 minutes a flash case |
| result | 33 % more board time per second with the sample clock stopped and 4 to 6 % with it running, with every check and every output file of 15 cases unchanged |

## Where the time goes

The simulator spends most of its time on the work that Verilator repeats at every time step,
not on the design's logic. Every step evaluates all 199 triggers of the active region (207
after the change) and the 8,000-line active-region function, about 3.5 and 1.5 times a step.
The steps come from the design's own clocks (the four outputs of the local PLL model give
about 35 a frame of 50 ns, the sample PLL 12), from the PHY model's receive clock and data
(25) and from the ADC model (28 with the sample clock stopped, about 41 with the DELAYF taps
when it runs).

```
stopped clock, flash_update_full, perf record on the running simulator
    25.77%  Vtb_top___024root___eval_act
    24.45%  Vtb_top___024root___eval_triggers_vec__act
     5.07%  VlTriggerScheduler::resume
     4.14%  Vtb_top___024root___eval_nba
     3.24%  Vtb_top_sdram_device___act_comb__TOP__tb_top__DOT__u_sdram__2
```

With the sample clock stopped the ADC model still woke its DCO process 14 times and its
eight lane processes 14 times each a frame, only to write the low level that the pins
already had. The DCO and the lanes now sleep from a stopped frame to the start of the next
running one, which the frame process announces, so their edges in a running frame are
exactly those of before. The PHY model skips the time step of an idle byte's high nibble,
which would not change the pins. The seven event waits on the ADC index no longer wake at
every sample when their case leaves them unset, and the simulator is compiled with `-O2`
instead of `-O1`.

Three other settings were dropped. With `--threads 2` the simulator ran at a quarter of the
speed, and Verilator `-O3` and g++ `-O3` gave nothing over `-O2`. The PLL and DELAYF models in
`sim/ecp5` were left as they are.

| figure | 169c136 | 9ffaa8a |
|---|---|---|
| `short`, first pass, 5.2 ms | 77.2 us/s (67.4 s) | 80.6 us/s (64.6 s) |
| `flash_update_full`, first 20 ms | 141 us/s (141.7 s) | 189 us/s (105.8 s) |
| the same two at a load of 19 | 52.3 and 92 us/s | 55.5 and 121 us/s |
| time steps a frame, sample clock running (samples 20,000 to 40,000 of `short`) | 113.8 | 107.9 |
| time steps a frame, sample clock stopped at sample 4,000 (samples 8,000 to 24,000 of the same run) | 98.7 | 65.5 |
| simulator build | 33 s | 47 to 55 s |

## Behaviour

Every check line of every case and every file that the runs write (PHY logs, records,
captures, SDRAM and IRIG-B records, flash contents and logs, host states) is the same on
both commits, after the paths and run times are taken out.

| case | checks before | checks after |
|---|---|---|
| `short`, `short_64`, `sdram_reset`, `flash_update` | 63, 60, 53, 96 passed | 63, 60, 53, 96 passed |
| `flash_update_stopped`, `flash_transport`, `flash_map` | 48, 40, 96 passed | 48, 40, 96 passed |
| `flash_confirm`, `flash_restore`, `flash_identity` | 135, 168, 209 passed | 135, 168, 209 passed |
| `flash_power_loss`, `flash_reboot`, `flash_resets` | 217, 88, 44 passed | 217, 88, 44 passed |
| `clock_stop`, `dco_sweep` (six DCO phases with lane skews) | 47, 277 passed | 47, 277 passed |

## The full-size update

`flash_update_full` had never reached its simulation. A single pass loaded the ADC codes of a
vector folder that it does not have, and with 36,050,000 samples it stopped at once:

```
%Fatal: adc_device.sv:34: Assertion failed in tb_top.u_adc.load_codes: adc_device: 36050000 samples, at most 2097152
```

A single pass now keeps the hashed codes of a first pass (71d2acc). In `flash_update_stopped`
this removes the `$readmem file not found` warning from the log of each power-up, and every
other file and all 48 checks are unchanged. `make tb-release` was started on 71d2acc at
07:23 UTC. Before its simulation the model computes the detector table over all 36,050,000
samples, which took 24 minutes, and again over 14,200,000 for the second power-up. Its
simulation began at 07:48 and ran at 269 us/s over its first 78 ms, so its 2.5 s of board
time take about 2.6 hours and the run should end near 10:45 UTC (11:40 at the 189 us/s of
the loaded measurement above).

## Not checked

The other long cases (`faults`, `ref_loss`, the timestream, reset and SDRAM cases and the
rest), the gate-level smoke test and the coverage build, which share the changed testbench,
were not run on both commits. The timings come from a shared machine whose load changed
between runs, so only the ratios of runs side by side are firm. Side by side, `clock_stop`
took 152 and 150 s and the `dco_sweep` phases 122 to 141 s and 112 to 127 s.
