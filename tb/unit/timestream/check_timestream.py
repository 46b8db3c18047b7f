#!/usr/bin/env python3
"""Timestream datagram checker"""

import bisect
import re
import sys

MODULES = 8
FIFO_WORDS = 2048
WRITE_CYCLES = 170
REOPEN_CYCLES = 40
SOURCE_PORT = 4951
MASK32 = 0xFFFFFFFF
WARMUP_FRAMES = 16
WARM_UP = 0x10

passed = 0
failed = 0


def check(condition, what):
    global passed, failed
    if condition:
        passed += 1
        print(f"PASS {what}")
    else:
        failed += 1
        print(f"FAIL {what}")


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def mix(count, module, detector, half):
    if detector == 0:
        return 0x7FFFFFFF if half == 0 else 0x80000000
    if detector == 1:
        return 0x80000000 if half == 0 else 0x7FFFFFFF
    if detector == 2:
        return (64 if half == 0 else -64 & MASK32) if count % 128 == 0 else 0
    if detector == 3:
        return 0
    x = (count * 0x9E3779B1 + module * 0x85EBCA77 + detector * 0xC2B2AE3D + half * 0x27D4EB2F) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    return x


def rounded_mean(total, shift):
    return (total + (1 << (shift - 1))) >> shift


def clamp_shift(value):
    return 7 if value < 7 else 11 if value > 11 else value


class Levels:
    """A step function of the cycle number."""

    def __init__(self, initial):
        self.cycles = [-1]
        self.values = [initial]

    def set(self, cycle, value):
        self.cycles.append(cycle)
        self.values.append(value)

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]

    def any_over(self, start, end):
        result = self.at(start)
        first = bisect.bisect_right(self.cycles, start)
        for index in range(first, len(self.cycles)):
            if self.cycles[index] >= end:
                break
            result |= self.values[index]
        return result


def read_log(path):
    events = {key: [] for key in "NWREFDGSXCZ"}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields:
                events[fields[0]].append(fields[1:])
    return events


def main():
    log_path, sim_outputs = sys.argv[1], sys.argv[2:]
    events = read_log(log_path)
    if not events["N"] or not events["Z"]:
        check(False, "testbench log complete")
        return
    detectors = int(events["N"][0][0])
    words = 6 + 2 * detectors
    end_cycle = int(events["Z"][0][0])

    windows = sorted((int(c), int(m), int(n)) for c, m, n in events["W"])
    dsp_resets = [(int(a), int(r)) for a, r in events["R"]]
    eth_resets = [(int(a), int(r)) for a, r in events["E"]]
    stalls = [(int(a), int(r)) for a, r in events["S"]]
    conditions = Levels(0)
    for cycle, value in events["F"]:
        conditions.set(int(cycle), int(value))
    decimation = Levels(9)
    for cycle, value in events["D"]:
        decimation.set(int(cycle), clamp_shift(int(value)))
    writes = {name: [] for name in ("enables", "ip", "port", "mac")}
    for reset, _ in eth_resets:
        for name, value in (("enables", 0), ("ip", 0), ("port", 4951), ("mac", 0)):
            writes[name].append((reset, value))
    for cycle, address, data, host_mac in events["G"]:
        cycle, address, data, host_mac = int(cycle), int(address), int(data), int(host_mac)
        if address == 0:
            writes["enables"].append((cycle, data & 0xFF))
        elif address == 1:
            writes["ip"].append((cycle, data))
            writes["mac"].append((cycle, host_mac))
        elif address == 2:
            writes["port"].append((cycle, data & 0xFFFF))
    registers = {}
    for name, changes in writes.items():
        registers[name] = Levels(0)
        for cycle, value in sorted(changes, key=lambda change: change[0]):
            registers[name].set(cycle, value)
    enables, destination_ip = registers["enables"], registers["ip"]
    destination_port, destination_mac = registers["port"], registers["mac"]
    print(f"checker: {len(windows)} windows, {len(events['X'])} datagrams, "
          f"{len(dsp_resets)} dsp and {len(eth_resets)} eth resets")

    # build the expected datagrams
    expected = []
    frame_active = False
    active_shift = 11
    hop_ending = hop_starting = False
    start = end = None
    armed = [False] * MODULES
    module_shift = [0] * MODULES
    summed = [[] for _ in range(MODULES)]
    flag_start = [0] * MODULES
    windows_seen = [0] * MODULES
    warm_up_seen = [False] * MODULES
    warm_up_frames = []
    reset_index = 0
    previous_cycle = -1
    for cycle, module, count in windows:
        while reset_index < len(dsp_resets) and dsp_resets[reset_index][0] <= cycle:
            if dsp_resets[reset_index][0] > previous_cycle:
                frame_active = hop_ending = hop_starting = False
                armed = [False] * MODULES
                windows_seen = [0] * MODULES
            reset_index += 1
        previous_cycle = cycle

        # each module's own warm-up, its first 16 windows after a reset
        window_warm_up = windows_seen[module] < WARMUP_FRAMES
        windows_seen[module] += 1
        if module == 0:
            ending = frame_active and count % (1 << active_shift) == 0
            starting = False
            if not frame_active or ending:
                shift = decimation.at(cycle)
                starting = count % (1 << shift) == 0
                frame_active = starting
                if ending:
                    end = start
                if starting:
                    active_shift = shift
                    start = (count, 1000 + (cycle + 1) // 120_000, ((cycle + 1) // 6) % 20_000)
            hop_ending, hop_starting = ending, starting
        if hop_ending and armed[module]:
            flags = conditions.any_over(flag_start[module], cycle) & ~WARM_UP
            flags |= WARM_UP if warm_up_seen[module] else 0
            if warm_up_seen[module]:
                warm_up_frames.append((end[0], module))
            values = []
            for detector in range(detectors):
                for half in (0, 1):
                    total = sum(signed32(mix(c, module, detector, half)) for c in summed[module])
                    values.append(rounded_mean(total, module_shift[module]) & MASK32)
            expected.append(dict(cycle=cycle, module=module, count=end[0], seconds=end[1], samples=end[2],
                                 shift=module_shift[module], flags=flags, values=values,
                                 frames=len(summed[module])))
        if hop_starting:
            armed[module] = True
            summed[module] = [count]
            flag_start[module] = cycle
            module_shift[module] = active_shift
            warm_up_seen[module] = window_warm_up
        elif armed[module] and not hop_ending:
            summed[module].append(count)
            warm_up_seen[module] |= window_warm_up
        else:
            armed[module] = False

    # decide what can be lost, what must be dropped and the drop count
    dropped_total = 0
    drop_seen = [False] * MODULES
    stall_store = None
    for datagram in expected:
        cycle, module = datagram["cycle"], datagram["module"]
        datagram["state"] = "sent"
        for assert_cycle, release_cycle in dsp_resets:
            if cycle <= assert_cycle <= cycle + WRITE_CYCLES:
                datagram["state"] = "absent"
            elif cycle + WRITE_CYCLES < assert_cycle < cycle + 20_000:
                datagram["state"] = "optional"
        counted = False
        for assert_cycle, release_cycle in eth_resets[1:]:
            if assert_cycle <= cycle + 2 <= release_cycle + REOPEN_CYCLES:
                counted = True
            elif cycle + 2 < assert_cycle <= cycle + WRITE_CYCLES - 10:
                counted = True
            elif cycle + WRITE_CYCLES < assert_cycle < cycle + 20_000 and datagram["state"] == "sent":
                datagram["state"] = "optional"
        stall = next(((a, r) for a, r in stalls if a <= cycle <= r), None)
        if stall and not counted and datagram["state"] != "absent":
            if stall_store is None or stall_store[0] != stall:
                stall_store = (stall, [0, 0])
            slots, fifo = stall_store[1]
            enabled = enables.at(cycle + WRITE_CYCLES) >> module & 1
            if FIFO_WORDS - fifo * words < words:
                counted = True
            elif slots < 2:
                stall_store[1][0] += enabled
            else:
                stall_store[1][1] += 1
        datagram["dropped"] = dropped_total
        datagram["flags"] |= drop_seen[module] << 6
        if counted:
            datagram["state"] = "absent"
            dropped_total += 1
            drop_seen[module] = True
        elif datagram["state"] != "absent":
            drop_seen[module] = False
        if datagram["state"] != "absent" and not enables.at(cycle + WRITE_CYCLES) >> module & 1:
            datagram["state"] = "absent"
        if cycle + WRITE_CYCLES + 8000 > end_cycle and datagram["state"] == "sent":
            datagram["state"] = "optional"

    # compare the received datagrams
    by_key = {(d["count"], d["module"]): d for d in expected}
    received = {}
    order_ok = True
    last_cycle = -1
    field_errors = {}
    destination_errors = 0
    unexpected = []
    for done, grant, mac, ip, source_port, port, length, payload in events["X"]:
        data = bytes.fromhex(payload)
        if len(data) != int(length) or len(data) != 4 * words:
            field_errors["length"] = field_errors.get("length", 0) + 1
            continue
        module = data[2]
        count = int.from_bytes(data[4:10], "big")
        key = (count, module)
        reference = by_key.get(key)
        if reference is None or reference["state"] == "absent" or key in received:
            unexpected.append(key)
            continue
        received[key] = reference
        if reference["cycle"] < last_cycle:
            order_ok = False
        last_cycle = reference["cycle"]
        fields = {
            "version": (int.from_bytes(data[0:2], "big"), 1),
            "flags": (data[3], reference["flags"]),
            "detector count": (int.from_bytes(data[10:12], "big"), detectors),
            "IRIG-B seconds": (int.from_bytes(data[12:16], "big"), reference["seconds"]),
            "IRIG-B sample count": (int.from_bytes(data[16:20], "big"), reference["samples"]),
            "log2 D": (data[20], reference["shift"]),
            "reserved byte": (data[21], 0),
            "dropped count": (int.from_bytes(data[22:24], "big"), reference["dropped"] & 0xFFFF),
        }
        values = [int.from_bytes(data[24 + 4 * i:28 + 4 * i], "big") for i in range(2 * detectors)]
        fields[f"I and Q at D = {1 << reference['shift']}"] = (values, reference["values"])
        for name, (got, want) in fields.items():
            if got != want:
                if name not in field_errors:
                    print(f"checker: module {module} frame {count}: {name} differs")
                field_errors[name] = field_errors.get(name, 0) + 1
            else:
                field_errors.setdefault(name, 0)
        grant = int(grant)
        want_ip = destination_ip.at(grant)
        want_mac = (0x01005E000000 | want_ip & 0x7FFFFF) if want_ip >> 28 == 0xE else destination_mac.at(grant)
        if (int(ip), int(mac), int(port), int(source_port)) != (want_ip, want_mac, destination_port.at(grant),
                                                              SOURCE_PORT):
            destination_errors += 1

    required = [d for d in expected if d["state"] == "sent"]
    missing = [(d["count"], d["module"]) for d in required if (d["count"], d["module"]) not in received]
    optional_lost = sum(1 for d in expected if d["state"] == "optional" and (d["count"], d["module"]) not in received)
    print(f"checker: {len(expected)} datagrams in the reference, {len(required)} required, "
          f"{len(received)} matched, {optional_lost} optional ones lost")
    check(not missing, f"every required datagram received ({len(missing)} missing {missing[:4]})")
    check(not unexpected, f"no unexpected or repeated datagram ({unexpected[:4]})")
    check(order_ok, "datagrams arrive in window order")
    check(destination_errors == 0, f"destination MAC, address and ports follow the registers "
                                   f"({destination_errors} wrong)")
    for name, errors in sorted(field_errors.items()):
        check(errors == 0, f"{name} in every datagram ({errors} wrong)")
    shifts = {d["shift"] for d in received.values()}
    check({7, 8, 9} <= shifts, f"D = 128, 256 and 512 received ({sorted(1 << s for s in shifts)})")

    # named cases
    counts = sorted({k[0] for k in received})
    check(counts[:1] == [128], f"first frame after power-up starts at hop 128 ({counts[:1]})")
    shift_of = {k[0]: d["shift"] for k, d in received.items()}
    check(shift_of.get(256) == 7 and shift_of.get(512) == 9 and not any(256 < c < 512 for c in counts),
          "a change to D = 512 ends the D = 128 frame and leaves hops 384 to 511 unsent")
    check(shift_of.get(1024) == 8, "a change to D = 256 starts at the end of the D = 512 frame")
    reset_cycle = dsp_resets[1][0] if len(dsp_resets) > 1 else None
    after_reset = [d for d in expected if reset_cycle and d["cycle"] > reset_cycle]
    check(bool(after_reset) and after_reset[0]["count"] == 1792,
          f"first frame after the dsp reset starts at hop 1792 "
          f"({after_reset[0]['count'] if after_reset else None})")
    cut = [k for k in received if k[0] == 1280 and k[1] >= 3]
    check(not cut, "datagrams cut by the dsp reset are never sent")
    check(any(d["flags"] & 0x02 for d in received.values()), "a short fault is flagged in its frame")
    frame = sorted(k[1] for k in received if k[0] == 512)
    between = sorted(k[1] for k, d in received.items() if k[0] == 512 and d["flags"] & 0x04)
    check(frame and between == frame,
          f"a fault between two window openings is flagged in every module sent ({between} of {frame})")
    stall_drops = 3 * MODULES - 2 - FIFO_WORDS // words
    check(any(d["flags"] & 0x40 for d in received.values()) and dropped_total == 2 + stall_drops,
          f"drops are counted ({dropped_total}) and flagged in the next datagram")
    check(any(d["flags"] & WARM_UP for d in received.values()), "warm-up is flagged")
    last_reset = dsp_resets[-1][0] if len(dsp_resets) > 2 else None
    boundary = [d for d in expected if last_reset and d["cycle"] > last_reset][:MODULES]
    flagged = [d["module"] for d in boundary if d["flags"] & WARM_UP]
    check(len(boundary) == MODULES and flagged == [0] and all((d["count"], d["module"]) in received for d in boundary),
          f"a frame that starts 16 hops after a dsp reset is flagged warm-up in module 0 alone "
          f"(frame {boundary[0]['count'] if boundary else None}, flagged in modules {flagged})")

    # add the testbenches' own checks
    for path in sim_outputs:
        with open(path) as output:
            text = output.read()
        sim_passed = len(re.findall(r"^PASS ", text, re.M))
        sim_failed = len(re.findall(r"^FAIL ", text, re.M))
        summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
        check(summary is not None and int(summary.group(2)) == 0 and sim_passed > 0,
              f"{path.rsplit('/', 1)[-1]} ran to its end ({sim_passed} passed, {sim_failed} failed)")

if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        check(False, f"checker ran ({error!r})")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
