# SDRAM pin clock moved to 6.5 ns

| field | value |
|---|---|
| command | `bash tb/unit/sdram/run.sh`, `bash tb/unit/clock/run.sh`, `python3 tb/top/run.py short snapshot --build build/tb_top` |
| commit | this change on top of 6bf1d6d (local PLL CLKOS3 at CPHASE 7, FPHASE 2) |
| tools | Verilator 5.046, Icarus Verilog 13, Yosys with read_slang, nextpnr-ecp5 0.11.1 |
| options | none |
| run time | sdram 57 s, clock 30 s, short 206 s, snapshot 251 s (9.7 minutes with two builds) |
| result | passed: sdram 87 of 87, clock 17 of 17 (both simulators and 15 planted faults), short 59 of 59, snapshot 61 of 61 |

The SDRAM pin budget at 225 degrees (6.25 ns) was positive only with the assumed 3.0 to 5.0 ns
clock to pin. The Trellis database gives the clock pin's ODDRX1F and buffer 2.56 to 2.94 ns,
and with the fastest of these the read hold came to -0.09 ns. A later pin clock helps the read
hold and costs the read setup of the slowest assumed clock pin, so every path is positive
under both sets of figures only between 6.34 and 6.80 ns. Of the two PLL steps in that window,
6.5 ns (CLKOS3_CPHASE 7, CLKOS3_FPHASE 2) leaves the larger smallest margin.

| path | 6.25 ns, assumed | 6.25 ns, database | 6.5 ns, assumed | 6.5 ns, database |
|---|---|---|---|---|
| write setup | 4.15 | 3.50 | 4.40 | 3.75 |
| write hold | 2.15 | 2.05 | 1.90 | 1.80 |
| first write word | 1.65 | 1.21 | 1.90 | 1.46 |
| read setup | 0.55 | 2.61 | 0.30 | 2.36 |
| read hold | 0.35 | -0.09 | 0.60 | 0.16 |
| DQ turnaround, write after read | 5.15 | 7.05 | 4.90 | 6.80 |

The budget now also charges the write paths in the database column with the difference
between the clock pin and the data pin cells, and the turnaround with both traces, so some
figures at 6.25 ns differ from the earlier table.

The PLL model gives the new phase in both simulators:

```
PASS SDRAM pin clock lags by 234 degrees
```

To show that this check catches a wrong phase, the testbench was built in Icarus with a copy
of `local_pll` left at FPHASE 1:

```
FAIL SDRAM pin clock lags by 234 degrees 6.250 ns
23 passed, 1 failed
```

A design of the local PLL alone was synthesized and placed with nextpnr, and its
configuration carries `CLKOS3_CPHASE 0000111` and `CLKOS3_FPHASE 010`. In the top-level cases
the SDRAM model reports no timing violation (`0 violations, 11264 words written, 729
refreshes` in `snapshot`), the latency stays 2,285 samples in every module, and the
snapshot capture across the sdram reset matches the played codes word for word.

Not run: synthesis, place and route and packing of the complete image with the new phase. The
budget rests on assumed SDRAM figures and on the assumed 2.0 ns input hold at the pin, and
neither testbench moves the delays within their ranges, so the 0.16 ns margin is shown by
arithmetic only.
