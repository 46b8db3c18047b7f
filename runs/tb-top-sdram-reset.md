# sdram reset inside a read burst and a write burst

| field | value |
|---|---|
| command | `bash tb/top/run.sh sdram_reset`, `bash tb/top/run.sh --coverage sdram_reset --build build/tb_top_coverage`, `python3 flow/run_tests.py top --folder tb/top --set short --seed 5`, `RANDOM_SEED=2` and `3` with `bash tb/top/run.sh sdram_reset` |
| commit | 1.0 controller: 56f8f32 for the normal build, 95a7ea9 for the coverage build and the short set (the same case, with the model's rule for the pins during a reset still counting any command). Controller fix: the merge of the controller change (a4c9c5d) with the commit that adds this part of the record (`+changes`) |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6 |
| options | `+verilator+rand+reset+2 +verilator+seed+N`, seed 5 unless named, one simulation per case |
| run time | 82 to 124 s per run of the case |
| result | failed on the 1.0 controller (52 passed, 1 failed in every build), passes with the controller fix (53 passed, 0 failed in the normal and the coverage build and on seeds 2, 3 and 5) |

## The case

The case is in the short set, so CI runs it on seed 5, `make random-init` on seeds 2 and 3
and `make coverage` with every other case. It adds about 95 s to `make tb-short`.

`tb_top:sdram_reset` puts one sdram reset inside the read burst of a block read and one
inside a page burst of a capture. The testbench does not aim at a sample. After the sample
given by `+reset_sdram_read_after` (or `+reset_sdram_write_after`) it waits until the SDRAM
model is in a burst of that kind, lets 100 words pass and forces the reset source a set time
after a pin clock edge. The read reset falls 0.5 ns after an edge, inside the part's hold
time, and the write reset 1.0 ns before one, inside its setup time. The reset lasts 800
samples (40 µs), long enough for the status reads to see it.

The model reports where each reset found the bus, and the case takes that report, not the
testbench's aim, as its proof that the reset landed inside a burst:

```
tb_top: resetting sdram alone at sample 30748, 100 words into a read burst
sdram_device: controller reset at 1537745442 ps, 500 ps after the clock edge, contents dropped, inside a read burst at bank 0 column 357
tb_top: resetting sdram alone at sample 38020, 100 words into a write burst
sdram_device: controller reset at 1901373032 ps, 9000 ps after the clock edge, contents dropped, inside a write burst at bank 2 column 482
```

Every other check of the case passes on 1.0. The block read ends with status 1 after 23 of
its 256 words, which equal the SDRAM, and the rest read 0. After each reset the status reads
are refused, then read 5, 0, 0 and then 0, 0, 0 with select and length kept. The model
initializes again after each reset. The 1,506 capture words written before the write reset (two pages and 482 words of the third)
equal the played codes, the two pages due by then are whole and no word follows. A 4-page
capture after both resets is complete word for word, and its 512 words read back equal the
SDRAM. Every DAC word equals the model.

## Failure on 1.0

The 1.0 controller clears its pin registers with the asynchronous sdram reset, so the pins
change at the moment the reset arrives. The model has no reset of its own in this sense,
because the part keeps sampling its pins, and it now checks hold at every pin change and the
setup of CKE at every edge through a controller reset:

```
sdram_device: error: 1537745442 ps, cycle 153755: command input changed 500 ps after the clock edge, hold 1000 ps
sdram_device: error: 1901374033 ps, cycle 190117: CKE changed 1001 ps before the clock edge, setup 1500 ps
tb_top: FAIL: SDRAM initialized and every command met the part's timing (tb_top: sdram: 2 violations, 5602 words written, 201 refreshes, initialized 1)
52 passed, 1 failed
```

Before this change the model ignored the command pins while its reset input was high, and
that input rises in the same time step as the pins of the 1.0 controller change. Whether a
hold violation was seen then depended on the order of events, besides the phase of the
reset. A reset at a random time falls in the hold window with a chance of about one in ten,
so a case that aimed at a sample could pass on 1.0 by luck.

## With the controller fix

The controller fix passes the sdram reset through two more `clk_sdram` flops and resets the
pin registers synchronously, so the pins go to deselect with CKE low and DQM high on a clock
edge, at the third `clk_sdram` edge after the reset rises. The resets land at the same
places, and the model flags nothing:

```
sdram_device: controller reset at 1537744942 ps, 500 ps after the clock edge, contents dropped, inside a read burst at bank 0 column 357
sdram_device: controller reset at 1901372532 ps, 9000 ps after the clock edge, contents dropped, inside a write burst at bank 2 column 482
tb_top: pass: SDRAM initialized and every command met the part's timing (tb_top: sdram: 0 violations, 5602 words written, 201 refreshes, initialized 1)
53 passed, 0 failed
```

| run | 1.0 controller | controller fix |
|---|---|---|
| `sdram_reset`, normal build, seed 5 | 52 passed, 1 failed (2 violations) | 53 passed, 0 failed |
| `sdram_reset`, coverage build, seed 5 | 52 passed, 1 failed (2 violations) | 53 passed, 0 failed |
| `sdram_reset`, seeds 2 and 3 | not run | 53 passed, 0 failed each |
| `snapshot`, coverage build | not run here | 61 passed, 0 failed |
| `resets` and `snapshot_commands`, normal build | not run here | 67 and 58 passed, 0 failed |
| `make tb-short` (`short` and `sdram_reset`) on 78d2ea6 | not run | 2 passed, 0 failed (325 s and 134 s) |

The last three rows show that the model's new checks of the pins through a reset flag
nothing in the other cases that reset sdram, once the controller moves its pins on clock
edges.

The random initial values of seeds 2 and 3 leave every reset at the same sample and phase
as seed 5, because the case aims at the model's bursts and not at a time.

## Checks seen to fail

With the resets moved 400 words into their bursts (a copy of the case with
`+reset_sdram_words=400`, not committed) the read reset lands after the 256-word burst has
ended and the write reset after its page burst, and both landing checks fail:

```
tb_top: FAIL: read reset: forced once after the request was sent and landed inside a read burst (['tb_top: resetting sdram alone at sample 30808, 400 words into a read burst'], [])
tb_top: FAIL: write reset: forced once after the request was sent and landed inside a write burst (['tb_top: resetting sdram alone at sample 38080, 400 words into a write burst'], [])
49 passed, 4 failed
```

The same run found a weakness of the status check. The later reset ended while a status
request was running, so its first three reads were refused and the last three done. That is
what the interface asks, and the check now takes a request split by the end of the reset as
the step from "reset" to the phase of its later reads.

## What was not checked

The model cannot see whether the controller drives DQ during a reset. In a two-state
simulator a released bus has no value of its own, so the release of DQ is checked only
where the model drives DQ at the same time, which it stops doing at the reset. The model
also ends its burst at the reset, while a real part continues or suspends it.
