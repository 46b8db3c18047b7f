# SDRAM read window from the Trellis database

| field | value |
|---|---|
| command | `python3 tb/unit/sdram/pin_budget.py`, `bash tb/unit/clock/run.sh`, `bash tb/unit/sdram/run.sh` |
| commit | 3be00ca (local PLL CLKOS3 at CPHASE 7, FPHASE 0) |
| tools | Python 3.11, Verilator 5.046, Icarus Verilog, Project Trellis database in /usr/local/share/trellis |
| options | none |
| run time | budget under 1 s, clock 30 s, sdram 40 s |
| result | budget passes (smallest slack 0.46 ns), clock 24 of 24 in both simulators with every planted fault caught, sdram 98 of 98 |

The budget of be7c087 kept every path positive only for a pin clock phase between 6.34 and
6.80 ns, and its smallest margin, 0.16 ns of read hold, rested on an assumed input hold of
2.0 ns at the pin. The Trellis database for speed grade 8 gives the input register a hold of
0.258 ns at its own input, behind an LVCMOS33 input buffer of 0.921 to 0.970 ns. The pin
therefore needs no hold of its own, and the read hold at 6.5 ns became 2.32 ns against a
read setup of 1.38 ns, even with the 0.5 ns clock-net skew now charged to the reads.

`pin_budget.py` takes every FPGA figure that the database gives (output register, ODDRX1F,
buffer out, enable and in, input register setup and hold, fabric clock to out) and keeps the
rest assumed. The database has no DELAYF or DELAYG entry and no clock network delay:

```
pin_budget: the database gives no DELAYF or DELAYG step
  data_out         2.837 to 3.211
  clock_out        2.558 to 2.936
  input_setup      0.317
  input_hold       0.258
```

Read setup and read hold add up to 3.70 ns at every phase, and the capture is centred at
6.03 ns. CLKOS3 now runs three VCO cycles behind CLKOS2 (6.0 ns, 216 degrees).

| path (ns) | 6.5 ns, be7c087 budget | 6.5 ns, database | 6.0 ns, database |
|---|---|---|---|
| write setup | 3.75 | 3.75 | 3.25 |
| write hold | 1.80 | 1.80 | 2.30 |
| first write word | 1.46 | 0.96 | 0.46 |
| read setup | 2.36 | 1.38 | 1.88 |
| read hold | 0.16 | 2.32 | 1.82 |
| DQ turnaround, write after read | 6.80 | 5.91 | 6.41 |

The first write word loses 0.5 ns against the earlier budget because the clock-net skew is
now charged to it, and at 6.0 ns it is the smallest slack, set by the assumed 6.0 ns of the
fabric DQ enable. Every path stays positive between 5.55 and 7.87 ns. Both read paths keep
more than 0.3 ns, so no adjustable delay was added to the DQ inputs.

On the phase of be7c087 the script fails, which is the check seen failing once:

```
pin_budget: local PLL sets 6.50 ns
pin_budget: FAILED, the read capture is centred at 6.0 ns
```

It also fails when the database is missing (`--database /nonexistent`). The clock testbench
gives `PASS SDRAM pin clock lags by 216 degrees` in Verilator and Icarus.

Not run: place and route of the whole image with the new phase, and any testbench that moves
the SDRAM output timing within its range. The budget rests on the assumed SDRAM figures,
traces, clock-net skew and DQ enable delay, and on database figures in place of the data
sheet's pin-referred ones.
