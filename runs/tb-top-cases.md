# Top-level testbench against the model

| field | value |
|---|---|
| command | `tb/top/run.sh short`, `long`, `reset_adc_bit`, `clock_stop`, `ref_loss`, `dco_sweep`, `powerup` |
| commit | 621c153 for every case (earlier passing runs at b2a16c4 and 8b82223 gave the same figures) |
| tools | Verilator 5.046 (`--binary --timing`), Python 3.11.7, NumPy 2.4.6 |
| options | seed `+verilator+seed+5`, fault-machine good time 2,500 local cycles (100 us) instead of 10 ms |
| run time | 1.5 to 2.5 min per case (two simulation passes and the model), 11 min for the six DCO phases |
| result | passed, every case: short 27, long 27, reset_adc_bit 27, clock_stop 28, ref_loss 29, powerup 27 and dco_sweep 163 checks, 0 failed |

Each case starts from power-up with the synthesizer silent until it is programmed. The
start sequencer programs it, trains the eight lanes on the ADC's one-bit-high pattern and
releases the sample path at sample 26,298 or 26,319 (about 1.3 ms). A first pass records the origin of each
dsp epoch, the permission changes and every table strobe; the model then writes the DAC words
for exactly those events, and a second pass compares every carrier and nuller word of every
module at the pins, from the moment the DAC clocks run from the sample PLL.

| case | what it does besides the start | words compared per DAC | latency in all 8 modules |
|---|---|---|---|
| short | dsp reset alone at sample 44,000 | 54,325 | 2,285 |
| long | the model's steady-state nulling case, 114,688 samples | 107,573 | 2,285 |
| reset_adc_bit | adc_bit reset alone at sample 44,000 | 54,325 | 2,285 |
| clock_stop | sample clock stopped for 2,000 samples at 44,000, full restart | 91,149 | 2,285 |
| ref_loss | reference lost for 20,000 samples at 42,000, with a 400-sample clock stop inside | 91,149 | 2,285 |
| dco_sweep | DCO and data shifted by 0 to 5.95 ns in steps of 1.19 ns, lane skews up to 2.5 ns | 54,325 per phase | 2,285 in every phase |
| powerup | the start alone, no reset | 54,325 | 2,285 |

Lines from the reports:

```
tb_top: epoch 1: sample 44002 reached the sample path 4.000 periods after its FCO edge
tb_top: pass: latency [2285] in every module, model 2285
tb_top: pass: midscale within 1 ms of the sample clock stopping ([0.24] us)
tb_top: pass: both combs at zero 615.2 us after the reference was lost
tb_top: pass: 3 table accesses in the first cycle after a reset ended (1 done, 2 refused)
tb_top: pass: latency [2285] across all 6 variants
```

Every sample reaches the sample path four periods after the FCO edge that frames it, in every
epoch and DCO phase, which is the deserializer budget. A table access in the first eth cycle
after a reset ends is refused while the eth side has not yet seen the dsp domain ready, and is
then never executed; after an adc_bit reset, with dsp running, it ran exactly once.

The first sweep run failed at the second DCO phase with one lane untrained. The cause was in
the testbench: Verilator dropped transport-delayed data edges once the delay exceeded one bit
period (1.19 ns of DCO phase plus 2.38 ns of skew). The serializer now drives each lane on
its own schedule, and the lane trains at that skew. The first clock-stop and reference-loss
runs failed on the words latched while the PLL ran free after its reference stopped; the
model cannot predict them, so the 40 samples after a stop are left out of the comparison and
the time to midscale is checked instead.

Not checked here: the Ethernet, timestream, SDRAM and IRIG-B units, which are not built; the
frame counter across resets; a dac reset alone; timing of the routed design (zero-delay
simulation); coverage.
