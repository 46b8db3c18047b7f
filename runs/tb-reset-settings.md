# Settings through an eth reset and table writes through a dsp reset

| field | value |
|---|---|
| command | `tb/top/run.py oscillator_stop`, `tb/top/run.py oscillator_stop_stream`, `make tb-short`, `tb/top/run.py resets`, `flow/run_tests.py unit --only table_reset clock` |
| commit | before the fix: ecb18e5 with the case files of ed7162a (golden role). After the fix: the merge of 35cb278 (3bc2c45) with the testbench commits up to e39ad00 |
| tools | Verilator 5.046, Python 3.11.7, NumPy 2.4.6 |
| options | `+verilator+rand+reset+2 +verilator+seed+5`, `+flash_role=golden` in both oscillator cases, on a machine shared with other simulations (load 11 to 14 on 15 cores) |
| run time | `oscillator_stop` 81 s a run (61 s inside `make tb-short`), `oscillator_stop_stream` 19 to 20 min, `tb/unit/table_reset` 23 s with its two planted faults |
| result | the oscillator cases fail on the RTL before the fix (9 of 10 settings at their reset values, no datagram after the relock) and pass after it. The table reset bench passes on both, as a zero-delay run must |

## The oscillator stop

`tb_top:oscillator_stop` writes the timestream settings, arms a capture and writes the flash
address and length, and about 100 µs later stops the 25 MHz oscillator for 5 µs. The local
PLL model drops lock 100 ns into the stop, eth and sdram are reset, the PHY is held for
`PHY_RESET_CYCLES` and the sequencer restarts the sample path from step 0. The case checks
that the stop did all of this once before it reads the settings back at step 8.

```
tb_top: local oscillator stopped at sample 32000 for 5.00 us
tb_top: local PLL lock 0 at sample 32002
tb_top: local oscillator back at sample 32099
tb_top: eth in reset at sample 32102
tb_top: local PLL lock 1 at sample 32262
tb_top: sequencer at step 8 at sample 55092
```

On the RTL before the fix the eth reset asserted with the lock drop (sample 32002), and every
setting of the eth side came back at its reset value. Only the decimation, a dsp register
reset at power-up alone, was kept.

```
tb_top: FAIL: oscillator stop: the 10 timestream, snapshot and flash settings kept through the eth and sdram resets (9 lost: ['00030001 read 0x0, written 0xc0a80177', '00030004 read 0x0, written 0x212', '00030005 read 0x0, written 0x3456789a', '00030002 read 0x1357, written 0x4a57', '00030000 read 0x0, written 0xbd', '00040001 read 0x1, written 0xf', '00040002 read 0x8000, written 0x7925', '00050040 read 0x0, written 0x3a5000', '00050041 read 0x0, written 0x12345'])
44 passed, 1 failed
```

The fix clears these registers at power-up only and asserts the eth reset on a clock edge.
The reset now arrives on the second edge after the eth clock comes back (sample 32102), and
every value reads back.

| register | written | before the fix | after the fix |
|---|---|---|---|
| decimation `0x3010` | 11 | 11 | 11 |
| module enable `0x0003_0000` | 0xBD | 0 | 0xBD |
| destination `0x0003_0001` | 192.168.1.119 | 0.0.0.0 | 192.168.1.119 |
| port `0x0003_0002` | 19,031 | 4,951 | 19,031 |
| MAC `0x0003_0004`, `0x0003_0005` | 02:12:34:56:78:9A | 0 | 02:12:34:56:78:9A |
| snapshot select `0x0004_0001` | 0x0F | 0x01 | 0x0F |
| snapshot length `0x0004_0002` | 31,013 | 32,768 | 31,013 |
| flash address `0x0005_0040` | 0x3A5000 | 0 | 0x3A5000 |
| flash length `0x0005_0041` | 0x12345 | 0 | 0x12345 |
| `oscillator_stop` | | 44 passed, 1 failed | 45 passed, 0 failed |
| `oscillator_stop_stream` | | 45 passed, 2 failed (0 datagrams) | 55 passed, 0 failed |

`oscillator_stop_stream` runs the same stop with the whole table to sample 1,104,000. The
restart's dsp reset leaves frame 2,048 as the first after the relock. After the fix its six
datagrams leave between samples 1,098,219 and 1,098,886, all to 192.168.1.119 port 19,031
and MAC 02:12:34:56:78:9A, with flags 0 and I and Q equal to the model. Before it, the board
sent no datagram at all.

## Testbench changes that the fix needed

Three checks of the top-level testbench had to follow the design or the case.

1. The LED check compared `led[0]` with step 8 whenever `eth_reset` was low. With the eth
   reset on a clock edge, `eth_ready` still falls at once and darkens the LED one or two eth
   cycles before the sequencer leaves step 8, and the check counted one mismatch in
   `oscillator_stop` on the fixed RTL. The check now follows `eth_ready` of the cycle before.
   `resets`, which forces an eth reset alone, passes with it (68 passed, 0 failed).
2. The timestream comparison took all eight of the model's datagrams, so with modules 0xBD it
   reported those of modules 1 and 6 missing (54 passed, 1 failed). It now compares the
   enabled modules only. `short` gives the same 58 checks on its logs.
3. Every case runs an unconfirmed primary image, whose confirmation time is 3 ms in the
   testbench. In the first long run it erased block 0 at 3.19 ms and lowered PROGRAMN at
   sample 127,027, after which the combs stayed at zero. Both oscillator cases now run as the
   golden image.

## Table writes through a dsp reset

`tb/unit/table_reset` wires the reset synchronizers (`ON_EDGE` on the copies and on the
port's four-stage synchronizer), the table port, the dsp registers and the detector table as
the top level does, behind the eth side's arbiter. For each of 200 writes it raises the dsp
reset request at one of 10 offsets from the first dsp edge that samples the table request
and one of 5 phases in the cycle, then reads back 24 words. Each row gives the five phases of
one offset (D done and landed, L landed with an error status, - dropped).

| offset | detector field, before | after | decimation, before | after |
|---|---|---|---|---|
| 0 | ----- | ----- | ----- | LLLLL |
| 1 | ----- | LLLLL | ----- | LLLLL |
| 2 | ----- | LLLLL | ----- | LLLLL |
| 3 | LLLLL | LLLLL | LLLLL | LLLLL |
| 4 | DDLDD | DDLDD | LLDDD | LLDDD |
| 5 to 9 | DDDDD | DDDDD | DDDDD | DDDDD |

The gain and the queued field follow the detector field, apart from which phase of offset 4
already sees the done status. Before the fix the reset cleared the
port's strobe inside the cycle, so a write was dropped up to offset 2. With the reset on the
edge the engine's copy asserts on the second edge and the port's on the third, so the
engine takes every write whose reset request comes after the request is seen, and the
decimation, which no dsp reset touches, takes every write the port strobes. In both runs
every target held its old or its new word, no other word changed, every write reported done
had landed and a write landed exactly when the dsp side took it (10,533 checks, 0 failed).
The "before" run used a copy of the bench without the `ON_EDGE` parameter, which the RTL of
that commit does not have.

Two faults planted in copies of the detector table are caught. A reset that clears the
pending write and a reset that empties the queue each fail 75 checks, all on queued writes,
among them 29 writes reported done that never landed. The first fault loses no direct write,
because the write reaches the EBR on the same edge that clears the pending flag.

## Not checked

A zero-delay simulation cannot place a reset inside a flop's setup window, which is the
hazard that the edge-asserted resets remove, so neither bench could fail on the RTL before
the fix for that reason. The table reset bench ran in Verilator only. The oscillator was
stopped for 5 µs only, not across the 3 to 8 µs range, and on seed 5 only. `make tb-long`
and `make unit` as a whole were not run. `resets` and every long case still report the
flash model's "access after the reload began" once the unconfirmed primary reboots near
6 ms, which no check counts.
