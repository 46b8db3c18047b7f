# Host scenarios of the top-level cases

import collections
import os
import subprocess
import sys

import host

SAMPLE_PS = 50_008
BYTE_PS = 8_000
HOP = 256

# F of detector 1,023 (module 7, slot 127), a slot that no case enables
PROBE_ADDRESS = 0x1FF8

# An access waiting when a reset ends reaches its port within the synchronizers and one refused
# operation of the bridge, about 15 eth cycles.
ACCESS_CYCLES = 32

SPACE_DSP = 0x0000
SPACE_ETH = 0x0001
SPACE_LOCAL = 0x0002
SPACE_STREAM = 0x0003
SPACE_SNAPSHOT = 0x0004

# status, pages written, start frame, module select and length
SNAPSHOT_STATUS = [0x0004_0003, 0x0004_0004, 0x0004_0005, 0x0004_0006, 0x0004_0001, 0x0004_0002]

# A capture's first sample follows module 0's frame end e by 101 periods, and frame_start is
# high in period e + 104. The dsp domain sees ADC sample n in period n + 4.
FIRST_SAMPLE_AFTER_FRAME_END = 101
FRAME_START_AFTER_FIRST = 3
RECORD_LAG = 4

# The arm reaches the dsp domain about 0.1 µs after its acknowledge, and the frame start
# estimate above is good to a period or two.
ARM_CROSSING = 4

# registers of the eth, local, timestream and snapshot spaces: address, access, mask, reset value.
# The testbench builds the control block with a good time of 2,500 cycles.
REGISTERS = [
    (0x0001_0000, "read", 0xFFFFFFFF, None),
    (0x0001_0001, "read", 0x0001FFFF, None),
    (0x0001_0010, "read", 0x0000000F, None),
    (0x0001_0011, "read", 0x000000FF, None),
    (0x0001_0012, "command", 0xFFFFFFFF, 0),
    (0x0001_0020, "read", 0xFFFFFFFF, "own"),
    (0x0001_0030, "read", 0xFFFFFFFF, None),
    (0x0001_0031, "read", 0xFFFFFFFF, None),
    (0x0001_0032, "read", 0x0000FFFF, None),
    (0x0001_0033, "read", 0x0000FFFF, None),
    (0x0001_0034, "read", 0x0000FFFF, None),
    (0x0001_0035, "read", 0x0000FFFF, 0x796D),
    (0x0001_0036, "read", 0x0000FFFF, 0),
    (0x0002_0000, "read", 0x00000007, None),
    (0x0002_0001, "read", 0x000000FF, None),
    (0x0002_0002, "clear", 0x0000000F, None),
    (0x0002_0003, "read", 0x000003FF, None),
    (0x0002_0004, "read", 0x000003FF, None),
    (0x0002_0005, "read", 0x00FF03FF, 0x0001_01FF),
    (0x0002_0006, "read", 0x00000003, 0x3),
    (0x0002_0007, "clear", 0x00000007, 0x7),
    (0x0002_0008, "command", 0x00000003, 0),
    (0x0002_0010, "read", 0x000003FF, 171),
    (0x0002_0011, "read", 0x000003FF, 179),
    (0x0002_0012, "read", 0x000003FF, 48),
    (0x0002_0013, "read", 0x000003FF, 52),
    (0x0002_0014, "read", 0x00FFFFFF, 2_500),
    (0x0003_0000, "write", 0x000000FF, 0),
    (0x0003_0001, "write", 0xFFFFFFFF, 0),
    (0x0003_0002, "write", 0x0000FFFF, 4951),
    (0x0003_0003, "ignored", 0xFFFFFFFF, host.BOARD_IP),
    (0x0003_0004, "write", 0x0000FFFF, 0),
    (0x0003_0005, "write", 0xFFFFFFFF, 0),
    (0x0004_0001, "write", 0x000000FF, 0x01),
    (0x0004_0002, "write", 0x0000FFFF, 32768),
    (0x0004_0003, "read", 0x00000007, None),
    (0x0004_0004, "read", 0x0000FFFF, 0),
    (0x0004_0005, "read", 0xFFFFFFFF, None),
    (0x0004_0006, "read", 0x0000FFFF, None),
]

# Lane training, alignment, sticky status as read and sticky status after a clear, at the
# points where the cases read them. The lane register counts the trainings since power-up.
# A relock restarts every output divider of the sample PLL together, so the slot counter and
# the DAC parity keep their phase through a clock stop and only the retraining sets a bit.
STATUS_REGISTERS = [0x0002_0005, 0x0002_0006, 0x0002_0007]
STATUS = {
    "started": (0x0001_01FF, 0x3, 0x7, 0x0),
    "adc_bit_reset": (0x0001_00FF, 0x3, 0x2, 0x2),
    "retrained": (0x0002_01FF, 0x3, 0x2, 0x0),
    "reference_loss": (0x0001_01FF, 0x3, 0x0, 0x0),
    "clock_stop": (0x0002_01FF, 0x3, 0x2, 0x0),
}

# Faults of tb_top:status_faults: sticky status bit, injection plusarg, flag and injection lines
# of the testbench log, and the shortest time in whole samples that the flag must stay up. The
# flags are held 16 dsp cycles (2.7 samples) and 8 dac cycles (4 samples), and the log counts
# whole samples.
STATUS_FAULTS = {
    "slot": (0x1, "slot_slip_at", "slot alignment fault", "slot counter took the phase step", 2),
    "dac": (0x4, "dac_slip_at", "DAC phase fault", "DAC parity took the phase step", 3),
}

# reset request register and its dsp reset bit (bit 1 retrains the lanes)
RESET_REQUEST = 0x0002_0008
RESET_DSP = 0x1

# dsp-space fields of detector d: offset, mask
TABLE_FIELDS = [(0, 0xFFFFFFFF), (1, 0x3FFFF), (2, 0x3FFFF), (3, 0xFFFF), (4, 0x1)]


# timestream destination of the oscillator stop case (192.168.1.119, port 19031)
STOPPED_STREAM = {"address": 0xC0A80177, "port": 19031, "mac": 0x0212_3456_789A, "modules": 0xBD}

# detector slots of the order steps, which no case enables
ORDER_SLOT = 68

# entries that the release 1.0 build leaves unused and the release image runs
UPPER_SLOTS = range(64, 68)


def read_hold_limit(detectors):
    # the window's 2 + 2n cycles of table reads, a full queue of 32 writes and 3 cycles for
    # the hold flag
    return 2 + 2 * detectors + 32 + 3


def log(text):
    print(f"tb_top: {text}", flush=True)


def field_mask(address):
    masks = dict(TABLE_FIELDS)
    return masks.get(address & 7, 0xFFFFFFFF) if address < 0x2000 else 0xFFFFFFFF


def order_address(module, slot, field):
    return (module * 128 + slot) * 8 + field


def order_value(tag, number, index):
    # unique in the low 16 bits, so that every field tells the values apart
    return tag << 28 | number << 12 | (index + 1) << 4 | 0x9


def held_as_specified(pairs, limit):
    # A write late in the window may land before its read arrives, so not every read is held.
    return (bool(pairs) and all(pair["equal"] and pair["held"] <= limit for pair in pairs)
            and any(pair["held"] > 0 for pair in pairs))


def hold_span(pairs):
    holds = [pair["held"] for pair in pairs]
    return f"{min(holds)} to {max(holds)}" if holds else "none"


def module_list(modules):
    return ",".join(str(module) for module in range(8) if modules >> module & 1)


def sample_time(sample):
    return sample * SAMPLE_PS


def frame_ps(frame):
    return len(frame) * BYTE_PS


class Scenario:
    """The host side of one case: a PHY schedule, the requests it carries and their checks."""

    def __init__(self, case, table_path, detectors):
        self.case = case
        self.detectors = detectors
        self.read_hold_limit = read_hold_limit(detectors)
        self.schedule = host.Schedule()
        self.session = host.Host(self.schedule, port=50000)
        self.sessions = [self.session]
        self.table = []
        if table_path:
            with open(table_path) as handle:
                self.table = [tuple(int(word, 16) for word in line.split()) for line in handle if line.strip()]
        self.values = {}
        self.checks = []
        self.notes = []
        self.last_executed = None
        self.stream = {"log2": 9, "log2s": {9}, "modules": 0, "port": host.STREAM_PORT, "address": 0, "mac": None}
        self.probe_count = 0
        self.frames_sent = {}

    # Requests

    def request(self, label, operations, statuses=None, reads=None, expect="execute", session=None,
                wait=True, sequence=None, **options):
        session = session or self.session
        base, number = label, 1
        while label in self.schedule.labels:
            number += 1
            label = f"{base}_{number}"
        record = session.request(label, operations, sequence=sequence, wait=wait, expect=expect, **options)
        record["statuses"] = statuses
        record["reads"] = reads or {}
        record["session"] = session
        if expect == "execute":
            self.last_executed = record["sequence"]
            for operation in operations:
                if operation.code == host.WRITE:
                    self.values[operation.address] = operation.data
        return record

    def expect_read(self, address):
        if address in self.values:
            return self.values[address]
        return None

    # Steps

    def step_wait(self, sample=None, ready=False, delay_us=0):
        if sample is not None:
            self.schedule.sample(sample)
        if ready:
            self.schedule.trigger(0, int(ready))
        if delay_us:
            self.schedule.delay(delay_us * 1_000_000)

    def step_start(self, log2=None, modules=0xFF, ready=1, arp=True):
        """Power-up as a host sees it: wait for the link, find the board, then load the table once the
        sample path is ready."""
        self.step_wait(sample=5000)
        if arp:
            self.step_arp()
            self.step_ping()
        self.step_query()
        self.step_identify()
        self.step_stream_setup(modules=modules)
        self.step_wait(ready=ready, delay_us=2)
        if log2 is not None:
            self.step_decimation(log2)
        self.step_table()

    def step_arp(self):
        self.schedule.send("arp", host.arp_request(host.BOARD_IP))
        self.schedule.reply("arp", 200_000_000, 20, "08060001080006040002")
        self.schedule.send("arp_other", host.arp_request(0xC0A80163))
        self.schedule.delay(20_000_000)
        self.checks.append(self.check_arp)

    def check_arp(self, result, tally):
        replies = [frame for frame in result.frames if frame.kind == "arp" and frame.arp_operation == 2]
        sent = result.sent.get("arp", (None,))[0]
        other = result.sent.get("arp_other", (None,))[0]
        first = [frame for frame in replies if sent is not None and sent < frame.time_ps < (other or 1 << 62)]
        tally.check(len(first) == 1, f"ARP: one reply to a request for the board address ({len(first)})")
        if first:
            frame = first[0]
            tally.check(not frame.errors and frame.destination == host.HOST_MAC and frame.source == host.BOARD_MAC
                        and frame.arp_sender_mac == host.BOARD_MAC and frame.arp_sender_ip == host.BOARD_IP
                        and frame.arp_target_mac == host.HOST_MAC and frame.arp_target_ip == host.HOST_IP,
                        f"ARP: reply names {host.mac_text(host.BOARD_MAC)} at {host.ip_text(host.BOARD_IP)} "
                        f"and goes to the host ({frame.describe()})")
        later = [frame for frame in replies if other is not None and other < frame.time_ps < other + 20_000_000]
        tally.check(other is not None and not later, f"ARP: no reply for another address ({len(later)})")

    def step_ping(self, size=56):
        data = bytes((index * 7) & 0xFF for index in range(size))
        self.ping_data = data
        self.schedule.send("ping", host.icmp_echo_request(0x5A5A, 1, data))
        self.schedule.reply("ping", 200_000_000, 8 + 12, "0800" + "--" * 20 + "0000")
        self.checks.append(self.check_ping)

    def check_ping(self, result, tally):
        sent = result.sent.get("ping", (None,))[0]
        replies = [frame for frame in result.frames if frame.kind == "icmp" and sent is not None
                   and sent < frame.time_ps < sent + 200_000_000]
        tally.check(len(replies) == 1, f"ping: one echo reply ({len(replies)})")
        if replies:
            frame = replies[0]
            tally.check(not frame.errors and frame.icmp_type == 0 and frame.icmp_code == 0
                        and frame.icmp_identifier == 0x5A5A and frame.icmp_sequence == 1
                        and frame.icmp_data == self.ping_data and frame.destination == host.HOST_MAC
                        and frame.ip_source == host.BOARD_IP and frame.ip_destination == host.HOST_IP,
                        f"ping: echo reply carries the request's identifier, number and data ({frame.describe()})")
            tally.check(frame.time_ps - sent < 100_000_000,
                        f"ping: answered {(frame.time_ps - sent) / 1e6:.2f} us after the request began")

    def step_query(self, label="query", session=None, expect_last=None):
        session = session or self.session
        expected = self.last_executed if expect_last is None else expect_last
        statuses = [host.IN_RESET] if expected is None else [host.DONE]
        reads = {} if expected is None else {0: expected}
        self.request(label, [host.query()], statuses=statuses, reads=reads, expect="query", session=session,
                     sequence=0xC0DE0000 + len(self.schedule.lines))
        return expected

    def step_identify(self):
        operations = [host.read(address) for address in (0x0001_0000, 0x0001_0001, 0x0001_0010, 0x0001_0011)]
        record = self.request("identify", operations)
        self.checks.append(lambda result, tally: self.check_identify(result, tally, record))

    def check_identify(self, result, tally, record):
        reply = result.reply_to(record)
        if reply is None:
            tally.check(False, "identify: no reply")
            return
        values = [operation.data for operation in reply.operations]
        expected = 0x0100 | self.detectors
        tally.check(values[1] & 0xFFFF == expected,
                    f"identify: build format {expected:04x}, {self.detectors} detectors, protocol 1 ({values[1]:08x})")
        log(f"identify: build commit {values[0]:08x}, format {values[1]:08x}, sequencer step {values[2]}, "
            f"domain status {values[3]:02x}")

    def step_stream_setup(self, modules=0xFF, port=host.STREAM_PORT, address=None, mac=None):
        address = host.HOST_IP if address is None else address
        operations = [host.write(0x0003_0001, address), host.write(0x0003_0002, port),
                      host.write(0x0003_0000, modules)]
        if mac is not None:
            operations += [host.write(0x0003_0004, mac >> 32), host.write(0x0003_0005, mac & 0xFFFFFFFF)]
        operations += [host.read(0x0003_0000), host.read(0x0003_0001), host.read(0x0003_0002),
                       host.read(0x0003_0004), host.read(0x0003_0005)]
        count = len(operations)
        source_mac = self.session.mac if mac is None else mac
        reads = {count - 5: modules, count - 4: address, count - 3: port, count - 2: source_mac >> 32,
                 count - 1: source_mac & 0xFFFFFFFF}
        self.request("stream_setup", operations, reads=reads)
        self.values[0x0003_0004] = source_mac >> 32
        self.values[0x0003_0005] = source_mac & 0xFFFFFFFF
        self.stream.update(modules=modules, port=port, address=address, mac=source_mac)

    def step_decimation(self, log2, label=None):
        label = label or f"decimation{log2}"
        stored = min(max(log2, 7), 11)
        self.request(label, [host.write(0x3010, log2), host.read(0x3010)], reads={1: stored})
        self.values[0x3010] = stored
        self.stream["log2"] = stored
        self.stream["log2s"].add(stored)

    def step_table(self, per_request=host.MAXIMUM_OPERATIONS):
        if not self.table:
            raise SystemExit("tb_top: error: the case has no table to load")
        for start in range(0, len(self.table), per_request):
            chunk = self.table[start:start + per_request]
            self.request(f"table{start // per_request}", [host.write(a, d) for a, d in chunk])
        log(f"host: table of {len(self.table)} words in {(len(self.table) + per_request - 1) // per_request} requests")

    def step_readback(self, count=None, label="readback"):
        addresses = [address for address, _ in self.table][:count]
        masks = dict((offset, mask) for offset, mask in TABLE_FIELDS)
        for start in range(0, len(addresses), host.MAXIMUM_OPERATIONS):
            chunk = addresses[start:start + host.MAXIMUM_OPERATIONS]
            reads = {}
            for index, address in enumerate(chunk):
                value = self.values.get(address)
                if value is not None:
                    mask = masks.get(address & 7, 0xFFFFFFFF) if address < 0x2000 else 0xF
                    reads[index] = value & mask
            self.request(f"{label}{start // host.MAXIMUM_OPERATIONS}", [host.read(a) for a in chunk], reads=reads)

    def step_probe_reset(self, at, domain="dsp", reset_samples=1200, latency_samples=962, operations=host.MAXIMUM_OPERATIONS,
                         request=False):
        """Probe writes around the reset at sample `at`, then a retry of every value.

        The bridge starts a full request about `latency_samples` after the host sends it, and
        refuses the operations of a domain in reset at about 2.4 samples each. The first request
        runs before the reset, and the second is sent so that its refused operations straddle
        the release and an access lands in the first cycles after it.

        With `request` the dsp reset is the host's own: one request writes the reset request
        register and then probe writes, which the bridge refuses until the sequencer has
        released the dsp domain again.
        """
        self.probe_count += 1
        label = f"probe_{domain}{self.probe_count}"
        values = [(0xA5 << 24) | (self.probe_count << 16) | index for index in range(2 * operations)]
        chain = []
        if request:
            values = values[:operations - 1]
            self.schedule.sample(at - latency_samples)
            chain.append(self.request(f"{label}_request", [host.write(RESET_REQUEST, RESET_DSP)] +
                                      [host.write(PROBE_ADDRESS, v) for v in values], expect="cut"))
        else:
            self.schedule.sample(at - latency_samples - 800)
            chain.append(self.request(f"{label}_0", [host.write(PROBE_ADDRESS, v) for v in values[:operations]],
                                      expect="cut"))
            self.schedule.sample(at + reset_samples - latency_samples - 100)
            chain.append(self.request(f"{label}_1", [host.write(PROBE_ADDRESS, v) for v in values[operations:]],
                                      expect="cut"))
        retries = []
        for start in range(0, len(values), operations):
            part = values[start:start + operations]
            retries.append(self.request(f"{label}_retry{start // operations}",
                                        [host.write(PROBE_ADDRESS, v) for v in part], expect="retry"))
        self.checks.append(lambda result, tally: self.check_probe_reset(result, tally, label, domain, at, chain,
                                                                         retries, request))

    def check_probe_reset(self, result, tally, label, domain, at, chain, retries, request=False):
        replies = [result.reply_to(record) for record in chain]
        again = [result.reply_to(record) for record in retries]
        if any(reply is None for reply in replies + again):
            tally.check(False, f"{label}: replies to the chain and the retry ({sum(r is not None for r in replies)} "
                        f"of {len(chain)}, {sum(r is not None for r in again)} of {len(retries)})")
            return
        operations = [operation for record in chain for operation in record["operations"]]
        statuses = [status for reply in replies for status in reply.statuses()]
        if request:
            reset_begin = self.check_reset_request(result, tally, label, chain[0], replies[0], statuses[0])
            operations, statuses = operations[1:], statuses[1:]
        retried = [status == host.DONE for reply in again for status in reply.statuses()]
        runs = []
        for status in statuses:
            if not runs or runs[-1][0] != status:
                runs.append([status, 0])
            runs[-1][1] += 1
        log(f"{label}: statuses in order {', '.join(f'{count} x {status}' for status, count in runs)}")
        shape = [status for status, _ in runs]
        if request:
            tally.check(shape == [host.IN_RESET, host.DONE],
                        f"{label}: the writes after the request refused with status 1 until the sequencer released "
                        f"the dsp domain, then done ({shape})")
        elif domain == "dsp":
            # A forced dsp reset leaves the sequencer at step 8, so the bridge raises the access
            # and the control block refuses it, which the bridge reports as unknown (4).
            refused = [host.DONE if status == host.DONE else "refused" for status in statuses]
            compact = [kind for index, kind in enumerate(refused) if index == 0 or refused[index - 1] != kind]
            tally.check(compact in ([0, "refused", 0], ["refused", 0]) and
                        all(status in (host.DONE, host.IN_RESET, host.UNKNOWN) for status in statuses),
                        f"{label}: done, then refused with status 1 or 4 while the dsp domain is in reset, then done "
                        f"again ({shape})")
        else:
            tally.check(shape == [host.DONE], f"{label}: a reset of {domain} refuses no dsp-space write ({shape})")

        # the retry writes every value again, so a value runs once more than the chain ran it
        strobes = result.strobe_counts()
        details = []
        for operation, status, repeated in zip(operations, statuses, retried):
            count = strobes.get((operation.address, operation.data), 0) - int(repeated)
            if (status == host.DONE and count != 1 or status == host.IN_RESET and count != 0
                    or status == host.UNKNOWN and count not in (0, 1)
                    or status not in (host.DONE, host.IN_RESET, host.UNKNOWN)):
                details.append(f"{operation.data:08x} status {status} ran {count} times")
        tally.check(not details, f"{label}: each write reported done ran once, none reported refused ran "
                    f"({len(details)} not: {details[:3]})")
        refused = [operation for operation, status in zip(operations, statuses) if status == host.IN_RESET]
        unknown = [operation for operation, status in zip(operations, statuses) if status == host.UNKNOWN]
        tally.check(all(retried) and all(strobes.get((o.address, o.data), 0) == 1 for o in refused)
                    and all(strobes.get((o.address, o.data), 0) in (1, 2) for o in unknown),
                    f"{label}: the retry is done, each of the {len(refused)} writes refused with status 1 ran "
                    f"exactly once and each of the {len(unknown)} with status 4 once or twice")
        if domain == "dsp":
            first_access = result.first_access_after(domain, reset_begin if request and reset_begin else at)
            tally.check(first_access is not None and first_access <= ACCESS_CYCLES,
                        f"{label}: first dsp-space access {first_access} eth cycles after the reset ended")

    def check_reset_request(self, result, tally, label, record, reply, status):
        """The reset request write of a probe is done, and one dsp reset starts while its request runs."""
        sent = result.sent.get(record["label"], (None, None))[1]
        replied = reply.frame.sample
        begins = [epoch["begin"] for epoch in result.events["epochs"][1:]
                  if sent is not None and sent < epoch["begin"] < replied]
        forced = [line for line in result.log_lines if line.startswith("tb_top: resetting dsp alone")]
        tally.check(status == host.DONE and len(begins) == 1 and not forced,
                    f"{label}: reset request written with status {status}, one dsp reset at {begins} between the "
                    f"send at sample {sent} and the reply at {replied}, {len(forced)} forced")
        return begins[0] if begins else None

    def step_registers(self):
        """Every register of the eth, local, timestream and snapshot spaces read, and written where allowed."""
        operations, reads, statuses = [], {}, []
        for address, access, mask, reset in REGISTERS:
            operations.append(host.read(address))
            statuses.append(host.DONE)
            if reset == "own":
                reads[len(operations) - 1] = (self.session.sequence, mask)
            elif reset is not None and address not in self.values:
                reads[len(operations) - 1] = (reset, mask)
            elif address in self.values:
                reads[len(operations) - 1] = (self.values[address], mask)
        self.request("registers_read", operations, statuses=statuses, reads=reads)

        # read-only registers refuse writes, writable ones take a pattern and give it back
        operations, reads, statuses = [], {}, []
        for address, access, mask, reset in REGISTERS:
            if access == "read":
                operations.append(host.write(address, 0x5A5A5A5A & mask))
                statuses.append(host.READ_ONLY)
                operations.append(host.read(address))
                statuses.append(host.DONE)
            elif access == "ignored":
                operations.append(host.write(address, 0x5A5A5A5A & mask))
                statuses.append(host.DONE)
                operations.append(host.read(address))
                statuses.append(host.DONE)
                reads[len(operations) - 1] = (reset, mask)
            elif access == "clear":
                operations.append(host.write(address, mask))
                statuses.append(host.DONE)
                operations.append(host.read(address))
                statuses.append(host.DONE)
                reads[len(operations) - 1] = (0, mask)
            elif access == "write":
                pattern = 0xA5C3_3CA5 & mask
                operations.append(host.write(address, pattern))
                statuses.append(host.DONE)
                operations.append(host.read(address))
                statuses.append(host.DONE)
                reads[len(operations) - 1] = (pattern, mask)
        self.request("registers_write", operations, statuses=statuses, reads=reads)
        for address, access, mask, reset in REGISTERS:
            if access == "write":
                self.values[address] = 0xA5C3_3CA5 & mask

        # put the timestream and snapshot settings back
        operations = []
        for address, access, mask, reset in REGISTERS:
            if access == "write":
                value = reset
                if address == 0x0003_0000:
                    value = self.stream["modules"]
                elif address == 0x0003_0001:
                    value = self.stream["address"]
                elif address == 0x0003_0002:
                    value = self.stream["port"]
                elif address == 0x0003_0004 and self.stream["mac"] is not None:
                    value = self.stream["mac"] >> 32
                elif address == 0x0003_0005 and self.stream["mac"] is not None:
                    value = self.stream["mac"] & 0xFFFFFFFF
                operations.append(host.write(address, value))
        self.request("registers_restore", operations)

        # unused addresses read as 0 and ignore writes
        unused = [0x0001_0002, 0x0002_0020, 0x0003_0010, 0x0004_0010, 0x0006_0000, 0x3020, 0x2001]
        operations = [host.write(address, 0xFFFFFFFF) for address in unused] + [host.read(a) for a in unused]
        self.request("registers_unused", operations, reads={len(unused) + i: 0 for i in range(len(unused))})

    def step_dsp_registers(self):
        operations, reads = [], {}
        for address in range(0x3000, 0x3007):
            operations.append(host.read(address))
        # the dsp port has no read-only answer, so these writes are ignored with status 0
        for address in range(0x3000, 0x3007):
            operations.append(host.write(address, 0x5A5A5A5A))
        for address in (0x3000, 0x3001, 0x3004, 0x3005, 0x3006):
            operations.append(host.read(address))
        self.request("dsp_status", operations)
        self.checks.append(self.check_dsp_status)
        operations, reads = [], {}
        for log2, stored in ((3, 7), (15, 11), (8, 8), (self.stream["log2"], self.stream["log2"])):
            operations += [host.write(0x3010, log2), host.read(0x3010)]
            reads[len(operations) - 1] = stored
        for module in range(8):
            address = 0x2000 + 16 * module
            operations += [host.write(address, 15), host.read(address)]
            reads[len(operations) - 1] = 14
            if address in self.values:
                operations += [host.write(address, self.values[address]), host.read(address)]
                reads[len(operations) - 1] = self.values[address]
            else:
                operations += [host.write(address, 0)]
                self.values[address] = 0
        self.request("dsp_registers", operations, reads=reads)

    def check_dsp_status(self, result, tally):
        reply = result.reply_to(self.find("dsp_status"))
        if reply is None:
            tally.check(False, "dsp status registers: reply")
            return
        before = [reply.operations[i].data for i in (0, 1, 4, 5, 6)]
        after = [operation.data for operation in reply.operations[-5:]]
        changed = [f"{b:08x} to {a:08x}" for b, a in zip(before, after) if a == 0x5A5A5A5A]
        tally.check(not changed, f"dsp status registers keep their values through writes ({changed})")

    def step_read_after_write(self, modules=(0, 5)):
        """Writes and reads of one detector field in one request, on slots no case enables, long
        enough to meet the module's engine windows."""
        for module in modules:
            operations, reads = [], {}
            # Take K re of slot 68 as the last pair to keep 61 pairs above the 68 slots in use.
            addresses = [(module * 128 + slot) * 8 for slot in range(68, 128)] + [(module * 128 + 68) * 8 + 1]
            for address in addresses:
                slot = address >> 3 & 127
                value = 0x0BAD0000 | module << 8 | slot
                operations += [host.write(address, value), host.read(address)]
                reads[len(operations) - 1] = value & field_mask(address)
                self.values[address] = value
            self.request(f"read_after_write{module}", operations, reads=reads)

    def step_upper_entries(self):
        """Every field of entries 64 to 67 of every module written with a pattern and read back, then
        written with the case's table and read back again, with the reserved words of each entry."""
        addresses = [(module * 128 + slot) * 8 + offset for module in range(8) for slot in UPPER_SLOTS
                     for offset, _ in TABLE_FIELDS]
        table = dict(self.table)
        size = host.MAXIMUM_OPERATIONS
        pattern = [(a, ((a * 0x2545F491) ^ 0x5EED0000) & (0xFFFFFFFE if a & 7 == 4 else 0xFFFFFFFF))
                   for a in addresses]
        restore = [(a, table.get(a, 0)) for a in addresses]
        for name, writes in (("pattern", pattern), ("table", restore)):
            for start in range(0, len(writes), size):
                chunk = writes[start:start + size]
                self.request(f"upper_{name}_write{start // size}", [host.write(a, v) for a, v in chunk])
                self.request(f"upper_{name}_read{start // size}", [host.read(a) for a, _ in chunk],
                             reads={index: v & field_mask(a) for index, (a, v) in enumerate(chunk)})
        reserved = [(module * 128 + slot) * 8 + offset for module in (0, 7) for slot in UPPER_SLOTS
                    for offset in (5, 6, 7)]
        self.request("upper_reserved", [host.write(a, 0xFFFFFFFF) for a in reserved] +
                     [host.read(a) for a in reserved], reads={len(reserved) + i: 0 for i in range(len(reserved))})
        log(f"host: entries {UPPER_SLOTS[0]} to {UPPER_SLOTS[-1]} of every module, {len(addresses)} fields "
            f"written and read back twice")

    def order_request(self, label, pairs):
        """One request of operation pairs, each given as (kind, address, value) twice. Returns the
        record and, for each pair, its operation indices and the pair itself."""
        operations, reads, layout = [], {}, []
        for number, pair in enumerate(pairs):
            indices = []
            for kind, address, value in pair:
                if kind == "write":
                    operations.append(host.write(address, value))
                else:
                    operations.append(host.read(address))
                    reads[len(operations) - 1] = value & field_mask(address)
                indices.append(len(operations) - 1)
            layout.append((indices, pair))
        record = self.request(label, operations, reads=reads)
        for operation in operations:
            if operation.code == host.WRITE:
                self.values[operation.address] = operation.data
        return record, layout

    def step_write_then_read(self, requests=2):
        """Write a field and read it back at once, cycling over the modules, so that some writes land
        in their module's engine window and some outside it."""
        runs = []
        for number in range(requests):
            pairs = []
            for index in range(host.MAXIMUM_OPERATIONS // 2):
                serial = number * (host.MAXIMUM_OPERATIONS // 2) + index
                address = order_address(serial % 8, ORDER_SLOT + serial // 8, index % 4)
                value = order_value(0x1, number, index)
                pairs.append([("write", address, value), ("read", address, value)])
            runs.append(self.order_request(f"write_then_read{number}", pairs))
        self.checks.append(lambda result, tally: self.check_write_then_read(result, tally, runs))

    def check_write_then_read(self, result, tally, runs):
        pairs = self.order_pairs(result, runs, write=0, read=1, after=True)
        if pairs is None:
            tally.check(False, "write then read: every write and read found in the record")
            return
        inside = [pair for pair in pairs if pair["window"]]
        outside = [pair for pair in pairs if not pair["window"]]
        direct = [pair for pair in outside if not pair["queued"]]
        log(f"write_then_read: {len(inside)} pairs in the window, {len(outside) - len(direct)} queued behind "
            f"another module's write, {len(direct)} direct")
        tally.check(held_as_specified(inside, self.read_hold_limit),
                    f"write then read of one field inside the engine window: {sum(p['equal'] for p in inside)} of "
                    f"{len(inside)} reads return the new value, {sum(p['held'] > 0 for p in inside)} of them held "
                    f"({hold_span(inside)} dsp cycles, limit {self.read_hold_limit})")
        tally.check(direct and all(pair["equal"] for pair in outside)
                    and all(pair["held"] == 0 for pair in direct)
                    and all(pair["held"] <= self.read_hold_limit for pair in outside),
                    f"write then read of one field outside the window: {sum(p['equal'] for p in outside)} of "
                    f"{len(outside)} reads return the new value, those behind a direct write at once "
                    f"(held {hold_span(direct)} dsp cycles)")

    def step_read_then_write(self):
        """Read a field and write it at once, with the old value set in an earlier request and the new
        one read back in a later request."""
        count = host.MAXIMUM_OPERATIONS // 2
        addresses = [order_address(index % 8, ORDER_SLOT + 16 + index // 8, index % 4) for index in range(count)]
        old = [order_value(0x2, 0, index) for index in range(count)]
        new = [order_value(0x2, 1, index) for index in range(count)]
        self.request("read_then_write_setup", [host.write(a, v) for a, v in zip(addresses, old)])
        for address, value in zip(addresses, old):
            self.values[address] = value
        pairs = [[("read", a, o), ("write", a, n)] for a, o, n in zip(addresses, old, new)]
        run = self.order_request("read_then_write", pairs)
        after = self.request("read_then_write_after", [host.read(a) for a in addresses],
                             reads={index: value & field_mask(address)
                                    for index, (address, value) in enumerate(zip(addresses, new))})
        self.checks.append(lambda result, tally: self.check_read_then_write(result, tally, run, after))

    def check_read_then_write(self, result, tally, run, after):
        pairs = self.order_pairs(result, [run], write=1, read=0, after=False)
        reply = result.reply_to(after)
        if pairs is None or reply is None:
            tally.check(False, "read then write: every write and read found in the record, and the later reads "
                        "answered")
            return
        later = [(reply.operations[index].data & field_mask(reply.operations[index].address)) ==
                 (value & field_mask(reply.operations[index].address)) for index, value in after["reads"].items()]
        inside = [pair for pair in pairs if pair["window"]]
        outside = [pair for pair in pairs if not pair["window"]]
        log(f"read_then_write: {len(inside)} writes in the window, {len(outside)} outside")
        for name, group in (("inside the engine window", inside), ("outside the window", outside)):
            tally.check(group and all(pair["equal"] and pair["held"] <= self.read_hold_limit for pair in group)
                        and later and all(later),
                        f"read then write of one field {name}: {sum(p['equal'] for p in group)} of {len(group)} "
                        f"reads return the old value (held {hold_span(group)} dsp cycles behind earlier writes), "
                        f"and {sum(later)} of {len(later)} reads in the next request the new one")

    def step_write_then_read_other(self):
        """Write a field of one module and then read a field of another, whose value was set in an earlier
        request."""
        count = host.MAXIMUM_OPERATIONS // 2
        written = [order_address(index % 8, ORDER_SLOT + 24 + index // 8, index % 4) for index in range(count)]
        other = [order_address((index + 3) % 8, ORDER_SLOT + 32 + index // 8, (index + 1) % 4) for index in range(count)]
        kept = [order_value(0x3, 0, index) for index in range(count)]
        self.request("read_other_setup", [host.write(a, v) for a, v in zip(other, kept)])
        for address, value in zip(other, kept):
            self.values[address] = value
        pairs = [[("write", w, order_value(0x3, 1, index)), ("read", o, k)]
                 for index, (w, o, k) in enumerate(zip(written, other, kept))]
        run = self.order_request("read_other", pairs)
        self.checks.append(lambda result, tally: self.check_write_then_read_other(result, tally, run))

    def check_write_then_read_other(self, result, tally, run):
        pairs = self.order_pairs(result, [run], write=0, read=1, after=True)
        if pairs is None:
            tally.check(False, "read of another module: every write and read found in the record")
            return
        inside = [pair for pair in pairs if pair["window"]]
        direct = [pair for pair in pairs if not pair["window"] and not pair["queued"]]
        log(f"read_other: {len(inside)} writes in the window, {len(direct)} direct")
        tally.check(held_as_specified(inside, self.read_hold_limit),
                    f"write in the engine window, then a read of another module: {sum(p['equal'] for p in inside)} "
                    f"of {len(inside)} reads return that module's value, {sum(p['held'] > 0 for p in inside)} of "
                    f"them held until the queue drained ({hold_span(inside)} dsp cycles)")
        tally.check(direct and all(pair["equal"] and pair["held"] == 0 for pair in direct),
                    f"write outside the window, then a read of another module: {sum(p['equal'] for p in direct)} of "
                    f"{len(direct)} reads return that module's value at once")

    def order_pairs(self, result, runs, write, read, after):
        """Each pair of the runs with its write's window and queue flags from the record, the hold of
        its read, and whether the reply carries the expected value. None if a part is missing."""
        positions = {}
        for position, access in enumerate(result.accesses):
            if access["kind"] == "write":
                positions[(access["address"], access["data"])] = position
        pairs = []
        for record, layout in runs:
            reply = result.reply_to(record)
            if reply is None:
                return None
            for indices, pair in layout:
                _, write_address, write_value = pair[write]
                _, read_address, read_value = pair[read]
                position = positions.get((write_address, write_value))
                if position is None:
                    return None
                span = range(position + 1, len(result.accesses)) if after else range(position - 1, -1, -1)
                found = next((result.accesses[index] for index in span if result.accesses[index]["kind"] == "read"
                              and result.accesses[index]["address"] == read_address), None)
                if found is None:
                    return None
                mask = field_mask(read_address)
                got = reply.operations[indices[read]].data
                pairs.append({"window": result.accesses[position]["window"],
                              "queued": result.accesses[position]["queued"],
                              "held": found["held"], "equal": got & mask == read_value & mask})
        return pairs

    def step_full_table(self):
        """Every field of every detector written with a pattern, read back in the next request and
        restored."""
        pattern, restore = [], []
        for detector in range(1024):
            for offset, mask in TABLE_FIELDS:
                address = detector * 8 + offset
                value = ((detector * 0x9E3779B1) ^ (offset * 0x7F4A7C15)) & 0xFFFFFFFF
                if offset == 4:
                    value &= ~1
                pattern.append((address, value, value & mask))
                restore.append((address, self.values.get(address, 0)))
        size = host.MAXIMUM_OPERATIONS
        for start in range(0, len(pattern), size):
            chunk = pattern[start:start + size]
            self.request(f"full_table_write{start // size}", [host.write(a, v) for a, v, _ in chunk])
            self.request(f"full_table_read{start // size}", [host.read(a) for a, _, _ in chunk],
                         reads={index: stored for index, (_, _, stored) in enumerate(chunk)})
        reserved = []
        for detector in (0, 511, 1023):
            for offset in (5, 6, 7):
                reserved.append(detector * 8 + offset)
        self.request("table_reserved", [host.write(a, 0xFFFFFFFF) for a in reserved] +
                     [host.read(a) for a in reserved], reads={len(reserved) + i: 0 for i in range(len(reserved))})
        for start in range(0, len(restore), size):
            chunk = restore[start:start + size]
            self.request(f"table_restore{start // size}", [host.write(a, d) for a, d in chunk])

    def step_restart_refusal(self, ready):
        """A restart command ahead of a dsp write in one request: the write gets status 1, and the
        host writes it again under a new number once the sequencer is back at step 8."""
        self.request("restart_and_write", [host.write(0x0001_0012, 1), host.write(PROBE_ADDRESS, 0xE1000001)],
                     statuses=[host.DONE, host.IN_RESET])
        self.request("during_restart", [host.write(PROBE_ADDRESS, 0xE1000002), host.read(0x0001_0010)],
                     statuses=[host.IN_RESET, host.DONE])
        self.step_wait(ready=ready, delay_us=2)
        self.request("restart_retry", [host.write(PROBE_ADDRESS, 0xE1000001), host.write(PROBE_ADDRESS, 0xE1000002),
                                       host.read(0x0001_0010)], reads={2: 8})
        self.values[PROBE_ADDRESS] = 0xE1000002
        self.checks.append(lambda result, tally: tally.check(
            [result.strobe_counts().get((PROBE_ADDRESS, v), 0) for v in (0xE1000001, 0xE1000002)] == [1, 1],
            "restart: dsp writes refused with status 1 during a sequencer restart ran exactly once when retried "
            f"({[result.strobe_counts().get((PROBE_ADDRESS, v), 0) for v in (0xE1000001, 0xE1000002)]})"))

    def step_sequence_rules(self):
        """Loss, duplication, reordering and the stored reply on the probe slot."""
        session = self.session
        base = session.sequence

        # lost reply: the host resends the same number and gets the stored reply
        first = self.request("lost_reply", [host.write(PROBE_ADDRESS, 0xB0000001)], sequence=base)
        self.request("lost_reply_resend", [host.write(PROBE_ADDRESS, 0xB0000001)], sequence=base,
                     expect="repeat").update(original=first)

        # reordered: n + 2 ahead of n + 1, which is then stale
        self.request("reordered_ahead", [host.write(PROBE_ADDRESS, 0xB0000003)], sequence=base + 2)
        self.request("reordered_late", [host.write(PROBE_ADDRESS, 0xB0000002)], sequence=base + 1, expect="stale")

        # delayed duplicate of an older request, and a repeat of the last one
        self.request("delayed_duplicate", [host.write(PROBE_ADDRESS, 0xB0000001)], sequence=base, expect="stale")
        self.request("repeat_last", [host.write(PROBE_ADDRESS, 0xB0000003)], sequence=base + 2,
                     expect="repeat").update(original=self.find("reordered_ahead"))
        session.sequence = base + 3
        self.last_executed = base + 2
        self.step_query("query_after_rules")
        self.request("probe_value", [host.read(PROBE_ADDRESS)], reads={0: 0xB0000003})
        self.values[PROBE_ADDRESS] = 0xB0000003

        # a request lost on the wire is resent and runs once
        lost = self.session.frame(host.request_payload(session.sequence, [host.write(PROBE_ADDRESS, 0xB0000004)]),
                                  bad_fcs=True)
        self.schedule.send("lost_request", lost)
        self.schedule.delay(20_000_000)
        self.request("lost_request_resend", [host.write(PROBE_ADDRESS, 0xB0000004)])
        self.checks.append(self.check_sequence_rules)

    def find(self, label):
        for session in self.sessions:
            for record in session.requests:
                if record["label"] == label:
                    return record
        raise KeyError(label)

    def check_sequence_rules(self, result, tally):
        strobes = result.strobe_counts()
        counts = {value: strobes.get((PROBE_ADDRESS, value), 0) for value in
                  (0xB0000001, 0xB0000002, 0xB0000003, 0xB0000004)}
        tally.check(counts == {0xB0000001: 1, 0xB0000002: 0, 0xB0000003: 1, 0xB0000004: 1},
                    f"bridge_duplicate: a lost reply, a reordered, a delayed and a repeated request, the writes "
                    f"ran {counts} times (1, 0, 1, 1 expected)")

    def step_host_restart(self):
        """A careless restart is answered from the stored reply, then the query puts the host right."""
        session = self.session
        last = session.sequence
        self.request("restart_before", [host.write(PROBE_ADDRESS, 0xC0000001)], sequence=last)
        session.sequence = last + 1
        restarted = host.Host(self.schedule, port=session.port, sequence=last)
        self.sessions.append(restarted)
        careless = self.request("restart_careless", [host.write(PROBE_ADDRESS, 0xC0000002)], session=restarted,
                                expect="repeat")
        careless["original"] = self.find("restart_before")
        self.values[PROBE_ADDRESS] = 0xC0000001
        self.last_executed = last
        self.request("restart_check", [host.read(PROBE_ADDRESS)], session=restarted, sequence=last + 1,
                     reads={0: 0xC0000001})
        self.last_executed = last + 1

        # the restart done properly: new port, query first, then last + 1
        proper = host.Host(self.schedule, port=session.port + 1)
        self.sessions.append(proper)
        known = self.step_query("restart_query", session=proper)
        proper.sequence = known + 1
        self.request("restart_proper", [host.write(PROBE_ADDRESS, 0xC0000003), host.read(PROBE_ADDRESS)],
                     session=proper, reads={1: 0xC0000003})
        self.values[PROBE_ADDRESS] = 0xC0000003
        self.session = proper
        self.checks.append(self.check_host_restart)

    def check_host_restart(self, result, tally):
        strobes = result.strobe_counts()
        counts = [strobes.get((PROBE_ADDRESS, value), 0) for value in (0xC0000001, 0xC0000002, 0xC0000003)]
        tally.check(counts == [1, 0, 1], f"host_restart: careless write not run, proper write run once ({counts})")

    def step_stale_after_execute(self):
        """An earlier session's request still in flight runs after the new session's write."""
        old = self.session
        new = host.Host(self.schedule, port=old.port + 7)
        self.sessions.append(new)
        known = self.step_query("late_query", session=new)
        new.sequence = known + 1
        written = self.request("late_new_write", [host.write(PROBE_ADDRESS, 0xD0000001)], session=new)

        # the old session's request, numbered ahead, arrives late and runs
        self.request("late_old_request", [host.write(PROBE_ADDRESS, 0xD0000002)], session=old,
                     sequence=known + 3)
        resend = self.request("late_new_resend", [host.write(PROBE_ADDRESS, 0xD0000001)], session=new,
                              sequence=written["sequence"], expect="stale")
        resend["resend"] = True
        self.values[PROBE_ADDRESS] = 0xD0000002
        self.last_executed = known + 3
        new.sequence = known + 4
        self.session = new
        self.checks.append(self.check_stale_after_execute)

    def check_stale_after_execute(self, result, tally):
        strobes = result.strobe_counts()
        counts = [strobes.get((PROBE_ADDRESS, value), 0) for value in (0xD0000001, 0xD0000002)]
        tally.check(counts == [1, 1], f"bridge_stale_after_execute: the new write ran once although its resend was "
                    f"answered stale, and the late request ran ({counts})")

    def step_eth_reset_resend(self, at, resend_after=2000, operations=1, latency_samples=962):
        """A request runs, its reply is lost to an eth reset and its resend is answered from the stored
        reply. With many operations the reset lands in the middle of the request."""
        sequence = self.session.sequence
        values = [0xE0000001 + index for index in range(operations)]
        self.schedule.sample(at - (400 if operations == 1 else latency_samples + 300))
        first = self.request("eth_reset_write", [host.write(PROBE_ADDRESS, v) for v in values], sequence=sequence,
                             expect="none" if operations > 1 else "execute")
        self.schedule.sample(at + resend_after)
        resend = self.request("eth_reset_resend", [host.write(PROBE_ADDRESS, v) for v in values], sequence=sequence,
                              expect="repeat" if operations == 1 else "stored")
        resend["original"] = first
        self.session.sequence = sequence + 1
        self.last_executed = sequence
        self.step_query("eth_reset_query")
        self.checks.append(lambda result, tally: self.check_eth_reset_resend(result, tally, values, resend))

    def check_eth_reset_resend(self, result, tally, values, resend):
        strobes = result.strobe_counts()
        counts = [strobes.get((PROBE_ADDRESS, v), 0) for v in values]
        if len(values) == 1:
            tally.check(counts == [1], f"bridge_reset_replay: a write resent across an eth reset ran exactly once "
                        f"({counts[0]})")
            return
        reply = result.reply_to(resend)
        statuses = reply.statuses() if reply is not None else []
        ended = statuses.count(host.DONE)
        tally.check(statuses and statuses == [host.DONE] * ended + [host.UNKNOWN] * (len(statuses) - ended)
                    and 0 < ended < len(statuses),
                    f"bridge_reset_mid_request: the resend is answered from the stored reply, {ended} operations "
                    f"done and the rest 4 ({collections.Counter(statuses)})")
        tally.check(statuses and all(c == 1 for c, st in zip(counts, statuses) if st == host.DONE)
                    and all(c <= 1 for c in counts),
                    f"bridge_reset_mid_request: no write ran twice, each reported done ran once "
                    f"({collections.Counter(counts)})")

    def step_oscillator_stop(self, at, lead_samples=2000, ready=2):
        """Timestream, snapshot and flash settings written before the local oscillator stops at sample
        `at`, and read back once the sequencer is at step 8 for the `ready`th time. The stop resets eth
        and sdram and restarts the sample path."""
        stream = STOPPED_STREAM
        settings = [(0x3010, 11), (0x0003_0001, stream["address"]), (0x0003_0004, stream["mac"] >> 32),
                    (0x0003_0005, stream["mac"] & 0xFFFFFFFF), (0x0003_0002, stream["port"]),
                    (0x0003_0000, stream["modules"])]
        snapshot = [(0x0004_0001, 0x0F), (0x0004_0002, 31_013), (0x0004_0000, 1)]
        flash = [(0x0005_0040, 0x3A_5000), (0x0005_0041, 0x01_2345)]

        # write and read back before the stop
        self.schedule.sample(at - lead_samples - 400)
        self.request("stopped_settings", [host.write(a, v) for a, v in settings] + [host.read(a) for a, _ in settings],
                     reads={len(settings) + index: value for index, (_, value) in enumerate(settings)})
        self.schedule.sample(at - lead_samples)
        self.request("stopped_snapshot", [host.write(a, v) for a, v in snapshot])
        self.request("stopped_flash", [host.write(a, v) for a, v in flash] + [host.read(a) for a, _ in flash],
                     reads={len(flash) + index: value for index, (_, value) in enumerate(flash)})
        self.stream.update(stream, log2=11)
        self.stream["log2s"].add(11)

        # read back once the sample path has restarted
        kept = settings + snapshot[:2] + flash
        self.step_wait(ready=ready, delay_us=2)
        record = self.request("stopped_readback", [host.read(a) for a, _ in kept])
        self.checks.append(lambda result, tally: self.check_oscillator_stop(result, tally, at, kept, record))

    def check_oscillator_stop(self, result, tally, at, kept, record):
        # the stop took the local PLL, eth and sdram down once and restarted the sample path
        locks = [line.split()[4] for line in result.log_lines if line.startswith("tb_top: local PLL lock")
                 and int(line.split()[-1]) >= at]
        eth = [int(line.split()[-1]) for line in result.log_lines if line.startswith("tb_top: eth in reset at sample")
               and int(line.split()[-1]) >= at]
        sdram = [line for line in result.log_lines if line.startswith("sdram_device: controller reset at")
                 and float(line.split()[4]) >= sample_time(at)]
        epochs = [epoch["begin"] for epoch in result.events["epochs"][1:] if epoch["begin"] >= at]
        tally.check(locks == ["0", "1"] and len(eth) == 1 and len(sdram) == 1 and len(epochs) >= 1,
                    f"oscillator stop: local PLL lock fell and rose ({locks}), eth reset at {eth}, "
                    f"{len(sdram)} sdram reset, sample path restarted at {epochs}")

        # every setting written before the stop reads back
        reply = result.reply_to(record)
        if not tally.check(reply is not None and reply.statuses() == [host.DONE] * len(kept),
                           f"oscillator stop: settings read back with status 0 after the restart "
                           f"({reply.statuses() if reply else 'no reply'})"):
            return
        values = [operation.data for operation in reply.operations]
        lost = [f"{address:08x} read {value:#x}, written {written:#x}" for (address, written), value
                in zip(kept, values) if value != written]
        tally.check(not lost, f"oscillator stop: the {len(kept)} timestream, snapshot and flash settings kept "
                    f"through the eth and sdram resets ({len(lost)} lost: {lost})")

    def step_rxc_stop(self, at, samples=200):
        """RXC stops, which resets eth_rx. A request sent as the clock returns may be lost, and its resend
        runs it once."""
        self.schedule.sample(at)
        self.schedule.rxc(False)
        self.schedule.delay(samples * SAMPLE_PS)
        self.schedule.rxc(True)
        self.maybe_lost("after_rxc", 0xF1000001)

    def step_link_drop(self, at, samples=1000):
        self.schedule.sample(at)
        self.schedule.link(False)
        record = self.request("during_link_drop", [host.write(PROBE_ADDRESS, 0xF2000000)], wait=False,
                              expect="none")
        self.schedule.delay(samples * SAMPLE_PS)
        self.schedule.link(True)
        resend = self.request("after_link_drop", [host.write(PROBE_ADDRESS, 0xF2000000)],
                              sequence=record["sequence"], expect="resend")
        resend["original"] = record
        self.checks.append(lambda result, tally: tally.check(
            result.strobe_counts().get((PROBE_ADDRESS, 0xF2000000), 0) == 1 and
            [name for name, _, _ in result.phy.dropped].count("during_link_drop") == 1,
            "link drop: a request lost on the dropped link ran once when resent"))

    def maybe_lost(self, label, value, timeout_us=60):
        sequence = self.session.sequence
        record = self.request(label, [host.write(PROBE_ADDRESS, value)], expect="maybe", wait=False)
        self.schedule.reply(label, timeout_us * 1_000_000, host.UDP_SOURCE_PORT_OFFSET,
                            host.reply_pattern(sequence, self.session.port))
        resend = self.request(label + "_resend", [host.write(PROBE_ADDRESS, value)], sequence=sequence,
                              expect="resend")
        resend["original"] = record
        self.checks.append(lambda result, tally: tally.check(
            result.strobe_counts().get((PROBE_ADDRESS, value), 0) == 1,
            f"{label}: a request sent as the domain left reset ran exactly once, answered "
            f"{'at once' if result.reply_to(record) else 'after its resend'}"))

    def step_sdram_probe(self, at, requests=6, operations=30, lead_samples=600):
        """Chains of snapshot status reads around the sdram reset at `at`."""
        self.schedule.sample(at - lead_samples)
        chain = [self.request(f"probe_sdram_{number}", [host.read(0x0004_0003)] * operations, expect="cut")
                 for number in range(requests)]
        self.checks.append(lambda result, tally: self.check_sdram_probe(result, tally, chain, at))

    def check_sdram_probe(self, result, tally, chain, at):
        replies = [result.reply_to(record) for record in chain]
        if any(reply is None for reply in replies):
            tally.check(False, f"probe_sdram: replies ({sum(r is not None for r in replies)} of {len(chain)})")
            return
        runs = []
        for operation in [operation for reply in replies for operation in reply.operations]:
            key = (operation.status, operation.data if operation.status == host.DONE else None)
            if not runs or runs[-1][0] != key:
                runs.append([key, 0])
            runs[-1][1] += 1
        shape = [key[0] for key, _ in runs]
        log(f"probe_sdram: (status, value) runs {[(key, count) for key, count in runs]}")
        collapsed = [status for index, status in enumerate(shape) if index == 0 or shape[index - 1] != status]
        tally.check(collapsed in ([0, 1, 0], [1, 0]),
                    f"probe_sdram: snapshot status read, refused while sdram is in reset, then read again ({collapsed})")
        first_access = result.first_access_after("sdram", at)
        tally.check(first_access is not None and first_access <= ACCESS_CYCLES,
                    f"probe_sdram: first snapshot access {first_access} eth cycles after the reset ended")

    def step_frame_counter(self, label):
        record = self.request(label, [host.read(0x3002), host.read(0x3003)])
        self.counter_reads = getattr(self, "counter_reads", []) + [record]
        if len(self.counter_reads) == 1:
            self.checks.append(self.check_frame_counter)

    def check_frame_counter(self, result, tally):
        values = []
        for record in self.counter_reads:
            reply = result.reply_to(record)
            if reply is None or reply.statuses() != [0, 0]:
                values.append(None)
                continue
            values.append(reply.operations[1].data << 32 | reply.operations[0].data)
        known = [value for value in values if value is not None]
        tally.check(len(known) == len(values) and all(a < b for a, b in zip(known, known[1:])),
                    f"frame counter read over UDP rises across every reset ({values})")

    def step_errors(self):
        """Frames the board must drop, each followed by a request that must run."""
        session = self.session
        counters = [0x0001_0032, 0x0001_0033]
        before = self.request("errors_counters_before", [host.read(address) for address in counters])
        good = host.request_payload(session.sequence, [host.write(PROBE_ADDRESS, 0xF3000001)])
        cases = [
            ("bad_fcs", session.frame(good, bad_fcs=True)),
            ("runt", host.PREAMBLE + session.frame(good)[8:8 + 40] + host.fcs(session.frame(good)[8:8 + 40])),
            ("wrong_port", session.frame(good, destination_port=4949)),
            ("other_mac", session.frame(good, destination_mac=0x025244000002)),
            ("other_ip", session.frame(good, destination_ip=0xC0A80165)),
        ]
        body = session.frame(host.request_payload(session.sequence, [host.write(PROBE_ADDRESS, 0xF3000001)] * 140))
        cases.append(("oversize", host.PREAMBLE + body[8:-4] + host.fcs(body[8:-4])))
        for label, frame in cases:
            self.schedule.send(label, frame)
            self.schedule.delay(30_000_000)
        self.request("after_errors", [host.write(PROBE_ADDRESS, 0xF3000001)])
        after = self.request("errors_counters_after", [host.read(address) for address in counters])
        self.checks.append(self.check_errors)
        self.checks.append(lambda result, tally: self.check_error_counts(result, tally, before, after))

        # a request of another protocol version is answered with status 6 and runs nothing
        self.request("bad_version", [host.write(PROBE_ADDRESS, 0xF3000002)], expect="malformed", version_override=2)

    def check_error_counts(self, result, tally, before, after):
        first, second = result.reply_to(before), result.reply_to(after)
        if first is None or second is None:
            tally.check(False, "error counters read before and after")
            return
        deltas = [b.data - a.data for a, b in zip(first.operations, second.operations)]
        tally.check(deltas == [1, 2], f"CRC errors up by 1 and length errors up by 2 ({deltas})")

    def check_errors(self, result, tally):
        count = result.strobe_counts().get((PROBE_ADDRESS, 0xF3000001), 0)
        start = result.sent.get("bad_fcs", (None,))[0]
        end = result.sent.get("after_errors", (None,))[0]
        answers = [frame for frame in result.frames if start is not None and end is not None
                   and start < frame.time_ps < end and frame.kind in ("register", "icmp", "udp", "other")]
        tally.check(count == 1 and not answers, f"bad FCS, runt, oversize, wrong port, MAC and address dropped "
                    f"silently, the good copy ran once ({count} runs, {len(answers)} answers)")
        bad = result.strobe_counts().get((PROBE_ADDRESS, 0xF3000002), 0)
        tally.check(bad == 0, f"malformed requests ran nothing ({bad})")

    def step_status(self, label, expected):
        """The lane training, alignment and sticky status registers, then the sticky status cleared and read
        again."""
        operations = [host.read(address) for address in STATUS_REGISTERS]
        operations += [host.write(0x0002_0007, 0x7), host.read(0x0002_0007)]
        record = self.request(label, operations)
        self.checks.append(lambda result, tally: self.check_status(result, tally, label, record, expected))

    def check_status(self, result, tally, label, record, expected):
        reply = result.reply_to(record)
        if reply is None:
            tally.check(False, f"{label}: status registers read")
            return
        values = [reply.operations[index].data for index in (0, 1, 2, 4)]
        wanted = STATUS[expected]
        tally.check(reply.statuses() == [host.DONE] * 5 and values == list(wanted),
                    f"{label}: lane training {values[0]:08x}, alignment {values[1]:x}, sticky status {values[2]:x} "
                    f"and {values[3]:x} after a clear ({expected}: {wanted[0]:08x}, {wanted[1]:x}, {wanted[2]:x}, "
                    f"{wanted[3]:x}; statuses {reply.statuses()})")

    def step_status_fault(self, fault, lead_samples=2000, settle_samples=100):
        """The status registers before and after a fault that the testbench injects, then its sticky bit
        written with 0 and with 1."""
        bit, plusarg, _, _, _ = STATUS_FAULTS[fault]
        at = self.case["plusargs"][plusarg]
        self.schedule.sample(at - lead_samples)
        before = self.request(f"{fault}_before", [host.read(address) for address in STATUS_REGISTERS])
        self.schedule.sample(at + settle_samples)
        operations = [host.read(address) for address in STATUS_REGISTERS]
        operations += [host.write(0x0002_0007, 0x7 & ~bit), host.read(0x0002_0007),
                       host.write(0x0002_0007, bit), host.read(0x0002_0007)]
        after = self.request(f"{fault}_after", operations)
        self.checks.append(lambda result, tally: self.check_status_fault(result, tally, fault, at, before, after))

    def check_status_fault(self, result, tally, fault, at, before, after):
        bit, _, flag, injected, held = STATUS_FAULTS[fault]
        lanes = STATUS["started"][0]

        # Read before the fault
        reply = result.reply_to(before)
        values = [operation.data for operation in reply.operations] if reply else None
        tally.check(reply is not None and reply.statuses() == [host.DONE] * 3 and values == [lanes, 0x3, 0x0],
                    f"{fault}: before the fault lane training, alignment and sticky status read "
                    f"{[f'{value:x}' for value in values or []]} ({lanes:x}, 3, 0)")

        # Find the injection and the live flag in the log
        marks = [int(line.split()[-1]) for line in result.log_lines if line.startswith(f"tb_top: {injected}")]
        tally.check(len(marks) == 1 and at <= marks[0] <= at + 1,
                    f"{fault}: the testbench injected the fault once, at sample {marks} (asked for {at})")
        changes = []
        for line in result.log_lines:
            fields = line.split()
            if line.startswith(f"tb_top: {flag} ") and int(fields[-1]) >= at:
                changes.append((int(fields[-4]), int(fields[-1])))
        tally.check(len(changes) == 2 and changes[0][0] == 1 and changes[1][0] == 0
                    and changes[1][1] - changes[0][1] >= held and changes[1][1] - at <= 8,
                    f"{fault}: the {flag} flag rose once, stayed up at least {held} samples and fell within "
                    f"eight samples of the fault (level, sample: {changes[:4]})")
        other = STATUS_FAULTS["dac" if fault == "slot" else "slot"][2]
        others = [line for line in result.log_lines if line.startswith(f"tb_top: {other} ")
                  and at <= int(line.split()[-1]) <= at + 1000]
        tally.check(not others, f"{fault}: the {other} flag stayed low ({others[:2]})")

        # Read after it, then write 0 and 1 to the sticky bit
        reply = result.reply_to(after)
        values = [operation.data for operation in reply.operations] if reply else None
        wanted = [lanes, 0x3, bit, 0x7 & ~bit, bit, bit, 0]
        tally.check(reply is not None and reply.statuses() == [host.DONE] * 7 and values == wanted,
                    f"{fault}: after the fault lane training, alignment and sticky status read "
                    f"{[f'{value:x}' for value in values or []][:3]}, the sticky bit {bit:x} survives a write of "
                    f"the other bits and clears on a write of 1 ({[f'{value:x}' for value in values or []][3:]}; "
                    f"expected {[f'{value:x}' for value in wanted]})")

    def step_reset_request(self, kind, ready):
        """A reset request followed by a dsp write in one request. The write is refused with status 1, and
        the host writes it again once the sequencer is back at step 8."""
        label = f"reset_request{kind}"
        value = 0xE3000000 | kind
        self.request(label, [host.write(RESET_REQUEST, kind), host.write(PROBE_ADDRESS, value),
                             host.read(RESET_REQUEST)], statuses=[host.DONE, host.IN_RESET, host.DONE], reads={2: 0})
        self.step_wait(ready=ready, delay_us=2)
        self.request(f"{label}_retry", [host.write(PROBE_ADDRESS, value), host.read(0x0001_0010)], reads={1: 8})
        self.values[PROBE_ADDRESS] = value

    def step_back_to_back(self, count=4):
        """Requests at the minimum gap. Two request buffers keep the first two, and a later one that
        finds both full is dropped without a reply."""
        records = []
        for index in range(count):
            records.append(self.request(f"burst{index}", [host.write(PROBE_ADDRESS, 0xF4000000 + index)],
                                        expect="maybe", wait=False))
        self.schedule.delay(100_000_000)
        query = self.request("burst_query", [host.query()], expect="query",
                             sequence=0xC0DE0000 + len(self.schedule.lines))
        self.last_executed = records[-1]["sequence"]
        self.checks.append(lambda result, tally: self.check_back_to_back(result, tally, records, query))

    def check_back_to_back(self, result, tally, records, query):
        strobes = result.strobe_counts()
        answered = [result.reply_to(record) is not None for record in records]
        runs = [strobes.get((PROBE_ADDRESS, 0xF4000000 + index), 0) for index in range(len(records))]
        tally.check(answered[:2] == [True, True] and runs == [int(a) for a in answered],
                    f"back to back: the first two kept, each answered request ran once and each dropped one "
                    f"not at all (answered {answered}, ran {runs})")
        last = max((record["sequence"] for record, a in zip(records, answered) if a), default=None)
        reply = result.reply_to(query)
        tally.check(reply is not None and reply.operations[0].data == last,
                    f"back to back: the query names the last request that ran "
                    f"({reply.operations[0].data if reply else None}, {last})")

    def step_snapshot(self, modules=0x01, pages=2, poll_us=50, polls=6, readback=True, label="snapshot"):
        self.request(f"{label}_arm", [host.write(0x0004_0001, modules), host.write(0x0004_0002, pages),
                                      host.write(0x0004_0000, 1)])
        for index in range(polls):
            self.schedule.delay(poll_us * 1_000_000)
            self.request(f"{label}_status{index}", [host.read(0x0004_0003), host.read(0x0004_0004),
                                                    host.read(0x0004_0005), host.read(0x0004_0006)])
        self.checks.append(lambda result, tally: self.check_snapshot_done(result, tally, label, polls, pages, modules))
        if readback:
            self.step_readback_burst(words=pages * 512, label=f"{label}_read")

    def check_snapshot_done(self, result, tally, label, polls, pages, modules):
        reply = result.reply_to(self.find(f"{label}_status{polls - 1}"))
        values = None if reply is None else [operation.data for operation in reply.operations]
        if not tally.check(values is not None and values[0] == 3 and values[1] == pages,
                           f"{label}: capture done with {pages} pages written ({values})"):
            return
        start_frame = values[3] << 32 | values[2]
        if result.folder is None:
            return

        # the capture against the played codes, in the epoch that holds its start frame
        epochs = [epoch for epoch in result.events["epochs"] if epoch.get("frame_counter", 1 << 60) < start_frame]
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "snapshot_check.py"),
                   "--codes", os.path.join(result.folder, "vectors", "adc.hex"),
                   "--record", os.path.join(result.folder, "sdram2.txt"),
                   "--modules", ",".join(str(m) for m in range(8) if modules >> m & 1), "--pages", str(pages),
                   "--start-frame", str(start_frame)]
        if epochs:
            command += ["--origin", str(epochs[-1]["origin"]), "--epoch-counter", str(epochs[-1]["frame_counter"])]
        log(f"{label}: " + " ".join(command[1:]))
        run = subprocess.run(command, capture_output=True, text=True)
        for line in run.stdout.splitlines():
            print("  " + line, flush=True)
        tally.check(run.returncode == 0, f"{label}: snapshot_check finds the capture word for word in the played codes")

    # Snapshots against resets, readback and restarts

    def snapshot_status(self, label, expect="execute", reads=None):
        operations = [host.read(address) for address in SNAPSHOT_STATUS]
        return self.request(label, operations, expect=expect, reads=reads)

    def snapshot_arm(self, label, modules, pages):
        return self.request(label, [host.write(0x0004_0001, modules), host.write(0x0004_0002, pages),
                                    host.write(0x0004_0000, 1)])

    def step_snapshot_reset(self, at, modules=0x5A, pages=32, arm_lead=4000, polls=(100, 600, 2000, 3500, 5000, 5500),
                            new_pages=4):
        """A capture cut by the sdram reset at sample `at`, the status through the SDRAM power-up, and a
        new capture once the status is idle again."""
        self.schedule.sample(at - arm_lead)
        arm = self.snapshot_arm("cut_arm", modules, pages)
        self.schedule.sample(at - 1000)
        before = self.snapshot_status("cut_status_before", reads={0: 2, 4: modules, 5: pages})
        after = []
        for offset in polls:
            self.schedule.sample(at + offset)
            after.append(self.snapshot_status(f"cut_status_after{offset}", expect="cut"))

        self.schedule.sample(at + polls[-1] + 500)
        again = self.snapshot_arm("new_arm", modules, new_pages)
        self.schedule.sample(at + polls[-1] + 500 + 256 * new_pages + 1500)
        done = self.snapshot_status("new_status", reads={0: 3, 1: new_pages, 4: modules, 5: new_pages})
        self.checks.append(lambda result, tally: self.check_snapshot_reset(result, tally, at, modules, pages, arm,
                                                                           before, after, again, done, new_pages))

    def check_snapshot_reset(self, result, tally, at, modules, pages, arm, before, after, again, done, new_pages):
        first = result.reply_to(before)
        capturing = tally.check(first is not None and first.statuses() == [host.DONE] * len(SNAPSHOT_STATUS)
                                and first.operations[0].data == 2 and first.operations[1].data > 0,
                                f"snapshot_reset: capturing with pages written before the reset "
                                f"({None if first is None else [o.data for o in first.operations]})")

        # sdram reset where the case put it
        forced = [line for line in result.log_lines if line.startswith("tb_top: resetting sdram alone at sample")]
        tally.check([line.split()[-1] for line in forced] == [str(at)],
                    f"snapshot_reset: one sdram reset forced, at sample {at} ({[line.split()[-1] for line in forced]})")

        # status through the power-up
        phases = []
        wrong = []
        for record in after:
            reply = result.reply_to(record)
            if reply is None:
                wrong.append(f"{record['label']} unanswered")
                continue
            statuses = reply.statuses()
            values = [operation.data for operation in reply.operations]
            if statuses == [host.IN_RESET] * len(statuses):
                phase = "reset"
            elif statuses == [host.DONE] * len(statuses) and values == [5, 0, 0, 0, modules, pages]:
                phase = "initializing"
            elif statuses == [host.DONE] * len(statuses) and values == [0, 0, 0, 0, modules, pages]:
                phase = "idle"
            else:
                phase = f"statuses {statuses} values {values}"
                wrong.append(f"{record['label']}: {phase}")
            if not phases or phases[-1] != phase:
                phases.append(phase)
        log(f"snapshot_reset: status reads after the reset {phases}")
        tally.check(not wrong and phases in (["reset", "initializing", "idle"], ["initializing", "idle"]),
                    f"snapshot_reset: status, pages written and start frame read 5, 0, 0 until the SDRAM power-up "
                    f"has run and 0, 0, 0 after it, select and length kept ({phases}, {wrong[:2]})")

        # words written before the reset
        if capturing:
            start_frame = first.operations[3].data << 32 | first.operations[2].data
            record = self.sdram_slice(result, "sdram_cut.txt", result.sent[again["label"]][0])
            arguments = ["--record", record, "--modules", module_list(modules), "--after",
                         str(result.sent[arm["label"]][0]), "--stopped-by-reset"]
            self.snapshot_check(result, tally, "snapshot_reset", arguments + self.epoch_arguments(result, start_frame))

        # new capture after the power-up
        reply = result.reply_to(done)
        values = None if reply is None else [operation.data for operation in reply.operations]
        if not tally.check(values is not None and values[:2] == [3, new_pages],
                           f"snapshot_reset: a capture armed after the power-up is done with {new_pages} pages "
                           f"({values})"):
            return
        start_frame = values[3] << 32 | values[2]
        later = [result.sent[record["label"]][0] for record in self.records()
                 if record["label"] in result.sent and result.sent[record["label"]][0] > result.sent[again["label"]][0]
                 and any(operation.code == host.WRITE and operation.address == 0x0004_0000
                         for operation in record["operations"])]
        record = self.sdram_slice(result, "sdram_new.txt", min(later) if later else None)
        arguments = ["--record", record, "--modules", module_list(modules),
                     "--pages", str(new_pages), "--after", str(result.sent[again["label"]][0])]
        arguments += self.epoch_arguments(result, start_frame)
        self.snapshot_check(result, tally, "snapshot_after_reset", arguments)

    def step_arm_during_readback(self, modules=0x81, pages=4, address=0x0100_0100, settle_samples=3000):
        """A block read and then an arm in one request, so that the arm lands while the readback
        is still in the board."""
        operations = [host.block_read(address, 256), host.write(0x0004_0001, modules),
                      host.write(0x0004_0002, pages), host.write(0x0004_0000, 1)]
        record = self.request("arm_in_readback", operations)
        self.schedule.delay(settle_samples * SAMPLE_PS)
        done = self.snapshot_status("arm_in_readback_status", reads={0: 3, 1: pages, 4: modules, 5: pages})
        self.checks.append(lambda result, tally: self.check_arm_during_readback(result, tally, record, done,
                                                                                modules, pages))

    def check_arm_during_readback(self, result, tally, record, done, modules, pages):
        reply = result.reply_to(record)
        if not tally.check(reply is not None and reply.statuses() == [host.DONE] * 4
                           and len(reply.operations[0].words) == 256,
                           f"arm_in_readback: block read of 256 words and the arm both done "
                           f"({None if reply is None else reply.statuses()})"):
            return

        # readback against the SDRAM at the send
        sent_ps, sent_sample = result.sent[record["label"]]
        stored = {}
        for time, address, data in self.sdram_writes(result):
            if time < sent_ps:
                stored[address] = data
        base = record["operations"][0].address - 0x0100_0000
        words = reply.operations[0].words
        missing = sum(1 for offset in range(256) if base + offset not in stored)
        wrong = [offset for offset in range(256) if base + offset in stored and stored[base + offset] != words[offset]]
        tally.check(missing == 0 and not wrong, f"arm_in_readback: all 256 words read back equal those the "
                    f"earlier capture wrote ({missing} never written, {len(wrong)} differ, first {wrong[:3]})")

        # capture from the next frame start
        status = result.reply_to(done)
        values = None if status is None else [operation.data for operation in status.operations]
        if not tally.check(values is not None and values[:2] == [3, pages],
                           f"arm_in_readback: capture done with {pages} pages ({values})"):
            return
        start_frame = values[3] << 32 | values[2]
        epochs = [epoch for epoch in result.events["epochs"] if epoch.get("frame_counter", 1 << 60) < start_frame]
        if not tally.check(bool(epochs), f"arm_in_readback: an epoch holds start frame {start_frame}"):
            return
        frame = start_frame - epochs[-1]["frame_counter"] - 1
        first = epochs[-1]["origin"] + HOP - 1 + HOP * frame + FIRST_SAMPLE_AFTER_FRAME_END
        frame_start = first + FRAME_START_AFTER_FIRST - RECORD_LAG
        replied = reply.frame.sample
        arms = [sample for status, sample in result.snapshot_arms() if sent_sample < sample < replied and status == 0]
        log(f"arm_in_readback: request sent at sample {sent_sample}, arm acknowledged at {arms}, reply at "
            f"{replied}, frame start of the capture at about {frame_start}")
        tally.check(len(arms) == 1 and arms[0] < frame_start <= arms[0] + HOP + ARM_CROSSING,
                    f"arm_in_readback: the capture starts at the first module-0 frame start after the arm "
                    f"(arm at {arms}, frame start at {frame_start})")
        arguments = ["--record", self.sdram_slice(result, "sdram_armed.txt", None), "--modules", module_list(modules),
                     "--pages", str(pages), "--after", str(sent_ps)]
        self.snapshot_check(result, tally, "arm_in_readback", arguments + self.epoch_arguments(result, start_frame))

    # sdram resets inside bursts

    def step_table_part(self, slots=2):
        """The table words of the first detector slots of every module and the module gains, in one
        request, so that both combs run at the DAC pins without the time of a whole table."""
        chunk = [(address, data) for address, data in self.table if address >= 0x2000 or (address >> 3) % 128 < slots]
        self.request("table_part", [host.write(address, data) for address, data in chunk])
        log(f"host: {len(chunk)} table words of detector slots 0 to {slots - 1} and the gains")

    def step_burst_reset_read(self, at, modules=0x96, pages=4, address=0x0100_0100,
                              polls=(300, 1000, 2000, 3500, 5600, 6000)):
        """A capture to read back, then a block read whose burst the testbench cuts with an sdram
        reset (+reset_sdram_read_after), and the snapshot status through the SDRAM power-up."""
        self.schedule.sample(at)
        self.snapshot_arm("read_source_arm", modules, pages)
        self.schedule.sample(at + 256 * pages + 800)
        self.snapshot_status("read_source_status", reads={0: 3, 1: pages, 4: modules, 5: pages})
        cut_at = at + 256 * pages + 1000
        self.schedule.sample(cut_at)
        cut = self.request("read_cut", [host.block_read(address, 256)], expect="cut")
        after = []
        for offset in polls:
            self.schedule.sample(cut_at + offset)
            after.append(self.snapshot_status(f"read_cut_status{offset}", expect="cut"))
        self.burst_resets = getattr(self, "burst_resets", []) + ["read"]
        self.checks.append(lambda result, tally: self.check_burst_reset_read(result, tally, modules, pages, cut,
                                                                             after))

    def check_burst_reset_read(self, result, tally, modules, pages, cut, after):
        self.check_burst_landing(result, tally, "read", cut)

        # block read cut where its words stopped
        reply = result.reply_to(cut)
        sent_ps = result.sent[cut["label"]][0] if cut["label"] in result.sent else None
        stored = self.sdram_contents(result, sent_ps) if sent_ps is not None else {}
        base = cut["operations"][0].address - 0x0100_0000
        if reply is None or sent_ps is None:
            tally.check(False, "read_cut: block read answered")
        else:
            words = reply.operations[0].words
            arrived = next((index for index, word in enumerate(words) if word != stored.get(base + index)), len(words))
            zeros = all(word == 0 for word in words[arrived:])
            tally.check(reply.statuses() == [host.IN_RESET] and len(words) == 256 and 0 < arrived < 256 and zeros,
                        f"read_cut: block read ends with status 1, its first {arrived} of 256 words equal the "
                        f"SDRAM and the rest read 0 (status {reply.statuses()}, rest zero {zeros})")
        self.check_power_up_phases(result, tally, "read_cut", after, modules, pages)

    def step_burst_reset_write(self, at, modules=0x5A, pages=32, reset_after=1100,
                               polls=(350, 900, 2000, 3500, 5600, 6000)):
        """A capture cut inside a page burst by an sdram reset (+reset_sdram_write_after), and the
        snapshot status through the SDRAM power-up."""
        self.schedule.sample(at)
        arm = self.snapshot_arm("write_cut_arm", modules, pages)
        self.schedule.sample(at + reset_after - 100)
        before = self.snapshot_status("write_cut_before", reads={0: 2, 4: modules, 5: pages})
        after = []
        for offset in polls:
            self.schedule.sample(at + reset_after + offset)
            after.append(self.snapshot_status(f"write_cut_status{offset}", expect="cut"))
        self.burst_resets = getattr(self, "burst_resets", []) + ["write"]
        self.checks.append(lambda result, tally: self.check_burst_reset_write(result, tally, modules, pages, arm,
                                                                              before, after))

    def check_burst_reset_write(self, result, tally, modules, pages, arm, before, after):
        self.check_burst_landing(result, tally, "write", arm)
        first = result.reply_to(before)
        capturing = tally.check(first is not None and first.statuses() == [host.DONE] * len(SNAPSHOT_STATUS)
                                and first.operations[0].data == 2 and first.operations[1].data > 0,
                                f"write_cut: capturing with pages written before the reset "
                                f"({None if first is None else [o.data for o in first.operations]})")
        self.check_power_up_phases(result, tally, "write_cut", after, modules, pages)

        # pages written before the reset whole, none after it
        if capturing:
            start_frame = first.operations[3].data << 32 | first.operations[2].data
            arm_ps = result.sent[arm["label"]][0]
            later = [result.sent[record["label"]][0] for record in self.records()
                     if record["label"] in result.sent and result.sent[record["label"]][0] > arm_ps
                     and record["label"] != arm["label"]
                     and any(operation.code == host.WRITE and operation.address == 0x0004_0000
                             for operation in record["operations"])]
            record = self.sdram_slice(result, "sdram_write_cut.txt", min(later) if later else None)
            arguments = ["--record", record, "--modules", module_list(modules), "--after", str(arm_ps),
                         "--stopped-by-reset"]
            self.snapshot_check(result, tally, "write_cut", arguments + self.epoch_arguments(result, start_frame))

    def step_burst_reset_after(self, modules=0x5A, pages=4, address=0x0100_0000, words=512):
        """A capture after the SDRAM power-up that follows the resets, read back in full."""
        arm = self.snapshot_arm("after_arm", modules, pages)
        self.schedule.delay((256 * pages + 800) * SAMPLE_PS)
        done = self.snapshot_status("after_status", reads={0: 3, 1: pages, 4: modules, 5: pages})
        reads = [self.request(f"after_read{start // 256}", [host.block_read(address + start, 256)])
                 for start in range(0, words, 256)]
        self.checks.append(lambda result, tally: self.check_burst_reset_after(result, tally, modules, pages, arm, done,
                                                                              reads))

    def check_burst_reset_after(self, result, tally, modules, pages, arm, done, reads):
        # initialization again after every reset
        resets = [line for line in result.log_lines if line.startswith("sdram_device: controller reset")]
        initialized = [line for line in result.log_lines if line.startswith("sdram_device: initialized at")]
        tally.check(len(resets) == len(initialized) == 1 + len(getattr(self, "burst_resets", [])),
                    f"burst_reset: the SDRAM initialized after power-up and after every sdram reset "
                    f"({len(initialized)} initializations, {len(resets)} controller resets)")

        # capture after the resets word for word
        reply = result.reply_to(done)
        values = None if reply is None else [operation.data for operation in reply.operations]
        if not tally.check(values is not None and values[:2] == [3, pages],
                           f"after_reset: a capture armed after the power-up is done with {pages} pages ({values})"):
            return
        start_frame = values[3] << 32 | values[2]
        arguments = ["--record", self.sdram_slice(result, "sdram_after.txt", None), "--modules", module_list(modules),
                     "--pages", str(pages), "--after", str(result.sent[arm["label"]][0])]
        self.snapshot_check(result, tally, "after_reset", arguments + self.epoch_arguments(result, start_frame))

        # readback of that capture
        compared = wrong = 0
        good = True
        for record in reads:
            answer = result.reply_to(record)
            if answer is None or answer.statuses() != [host.DONE] or len(answer.operations[0].words) != 256:
                good = False
                continue
            stored = self.sdram_contents(result, result.sent[record["label"]][0])
            base = record["operations"][0].address - 0x0100_0000
            for offset, word in enumerate(answer.operations[0].words):
                compared += 1
                wrong += stored.get(base + offset) != word
        tally.check(good and compared == 256 * len(reads) and wrong == 0,
                    f"after_reset: {compared} words read back equal those in the SDRAM ({wrong} differ)")

    def check_burst_landing(self, result, tally, kind, sent_record):
        """The model's own report of the bus at the reset: inside a burst of the kind aimed at, with
        words of it already moved and words still to come."""
        lines = [line for line in result.log_lines if line.startswith("sdram_device: controller reset")
                 and f"a {kind} burst" in line]
        forced = [line for line in result.log_lines if line.startswith("tb_top: resetting sdram alone")
                  and f"a {kind} burst" in line]
        sent = result.sent.get(sent_record["label"], (None, None))[1]
        inside = len(lines) == 1 and "inside" in lines[0]
        column = int(lines[0].split()[-1]) if inside else None
        aimed = len(forced) == 1 and sent is not None and int(forced[0].split()[6].rstrip(",")) > sent
        tally.check(inside and aimed and 0 < column % 512 < 511,
                    f"{kind} reset: forced once after the request was sent and landed inside a {kind} burst "
                    f"({forced[:1]}, {lines[:1]})")

    def check_power_up_phases(self, result, tally, label, after, modules, pages):
        phases, wrong = [], []
        for record in after:
            reply = result.reply_to(record)
            if reply is None:
                wrong.append(f"{record['label']} unanswered")
                continue
            statuses = reply.statuses()
            values = [operation.data for operation in reply.operations]

            # a request that the end of the reset splits is refused up to some operation
            refused = next((index for index, status in enumerate(statuses) if status != host.IN_RESET), len(statuses))
            found = ["reset"] if refused else []
            rest = values[refused:]
            if statuses[refused:] != [host.DONE] * len(rest):
                found.append(f"statuses {statuses} values {values}")
            elif rest and rest == [5, 0, 0, 0, modules, pages][refused:]:
                found.append("initializing")
            elif rest and rest == [0, 0, 0, 0, modules, pages][refused:]:
                found.append("idle")
            elif rest:
                found.append(f"statuses {statuses} values {values}")
            if found[-1].startswith("statuses"):
                wrong.append(f"{record['label']}: {found[-1]}")
            for phase in found:
                if not phases or phases[-1] != phase:
                    phases.append(phase)
        log(f"{label}: status reads after the reset {phases}")
        tally.check(not wrong and phases == ["reset", "initializing", "idle"],
                    f"{label}: refused during the reset, then status, pages written and start frame read 5, 0, 0 "
                    f"until the SDRAM power-up has run and 0, 0, 0 after it, select and length kept "
                    f"({phases}, {wrong[:2]})")

    def sdram_contents(self, result, before):
        """The SDRAM model's words at time `before`, from the writes since the last reset."""
        stored = {}
        for line in result.sdram_lines():
            fields = line.split()
            if not fields or int(fields[1]) >= before:
                continue
            if fields[0] == "reset":
                stored = {}
            elif fields[0] == "write" and len(fields) == 8:
                bank, row, column = (int(v) for v in fields[3:6])
                stored[(row << 11) | (bank << 9) | column] = int(fields[6], 16)
        return stored

    def step_power_replay(self, number=0x9000_0041, value=0xA7000001):
        """The first register traffic after power-up: the new session's query, then a copy of a write
        that the earlier session sent before the power was lost and resends now, then the new session
        numbered above the earlier one, which leaves later copies stale."""
        earlier = host.Host(self.schedule, port=self.session.port + 20)
        self.sessions.append(earlier)

        # ask for the last number before any request has run
        query = self.request("power_query", [host.query()], statuses=[host.IN_RESET], reads={0: 0},
                             expect="query", sequence=0xC0DE0000 + len(self.schedule.lines))

        # resend a write that ran before the power-up
        copy = self.request("power_copy", [host.write(PROBE_ADDRESS, value)], session=earlier, sequence=number)
        after = self.request("power_query_after_copy", [host.query()], reads={0: number}, expect="query",
                             sequence=0xC0DE0000 + len(self.schedule.lines))

        # The earlier session had sent up to number + 1, so the new one starts at number + 2 with a request
        # that writes nothing.
        self.session.sequence = number + 2
        first = self.request("power_first", [host.read(0x0001_0000)])
        again = self.request("power_copy_again", [host.write(PROBE_ADDRESS, value)], session=earlier,
                             sequence=number, expect="stale")
        following = self.request("power_copy_following", [host.write(PROBE_ADDRESS, value + 1)], session=earlier,
                                 sequence=number + 1, expect="stale")

        # send the stored request's number from the earlier session's port
        other = self.request("power_other_port", [host.write(PROBE_ADDRESS, value + 2)], session=earlier,
                             sequence=number + 2, expect="stale")
        self.request("power_read", [host.read(PROBE_ADDRESS)], reads={0: value})
        self.values[PROBE_ADDRESS] = value
        self.last_executed = self.session.sequence - 1
        self.checks.append(lambda result, tally: self.check_power_replay(result, tally, query, copy, after, first,
                                                                         [again, following], value))
        self.checks.append(lambda result, tally: self.check_other_port(result, tally, other))

    def check_power_replay(self, result, tally, query, copy, after, first, late, value):
        replies = [result.reply_to(record) for record in (query, copy, after, first)]
        if not tally.check(all(reply is not None for reply in replies),
                           f"bridge_power_replay: the query, the copy, the second query and the new session's "
                           f"first request answered ({[reply is not None for reply in replies]})"):
            return
        answer, ran, known, started = replies

        # check that nothing ran before the copy
        sent = {record["label"]: result.sent[record["label"]] for record in (query, copy, first) + tuple(late)}
        ran_before = [record["label"] for record in self.records() if record["expect"] == "execute"
                      and record["label"] in result.sent and result.sent[record["label"]][0] < sent["power_copy"][0]]
        tally.check(answer.statuses() == [host.IN_RESET] and answer.operations[0].data == 0 and not ran_before,
                    f"bridge_power_replay: the first query after power-up answers status 1 with no number, and no "
                    f"request runs before the copy (status {answer.statuses()}, data {answer.operations[0].data}, "
                    f"run before {ran_before})")

        # count the copy's runs after its send
        runs = [sample for sample, address, data in result.strobes if (address, data) == (PROBE_ADDRESS, value)]
        log(f"bridge_power_replay: copy {copy['sequence']:#010x} sent at sample {sent['power_copy'][1]}, "
            f"table strobes at {runs}, reply status {ran.statuses()}")
        tally.check(ran.statuses() == [host.DONE] and ran.sequence == copy["sequence"] and len(runs) == 1
                    and runs[0] > sent["power_copy"][1],
                    f"bridge_power_replay: the copy of a write numbered {copy['sequence']:#010x} runs again and is "
                    f"answered done (status {ran.statuses()}, strobes at {runs})")

        # compare the second query with the copy, which reads as a write that ran only once
        tally.check(known.statuses() == [host.DONE] and known.operations[0].data == copy["sequence"],
                    f"bridge_power_replay: the query after the copy answers status 0 with its number "
                    f"({known.statuses()}, {known.operations[0].data:#010x})")

        # check the copies behind the new session's first request
        statuses = [None if result.reply_to(record) is None else result.reply_to(record).statuses() for record in late]
        strobes = result.strobe_counts()
        counts = [strobes.get((PROBE_ADDRESS, record["operations"][0].data), 0) for record in late]
        tally.check(started.statuses() == [host.DONE] and statuses == [[host.STALE], [host.STALE]]
                    and counts == [1, 0],
                    f"bridge_power_replay: after the new session's request {first['sequence']:#010x} both later "
                    f"copies are stale and run nothing (statuses {statuses}, strobes of their values {counts})")

    def check_other_port(self, result, tally, other):
        reply = result.reply_to(other)
        statuses = None if reply is None else reply.statuses()
        count = result.strobe_counts().get((PROBE_ADDRESS, other["operations"][0].data), 0)
        tally.check(statuses == [host.STALE] and count == 0,
                    f"bridge_other_port: number {other['sequence']:#010x} of the stored request sent from another port "
                    f"is stale, not a repeat, and runs nothing (statuses {statuses}, {count} strobes)")

    def step_restart_retry(self, ready, value=0xE2000001):
        """A dsp write sent while the sequencer holds dsp in reset after a restart command, and the
        host's retry under a new number once step 8 is back."""
        self.request("restart_command", [host.write(0x0001_0012, 1)])
        refused = self.request("write_in_restart", [host.write(PROBE_ADDRESS, value)], statuses=[host.IN_RESET])
        self.step_wait(ready=ready, delay_us=2)
        retry = self.request("write_retried", [host.write(PROBE_ADDRESS, value), host.read(0x0001_0010)],
                             reads={1: 8})
        self.values[PROBE_ADDRESS] = value
        self.checks.append(lambda result, tally: self.check_restart_retry(result, tally, refused, retry, value))

    def check_restart_retry(self, result, tally, refused, retry, value):
        first, second = result.reply_to(refused), result.reply_to(retry)
        statuses = [None if reply is None else reply.statuses() for reply in (first, second)]
        tally.check(statuses == [[host.IN_RESET], [host.DONE, host.DONE]],
                    f"restart_retry: the write is refused with status 1 during the restart and done when retried "
                    f"({statuses})")
        numbers = [None if reply is None else reply.sequence for reply in (first, second)]
        newer = None if None in numbers else (numbers[1] - numbers[0]) % (1 << 32)
        tally.check(newer is not None and 1 <= newer < 1 << 31,
                    f"restart_retry: the retry is answered under a newer sequence number ({numbers})")
        runs = [sample for sample, address, data in result.strobes if (address, data) == (PROBE_ADDRESS, value)]
        sent = result.sent.get(retry["label"], (None, None))[1]
        tally.check(len(runs) == 1 and sent is not None and runs[0] > sent,
                    f"restart_retry: exactly one table strobe, after the retry was sent (strobes at {runs}, "
                    f"retry sent at sample {sent})")

    def sdram_writes(self, result):
        writes = []
        for line in result.sdram_lines():
            fields = line.split()
            if fields and fields[0] == "write" and len(fields) == 8:
                bank, row, column = (int(v) for v in fields[3:6])
                writes.append((int(fields[1]), (row << 11) | (bank << 9) | column, int(fields[6], 16)))
        return writes

    def sdram_slice(self, result, name, before):
        # The checker takes every write after --after as one capture, so later captures are cut off here.
        path = os.path.join(result.folder, name)
        with open(path, "w") as handle:
            for line in result.sdram_lines():
                fields = line.split()
                if fields and (before is None or int(fields[1]) < before):
                    handle.write(line)
        return path

    def epoch_arguments(self, result, start_frame):
        epochs = [epoch for epoch in result.events["epochs"] if epoch.get("frame_counter", 1 << 60) < start_frame]
        arguments = ["--start-frame", str(start_frame)]
        if epochs:
            arguments += ["--origin", str(epochs[-1]["origin"]), "--epoch-counter", str(epochs[-1]["frame_counter"])]
        return arguments

    def snapshot_check(self, result, tally, label, arguments):
        command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "snapshot_check.py"),
                   "--codes", os.path.join(result.folder, "vectors", "adc.hex")] + arguments
        log(f"{label}: " + " ".join(command[1:]))
        run = subprocess.run(command, capture_output=True, text=True)
        for line in run.stdout.splitlines() + run.stderr.splitlines():
            print("  " + line, flush=True)
        tally.check(run.returncode == 0, f"{label}: snapshot_check finds the capture word for word in the played codes")

    def step_readback_burst(self, words=1024, label="readback_burst", address=0x0100_0000, ahead=1):
        """Block reads of 256 words, with up to `ahead` requests sent before the oldest reply."""
        records = []
        for start in range(0, words, 256):
            records.append(self.request(f"{label}{start // 256}", [host.block_read(address + start, 256)],
                                        wait=False))
            if len(records) >= ahead:
                waited = records[-ahead]
                self.schedule.reply(waited["label"], self.session.reply_timeout_ps, host.UDP_SOURCE_PORT_OFFSET,
                                    host.reply_pattern(waited["sequence"], self.session.port))
        for waited in records[len(records) - ahead + 1:] if ahead > 1 else []:
            self.schedule.reply(waited["label"], self.session.reply_timeout_ps, host.UDP_SOURCE_PORT_OFFSET,
                                host.reply_pattern(waited["sequence"], self.session.port))
        self.checks.append(lambda result, tally: self.check_readback_rate(result, tally, records, label))

    def check_readback_rate(self, result, tally, records, label):
        replies = [result.reply_to(record) for record in records]
        if any(reply is None for reply in replies):
            tally.check(False, f"{label}: every block read answered")
            return
        good = all(reply.statuses() == [host.DONE] and len(reply.operations[0].words) == 256 for reply in replies)
        tally.check(good, f"{label}: {len(replies)} block reads of 256 words done")

        # words read back against those the SDRAM model stored
        stored = result.sdram_words()
        compared = wrong = 0
        for record, reply in zip(records, replies):
            base = record["operations"][0].address - 0x0100_0000
            for offset, word in enumerate(reply.operations[0].words):
                if base + offset in stored:
                    compared += 1
                    wrong += stored[base + offset] != word
        tally.check(compared > 0 and wrong == 0, f"{label}: {compared} words read back equal those written "
                    f"into the SDRAM ({wrong} differ)")
        first = result.sent[records[0]["label"]][0]
        last = replies[-1].frame.time_ps + len(replies[-1].frame.raw) * BYTE_PS
        rate = 256 * len(replies) / ((last - first) * 1e-12)
        result.rates[label] = rate
        log(f"{label}: {256 * len(replies)} words read back in {(last - first) / 1e6:.1f} us, "
            f"{rate / 1e6:.2f} M words/s ({4 * rate / 1e6:.1f} MB/s) at the pins")

    def step_stream_check(self, counters=None, flags=None, modules=None, gaps=None, model=True, lost=None):
        """Datagrams of the timestream: header, addressing, frame counters and, with the model, I and Q.
        The frames in `lost` may lose datagrams to an eth reset, and headers may then count drops."""
        settings = dict(self.stream, counters=counters, flags=flags, gaps=gaps or [], model=model, lost=lost or [])
        settings["log2s"] = set(self.stream["log2s"])
        if modules is not None:
            settings["modules"] = modules
        self.checks.append(lambda result, tally: self.check_stream(result, tally, settings))

    def check_stream(self, result, tally, settings):
        datagrams = []
        malformed = []
        for frame in result.frames:
            if frame.kind != "timestream":
                continue
            try:
                datagram = host.StreamDatagram(frame.udp_payload)
            except ValueError as error:
                malformed.append(str(error))
                continue
            datagram.frame = frame
            datagrams.append(datagram)
        result.datagrams = datagrams
        log(f"timestream: {len(datagrams)} datagrams from {len(set(d.frame_counter for d in datagrams))} frames")
        tally.check(not malformed and datagrams, f"timestream: datagrams decode ({len(datagrams)} good, "
                    f"{len(malformed)} not: {malformed[:2]})")
        if not datagrams:
            return

        # addressing and header fields
        multicast = 0xE0000000 <= settings["address"] <= 0xEFFFFFFF
        mac = host.multicast_mac(settings["address"]) if multicast else settings["mac"]
        wrong = []
        for datagram in datagrams:
            frame = datagram.frame
            problems = []
            if (frame.destination, frame.ip_destination, frame.destination_port) != \
                    (mac, settings["address"], settings["port"]):
                problems.append("destination")
            if (frame.source, frame.ip_source, frame.source_port) != \
                    (host.BOARD_MAC, host.BOARD_IP, host.STREAM_SOURCE_PORT):
                problems.append("source")
            if datagram.version != 1 or datagram.detectors != self.detectors or datagram.reserved[0] != 0:
                problems.append(f"version {datagram.version}, {datagram.detectors} detectors")
            if datagram.log2_decimation not in settings["log2s"]:
                problems.append(f"log2 D {datagram.log2_decimation}")
            if datagram.frame_counter % (1 << datagram.log2_decimation):
                problems.append(f"counter {datagram.frame_counter} not a multiple of D")
            if not settings["modules"] >> datagram.module & 1:
                problems.append(f"module {datagram.module} not enabled")
            if datagram.flags & 0x80 or int.from_bytes(datagram.reserved[1:], "big") and not settings["lost"]:
                problems.append(f"flags {datagram.flags:02x}, dropped {int.from_bytes(datagram.reserved[1:], 'big')}")
            if problems:
                wrong.append(f"module {datagram.module} counter {datagram.frame_counter}: {', '.join(problems)}")
        tally.check(not wrong, f"timestream: every datagram addressed and headed as set ({wrong[:3]})")

        # frame counters, consecutive in every module and in module order within a frame
        by_module = collections.defaultdict(list)
        for datagram in datagrams:
            by_module[datagram.module].append(datagram.frame_counter)
        received_counters = {datagram.frame_counter for datagram in datagrams}
        enabled = [m for m in range(8) if settings["modules"] >> m & 1]
        step = 1 << settings["log2"]
        counters = sorted(set(d.frame_counter for d in datagrams))
        if settings["counters"] is not None:
            counters = settings["counters"]
        missing = []
        for module in enabled:
            seen = by_module.get(module, [])
            kept = [counter for counter in seen if counter not in settings["lost"]]
            if sorted(kept) != counters or len(seen) != len(set(seen)):
                missing.append(f"module {module}: {seen}")
        tally.check(not missing, f"timestream: every enabled module sends each frame once, counters {counters} "
                    f"({missing[:3]})")
        if settings["counters"] is None:
            gaps = [b - a for a, b in zip(counters, counters[1:]) if b - a != step]
            tally.check(not gaps, f"timestream: frame counters step by {step} ({gaps} otherwise)")

        # rate on the wire over whole frames
        received = [counter for counter in counters if counter in received_counters]
        if len(received) >= 2:
            first = min(d.frame.time_ps for d in datagrams if d.frame_counter == received[0])
            last = min(d.frame.time_ps for d in datagrams if d.frame_counter == received[-1])
            wire = sum(len(d.frame.raw) + 12 for d in datagrams if d.frame_counter != received[-1])
            seconds = (last - first) * 1e-12
            result.rates["timestream"] = wire * 8 / seconds
            log(f"timestream: {len(received) - 1} frames in {seconds * 1e3:.3f} ms, "
                f"{(len(datagrams) - len(enabled)) / seconds:.0f} datagrams/s, "
                f"{wire * 8 / seconds / 1e6:.2f} Mbit/s on the wire")
        ordered = sorted(datagrams, key=lambda d: d.frame.time_ps)
        in_order = all(a.module < b.module for a, b in zip(ordered, ordered[1:]) if a.frame_counter == b.frame_counter)
        tally.check(in_order, "timestream: the modules of a frame arrive in module order")
        if settings["flags"] is not None:
            flags = collections.Counter(d.flags for d in datagrams)
            tally.check(set(flags) == {settings["flags"]},
                        f"timestream: flags {settings['flags']:02x} on every datagram ({dict(flags)})")

        # disabled slots carry 0
        enabled_slots = {}
        for (address, data) in self.table:
            if address < 0x2000 and address & 7 == 4:
                enabled_slots[address >> 3] = data & 1
        zero_wrong = 0
        for datagram in datagrams:
            for slot in range(datagram.detectors):
                if not enabled_slots.get(datagram.module * 128 + slot, 0) and (datagram.i[slot] or datagram.q[slot]):
                    zero_wrong += 1
        tally.check(zero_wrong == 0, f"timestream: disabled slots sent as 0 ({zero_wrong} values not)")

        # enabled slots 64 to 67 carry data in every module
        upper = [slot for slot in UPPER_SLOTS if slot < self.detectors]
        if upper:
            silent = []
            for module in enabled:
                slots = [slot for slot in upper if enabled_slots.get(module * 128 + slot, 0)]
                carrying = [d for d in datagrams if d.module == module and slots
                            and all(d.i[slot] or d.q[slot] for slot in slots)]
                if slots and not carrying:
                    silent.append(module)
            tally.check(not silent, f"timestream: enabled slots {upper[0]} to {upper[-1]} carry I and Q in every "
                        f"module (modules without: {silent})")

        # I and Q against the model
        if settings["model"] and result.stream_model is not None:
            result.stream_model(tally, datagrams, settings["lost"], settings["modules"])
        elif settings["model"]:
            tally.check(False, "timestream: the model's datagrams are available for comparison")

    def step_stream_dropped(self, label):
        """Read the timestream drop count (0x0001_0036) at this point of the schedule."""
        self.request(label, [host.read(0x0001_0036)])

    def step_stream_drop_check(self, before, after, lost):
        self.checks.append(lambda result, tally: self.check_stream_drops(result, tally, before, after, lost))

    def check_stream_drops(self, result, tally, before, after, lost):
        # The eth reset cuts frame `lost`. Nothing is dropped before it, and the register read just
        # after the reset must already give the count that every later header carries.
        values = {}
        for label in (before, after):
            reply = result.reply_to(self.find(label))
            done = reply is not None and reply.statuses() == [host.DONE]
            values[label] = reply.operations[0].data if done else None
        if not tally.check(result.datagrams, "timestream drops: datagrams decoded by an earlier stream check"):
            return
        earlier = {int.from_bytes(d.reserved[1:], "big") for d in result.datagrams if d.frame_counter < lost}
        later = [d for d in result.datagrams if d.frame_counter > lost]
        counts = {int.from_bytes(d.reserved[1:], "big") for d in later}
        log(f"timestream drops: register {values[before]} before the eth reset and {values[after]} after it, "
            f"headers {sorted(earlier)} before frame {lost} and {sorted(counts)} after it")
        tally.check(values[before] == 0 and earlier == {0},
                    f"timestream drops: none before the eth reset (register {values[before]}, headers {sorted(earlier)})")
        dropped = values[after]
        tally.check(dropped is not None and dropped > 0 and later and counts == {dropped},
                    f"timestream drops: 0x0001_0036 reads {dropped} just after the eth reset, the count in every "
                    f"later header ({sorted(counts)})")
        first = min((d.frame_counter for d in later), default=None)
        flagged = sorted(d.module for d in later if d.frame_counter == first and d.flags & 0x40)
        tally.check(dropped is not None and later and len(flagged) == dropped,
                    f"timestream drops: frame {first} flags a drop (bit 6) in modules {flagged}, one per datagram "
                    f"counted")

    def step_stream_warm_up_check(self, counter, modules):
        """The warm-up flag (bit 4) of frame `counter`, set in the listed modules and clear in the others. The
        frame must start 16 hops after the last dsp reset, where it holds module 0's last warm-up window and
        none of the other modules'."""
        enabled = [m for m in range(8) if self.stream["modules"] >> m & 1]
        self.checks.append(lambda result, tally: self.check_stream_warm_up(result, tally, counter, set(modules),
                                                                           enabled))

    def check_stream_warm_up(self, result, tally, counter, modules, enabled):
        releases = [epoch.get("frame_counter") for epoch in result.events["epochs"][1:]]
        tally.check(counter - 16 in releases,
                    f"timestream warm-up: frame {counter} starts 16 hops after a dsp reset (epoch counters "
                    f"{releases})")
        flags = {d.module: bool(d.flags & 0x10) for d in result.datagrams if d.frame_counter == counter}
        flagged = {module for module, warm in flags.items() if warm}
        tally.check(sorted(flags) == enabled and flagged == modules,
                    f"timestream warm-up: frame {counter} carries the flag in modules {sorted(flagged)} of "
                    f"{sorted(flags)} ({sorted(modules)} expected)")

    def step_irig_check(self, tolerance=3):
        self.checks.append(lambda result, tally: self.check_irig(result, tally, tolerance))

    def check_irig(self, result, tally, tolerance):
        # A good frame loads its time plus one at the next on-time mark and restarts the count, so
        # a datagram carries the second of the latest mark that closed a good frame and the sample
        # periods since that mark.
        frame_ps = 100 * 200 * SAMPLE_PS
        valid = [d for d in result.datagrams if not d.flags & 0x20]
        tally.check(result.marks and valid, f"IRIG-B: {len(result.marks)} on-time marks sent, "
                    f"{len(valid)} datagrams with the time valid")
        loads = [result.marks[j] for j in range(1, len(result.marks)) if result.marks[j - 1][2]
                 and abs(result.marks[j][0] - result.marks[j - 1][0] - frame_ps) < SAMPLE_PS]
        wrong = []
        for datagram in valid:
            latched = result.hops.get(datagram.frame_counter)
            if latched is None:
                wrong.append(f"counter {datagram.frame_counter}: hop not recorded")
                continue
            earlier = [load for load in loads if load[0] + 67_000 <= latched]
            if not earlier:
                wrong.append(f"counter {datagram.frame_counter}: valid before any good frame closed")
                continue
            mark_ps, seconds, _ = earlier[-1]
            count = (latched - mark_ps) / SAMPLE_PS
            if datagram.seconds != seconds or abs(datagram.sample_count - count) > tolerance:
                wrong.append(f"counter {datagram.frame_counter}: {datagram.seconds} s + {datagram.sample_count}, "
                             f"expected {seconds} s + {count:.1f}")
        tally.check(not wrong, f"IRIG-B: seconds and sample count of every valid datagram match the code sent "
                    f"({len(wrong)} not: {wrong[:3]})")

    def step_irig_loss_check(self, at, samples):
        self.checks.append(lambda result, tally: self.check_irig_loss(result, tally, at, samples))

    def check_irig_loss(self, result, tally, at, samples):
        # time invalid from the loss until the first good frame after the code returns is complete;
        # conditions are numbered by the last sample presented, four periods behind the pins
        invalid = [index + 4 for index, value in result.conditions if value & 0x20 and index + 4 >= at]
        valid = [index + 4 for index, value in result.conditions if not value & 0x20 and index + 4 > at]
        returned = at + samples
        marks = [mark[0] / SAMPLE_PS for mark in result.marks if mark[0] / SAMPLE_PS >= returned and mark[2]]
        first_complete = marks[1] if len(marks) > 1 else None
        latest = marks[2] if len(marks) > 2 else None
        tally.check(invalid and invalid[0] <= at + 4 * 200 and valid and first_complete is not None
                    and first_complete - 10 <= valid[0] <= (latest or 1 << 62) + 10,
                    f"IRIG-B loss: time invalid from sample {invalid[0] if invalid else None} (loss at {at}), valid again "
                    f"at {valid[0] if valid else None}, first good frame after the return complete at "
                    f"{first_complete}")

    # Snapshot commands at and past their limits

    def step_snapshot_limits(self):
        """Module select and length written outside their ranges, then set in range."""
        select = self.values.get(0x0004_0001, 0x01)
        operations = [host.write(0x0004_0001, 0x00), host.read(0x0004_0001),
                      host.write(0x0004_0001, 0x1F), host.read(0x0004_0001),
                      host.write(0x0004_0002, 0), host.read(0x0004_0002),
                      host.write(0x0004_0002, 0x9000), host.read(0x0004_0002),
                      host.write(0x0004_0001, 0x24), host.write(0x0004_0002, 3),
                      host.read(0x0004_0001), host.read(0x0004_0002)]
        self.request("snapshot_limits", operations, reads={1: select, 3: select, 5: 1, 7: 0x8000, 10: 0x24, 11: 3})
        self.values.update({0x0004_0001: 0x24, 0x0004_0002: 3})

    def step_snapshot_early_abort(self, settle_us=50):
        """An arm and an abort in one request, so that the abort meets the first frame start."""
        record = self.request("early_abort", [host.write(0x0004_0000, 1), host.write(0x0004_0000, 2)])
        self.schedule.delay(settle_us * 1_000_000)
        status = self.snapshot_status("early_abort_status")
        self.checks.append(lambda result, tally: self.check_snapshot_early_abort(result, tally, record, status))

    def check_snapshot_early_abort(self, result, tally, record, status):
        reply = result.reply_to(status)
        values = None if reply is None else [operation.data for operation in reply.operations]
        tally.check(values is not None and values[:2] == [4, 0],
                    f"early_abort: an abort right after the arm ends the capture as aborted with no page ({values})")
        sent = result.sent.get(record["label"], (None,))[0]
        written = [time for time, _, _ in self.sdram_writes(result) if sent is not None and time > sent
                   and (reply is None or time < reply.frame.time_ps)]
        tally.check(sent is not None and not written,
                    f"early_abort: no SDRAM word written between the arm and the status read ({len(written)})")

    def step_snapshot_busy(self, modules=0x08, pages=16, run_samples=3000, settle_us=200):
        """A block read and an arm sent during a capture, then an abort of that capture."""
        arm = self.snapshot_arm("busy_arm", modules, pages)
        self.schedule.delay(run_samples * SAMPLE_PS)
        busy = self.request("busy_requests", [host.block_read(0x0100_0000, 16), host.write(0x0004_0000, 1),
                                              host.read(0x0004_0003)],
                            statuses=[host.BUSY, host.DONE, host.DONE], reads={2: 2})
        abort = self.request("busy_abort", [host.write(0x0004_0000, 2)])
        self.schedule.delay(settle_us * 1_000_000)
        status = self.snapshot_status("busy_status", reads={0: 4, 4: modules, 5: pages})
        self.checks.append(lambda result, tally: self.check_snapshot_busy(result, tally, arm, busy, abort, status,
                                                                          modules, pages))

    def check_snapshot_busy(self, result, tally, arm, busy, abort, status, modules, pages):
        reply = result.reply_to(busy)
        words = None if reply is None else reply.operations[0].words
        tally.check(reply is not None and reply.statuses()[0] == host.BUSY and words == [0] * 16,
                    f"snapshot_busy: a block read during a capture is refused with status 3 and its words read as 0 "
                    f"({None if reply is None else reply.statuses()}, {len(words or [])} words)")
        answer = result.reply_to(status)
        values = None if answer is None else [operation.data for operation in answer.operations]
        if not tally.check(values is not None and values[0] == 4 and 0 < values[1] < pages,
                           f"snapshot_busy: the abort ends the capture as aborted with whole pages written ({values})"):
            return

        # the arm inside the capture is ignored, so one capture runs from the first arm to the abort
        start_frame = values[3] << 32 | values[2]
        record = self.sdram_slice(result, "sdram_busy.txt", answer.frame.time_ps)
        arm_ps = result.sent[arm["label"]][0]
        count = sum(1 for time, _, _ in self.sdram_writes(result) if arm_ps < time < answer.frame.time_ps)
        tally.check(count == values[1] * 512, f"snapshot_busy: {count} words in the SDRAM, {values[1]} whole "
                    f"pages as the pages-written register says")
        arguments = ["--record", record, "--modules", module_list(modules), "--pages", str(pages), "--aborted",
                     "--after", str(arm_ps)]
        self.snapshot_check(result, tally, "snapshot_busy", arguments + self.epoch_arguments(result, start_frame))

    def step_snapshot_restart(self, ready, modules=0x05, pages=8, run_samples=1300, new_pages=2):
        """A restart command during a capture, an arm refused while the dsp domain is in reset, and a
        capture once the sequencer is back at step 8."""
        arm = self.snapshot_arm("restart_arm", modules, pages)
        self.schedule.delay(run_samples * SAMPLE_PS)
        self.request("restart_in_capture", [host.write(0x0001_0012, 1)])
        self.schedule.delay(10_000_000)
        refused = self.request("arm_in_restart", [host.write(0x0004_0000, 1), host.read(0x0004_0003)],
                               statuses=[host.IN_RESET, host.DONE], reads={1: 4})
        self.step_wait(ready=ready, delay_us=2)
        status = self.snapshot_status("restart_status", reads={0: 4, 4: modules, 5: pages})
        again = self.snapshot_arm("restart_new_arm", modules, new_pages)
        self.schedule.delay((512 * new_pages + 2 * HOP) * SAMPLE_PS)
        done = self.snapshot_status("restart_new_status", reads={0: 3, 1: new_pages, 4: modules, 5: new_pages})
        self.checks.append(lambda result, tally: self.check_snapshot_restart(
            result, tally, arm, refused, status, again, done, modules, pages, new_pages))

    def check_snapshot_restart(self, result, tally, arm, refused, status, again, done, modules, pages, new_pages):
        answer = result.reply_to(status)
        values = None if answer is None else [operation.data for operation in answer.operations]
        if tally.check(values is not None and values[0] == 4 and 0 < values[1] < pages,
                       f"snapshot_restart: the dsp reset of the restart ends the capture as aborted ({values})"):
            start_frame = values[3] << 32 | values[2]
            arm_ps = result.sent[arm["label"]][0]
            again_ps = result.sent[again["label"]][0]
            count = sum(1 for time, _, _ in self.sdram_writes(result) if arm_ps < time < again_ps)
            tally.check(count == values[1] * 512, f"snapshot_restart: {count} words in the SDRAM up to the next arm, "
                        f"{values[1]} whole pages as the pages-written register says")
            arguments = ["--record", self.sdram_slice(result, "sdram_restart.txt", again_ps), "--modules",
                         module_list(modules), "--pages", str(pages), "--aborted", "--after", str(arm_ps)]
            self.snapshot_check(result, tally, "snapshot_restart", arguments + self.epoch_arguments(result, start_frame))

        # the capture after the restart
        reply = result.reply_to(done)
        values = None if reply is None else [operation.data for operation in reply.operations]
        if not tally.check(values is not None and values[:2] == [3, new_pages],
                           f"snapshot_restart: a capture armed after the restart is done with {new_pages} pages "
                           f"({values})"):
            return
        start_frame = values[3] << 32 | values[2]
        arguments = ["--record", self.sdram_slice(result, "sdram_restart_new.txt", reply.frame.time_ps), "--modules",
                     module_list(modules), "--pages", str(new_pages), "--after", str(result.sent[again["label"]][0])]
        self.snapshot_check(result, tally, "snapshot_after_restart", arguments + self.epoch_arguments(result, start_frame))

    def step_snapshot_initializing(self, at, offset=2000, idle_after=5500):
        """An arm and a block read while the SDRAM runs its power-up sequence after the sdram reset at `at`."""
        self.schedule.sample(at + offset)
        refused = self.request("init_refusals", [host.write(0x0004_0000, 1), host.block_read(0x0100_0000, 4),
                                                 host.read(0x0004_0003)],
                               statuses=[host.IN_RESET, host.IN_RESET, host.DONE], reads={2: 5})
        self.schedule.sample(at + idle_after)
        idle = self.snapshot_status("init_idle_status", reads={0: 0, 1: 0, 2: 0, 3: 0})
        self.checks.append(lambda result, tally: self.check_snapshot_initializing(result, tally, refused, idle))

    def check_snapshot_initializing(self, result, tally, refused, idle):
        sent = result.sent.get(refused["label"], (None,))[0]
        reply = result.reply_to(idle)
        written = [time for time, _, _ in self.sdram_writes(result) if sent is not None and time > sent]
        tally.check(sent is not None and reply is not None and not written,
                    f"snapshot_initializing: the refused arm started no capture ({len(written)} words written after it)")

    # Table writes across a sample-clock stop

    def step_fault_probe(self, at, ready, lead_samples=300, latency_samples=962, operations=host.MAXIMUM_OPERATIONS):
        """One request of table writes running as the sample clock stops at `at`, and its retry once the
        sequencer is back at step 8."""
        values = [0xA6000000 | index for index in range(operations)]
        self.schedule.sample(at - latency_samples - lead_samples)
        chain = self.request("fault_chain", [host.write(PROBE_ADDRESS, v) for v in values], expect="cut")
        self.step_wait(ready=ready, delay_us=2)
        retry = self.request("fault_retry", [host.write(PROBE_ADDRESS, v) for v in values], expect="retry")
        self.values[PROBE_ADDRESS] = values[-1]
        self.checks.append(lambda result, tally: self.check_fault_probe(result, tally, chain, retry, values))

    def check_fault_probe(self, result, tally, chain, retry, values):
        first, again = result.reply_to(chain), result.reply_to(retry)
        if not tally.check(first is not None and again is not None,
                           f"fault_probe: the chain and its retry are answered ({first is not None}, {again is not None})"):
            return
        statuses = first.statuses()
        shape = [status for index, status in enumerate(statuses) if index == 0 or statuses[index - 1] != status]
        log(f"fault_probe: statuses in order {shape}, {collections.Counter(statuses)}")
        tally.check(shape in ([host.DONE, host.UNKNOWN, host.IN_RESET], [host.DONE, host.IN_RESET],
                              [host.DONE, host.UNKNOWN]),
                    f"fault_probe: writes done until the clock stops, then the one in flight 4 and the rest 1 ({shape})")

        # each write counted over the chain and the retry
        strobes = result.strobe_counts()
        wrong = []
        for value, status in zip(values, statuses):
            count = strobes.get((PROBE_ADDRESS, value), 0)
            allowed = {host.DONE: (2,), host.IN_RESET: (1,), host.UNKNOWN: (1, 2)}.get(status, ())
            if count not in allowed:
                wrong.append(f"{value:08x} status {status} ran {count} times")
        tally.check(again.statuses() == [host.DONE] * len(values) and not wrong,
                    f"fault_probe: the retry is done, and each write reported done ran once before it, each refused "
                    f"one never and the one of unknown outcome at most once ({len(wrong)} not: {wrong[:3]})")

    # Register datagrams too short for a header

    def step_short_payload(self, size=4):
        """A register datagram shorter than the 8-byte header, which gets no reply, and a request after it."""
        self.schedule.send("short_payload", self.session.frame(bytes(range(1, size + 1))))
        self.schedule.delay(20_000_000)
        after = self.request("after_short_payload", [host.write(PROBE_ADDRESS, 0xF5000001), host.read(PROBE_ADDRESS)],
                             reads={1: 0xF5000001})
        self.values[PROBE_ADDRESS] = 0xF5000001
        self.checks.append(lambda result, tally: self.check_short_payload(result, tally, after))

    def check_short_payload(self, result, tally, after):
        sent = result.sent.get("short_payload", (None,))[0]
        answered = [frame for frame in result.frames if sent is not None and frame.kind == "register"
                    and sent < frame.time_ps < result.sent.get(after["label"], (1 << 62,))[0]]
        runs = result.strobe_counts().get((PROBE_ADDRESS, 0xF5000001), 0)
        tally.check(sent is not None and not answered and runs == 1,
                    f"short_payload: a 4-byte register datagram is dropped without a reply, and the next request "
                    f"runs once ({len(answered)} replies, {runs} runs)")

    # Timestream to a multicast group

    def step_multicast_start(self, group, log2, ping_size=10):
        """Power-up as a host that already knows the board: the timestream goes to a multicast group
        before the sample path starts, and a short ping needs padding."""
        self.step_wait(sample=5000)
        self.step_ping(size=ping_size)
        self.step_query()
        self.step_identify()
        self.step_stream_setup(address=group)
        self.step_wait(ready=1, delay_us=2)
        self.step_decimation(log2)
        self.step_table()

    # Checks

    def records(self):
        return [record for session in self.sessions for record in session.requests]

    def evaluate(self, result, tally):
        result.assign(self.records())
        self.check_requests(result, tally)
        self.check_frames(result, tally)
        self.check_strobes(result, tally)
        for check in self.checks:
            check(result, tally)

    def check_requests(self, result, tally):
        bad_frames = [frame for frame in result.frames if frame.errors]
        tally.check(result.frames and not bad_frames, f"{len(result.frames)} frames from the board, all well formed ({len(bad_frames)} not: "
                    f"{[frame.describe() for frame in bad_frames[:3]]})")
        tally.check(result.phy.done is not None, f"host schedule ran to its end (at {result.phy.done})")
        tally.check(not result.timeouts_unexpected(self),
                    f"every awaited reply arrived ({result.timeouts_unexpected(self)[:4]})")
        totals = collections.Counter()
        wrong = []
        for session in self.sessions:
            for record in session.requests:
                verdict = self.check_request(result, record)
                totals[record["expect"]] += 1
                if verdict:
                    wrong.append(f"{record['label']}: {verdict}")
        for text in wrong[:12]:
            log(f"request {text}")
        tally.check(not wrong, f"{sum(totals.values())} requests answered as specified "
                    f"({dict(totals)}, {len(wrong)} not)")

    def check_frames(self, result, tally):
        """Header fields, padding, gaps and pin timing of every frame the board sent."""
        frames = result.frames
        ipv4 = [frame for frame in frames if frame.kind in ("icmp", "udp", "register", "timestream")]
        fields = [frame.describe() for frame in ipv4 if frame.ip_ttl != 64 or frame.ip_flags != 0x4000]
        tally.check(ipv4 and not fields, f"{len(ipv4)} IPv4 frames carry TTL 64 and DF ({len(fields)} not: {fields[:2]})")
        jumps = []
        for previous, frame in zip(ipv4, ipv4[1:]):
            if frame.ip_identification != (previous.ip_identification + 1) & 0xFFFF and frame.ip_identification != 0:
                jumps.append(f"{previous.ip_identification} to {frame.ip_identification}")
        tally.check(len(ipv4) > 1 and not jumps, f"IPv4 identification counts up by one per frame ({jumps[:3]})")
        padded = [frame.describe() for frame in frames if len(frame.body) == 60 and frame.kind == "arp"
                  and any(frame.body[14 + 28:])]
        padded += [frame.describe() for frame in frames if len(frame.body) == 60 and frame.kind != "arp"
                   and hasattr(frame, "ip_payload") and any(frame.body[14 + 20 + len(frame.ip_payload):])]
        short = [frame for frame in frames if len(frame.body) == 60]
        tally.check(short and not padded, f"padding of {len(short)} short frames is zero ({padded[:2]})")
        gaps = []
        for previous, frame in zip(frames, frames[1:]):
            gap = (frame.time_ps - previous.time_ps) / BYTE_PS - len(previous.raw)
            if gap < 11.5:
                gaps.append(round(gap, 2))
        tally.check(len(frames) > 1 and not gaps, f"at least 12 idle bytes between frames ({gaps[:4]})")
        timing = result.phy.timing
        if frames:
            tally.check(timing is not None and timing["setup"] >= 1000 and timing["hold"] >= 1000
                        and 7980 <= timing["period_min"] <= timing["period_max"] <= 8020,
                        f"TXD and TX_CTL stable 1.0 ns either side of TXC, TXC period within 0.25 % ({timing})")
        reads = [entry for entry in result.phy.mdio if entry[1] == "read"]
        writes = [entry for entry in result.phy.mdio if entry[1] == "write"]
        if result.phy.mdio or self.case.get("mdio"):
            tally.check(reads and all(entry[2] == 0 and entry[3] == 1 for entry in reads) and not writes,
                        f"the MAC reads BMSR at PHY address 0 and never writes ({len(reads)} reads, "
                        f"{len(writes)} writes)")

    def check_strobes(self, result, tally):
        expected, optional = collections.Counter(), collections.Counter()
        for record in self.records():
            reply = result.reply_to(record)
            if reply is None or record["expect"] not in ("execute", "cut", "retry", "maybe", "resend", "stored"):
                continue
            if record["expect"] == "resend" and result.reply_to(record["original"]) is not None:
                continue
            for operation, status in zip(record["operations"], reply.statuses()):
                if operation.code != host.WRITE or operation.address >= 0x10000:
                    continue
                key = (operation.address, operation.data)
                table_field = operation.address < 0x2000 and operation.address & 7 <= 4
                gain = 0x2000 <= operation.address < 0x2080 and operation.address & 15 == 0
                if status == host.DONE and (table_field or gain):
                    expected[key] += 1
                elif status in (host.DONE, host.UNKNOWN):
                    optional[key] += 1
        strobes = result.strobe_counts()
        missing = expected - strobes
        extra = strobes - expected - optional
        tally.check(expected and not missing and not extra,
                    f"{sum(strobes.values())} table strobes match the writes reported done "
                    f"({sum(missing.values())} missing, {sum(extra.values())} not asked for: "
                    f"{[f'{a:04x}={d:08x}' for a, d in list(extra)[:3]]})")

    def check_request(self, result, record):
        if record["expect"] == "none" and record["label"] in [name for name, _, _ in result.phy.dropped]:
            return None
        if record["label"] not in result.sent:
            return "never sent"
        reply = result.reply_to(record)
        expect = record["expect"]
        if expect == "none":
            return "answered" if reply is not None else None
        if reply is None and expect != "maybe":
            return "no reply"
        if reply is None:
            return None
        statuses = reply.statuses()
        if expect == "malformed":
            return None if statuses and all(status == host.MALFORMED for status in statuses) else \
                f"statuses {statuses}, 6 expected"
        frame = reply.frame
        if (frame.destination != record["session"].mac or frame.ip_destination != record["session"].ip
                or frame.source != host.BOARD_MAC or frame.ip_source != host.BOARD_IP):
            return f"reply addressed wrongly ({frame.describe()})"
        if reply.version != 1 or reply.count != len(record["operations"]) or reply.trailing != 0:
            return f"reply header version {reply.version}, count {reply.count}, {reply.trailing} bytes after"
        for sent, got in zip(record["operations"], reply.operations):
            if (sent.code, sent.address, sent.count) != (got.code, got.address, got.count):
                return f"operation {got} does not repeat {sent}"
        statuses = reply.statuses()
        if expect == "repeat":
            original = result.reply_to(record["original"])
            if original is None or original.frame.udp_payload != frame.udp_payload:
                return "repeat not answered with the stored reply"
            return None
        if expect == "stale":
            return None if all(status == host.STALE for status in statuses) else f"statuses {statuses}, stale expected"
        if expect in ("cut", "retry", "stored"):
            return None
        if expect == "maybe" and reply is None:
            return None
        if expect == "resend":
            original = result.reply_to(record["original"])
            if original is not None and original.frame.udp_payload != frame.udp_payload:
                return "resend of an executed request not answered with the stored reply"
            return None if all(status == host.DONE for status in statuses) else f"statuses {statuses}"

        wanted = record["statuses"] or [host.DONE] * len(statuses)
        if statuses != wanted:
            mismatch = [(i, s, w) for i, (s, w) in enumerate(zip(statuses, wanted)) if s != w]
            return f"statuses differ at {mismatch[:4]}"
        for index, value in record["reads"].items():
            mask = 0xFFFFFFFF
            if isinstance(value, tuple):
                value, mask = value
            if value is not None and (reply.operations[index].data & mask) != (value & mask):
                return (f"operation {index} at {record['operations'][index].address:08x} read "
                        f"{reply.operations[index].data:08x}, expected {value & mask:08x}")
        return None

    def write(self, path):
        self.schedule.write(path)


class Result:
    """What one simulation pass produced at the pins and in the record."""

    def __init__(self, phy_path, record_path, log_path, folder=None, events=None):
        self.folder = folder
        self.events = events or {"epochs": []}
        self.phy = host.PhyLog(phy_path)
        self.frames = self.phy.frames
        self.sent = self.phy.sent
        self.replies = self.phy.replies()
        self.used = set()
        self.strobes = []
        self.accesses = []
        self.hops = {}
        self.conditions = []
        with open(record_path) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "table":
                    self.strobes.append((int(fields[1]), int(fields[3], 16), int(fields[4], 16)))
                elif fields and fields[0] == "write":
                    self.accesses.append({"kind": "write", "address": int(fields[2], 16), "data": int(fields[3], 16),
                                          "window": fields[4] == "1", "queued": fields[5] == "1"})
                elif fields and fields[0] == "read":
                    self.accesses.append({"kind": "read", "address": int(fields[2], 16), "held": int(fields[3])})
                elif fields and fields[0] == "hop":
                    self.hops[int(fields[1])] = int(fields[2])
                elif fields and fields[0] == "condition":
                    self.conditions.append((int(fields[1]), int(fields[3])))
        self.marks = []
        irig_path = os.path.join(os.path.dirname(record_path), os.path.basename(record_path).replace("record", "irig"))
        if os.path.exists(irig_path):
            for line in open(irig_path):
                fields = line.split()
                if fields and fields[0] == "mark":
                    self.marks.append((int(fields[2]), int(fields[3]), fields[4] == "1"))
        self.log_lines = open(log_path).read().splitlines()
        self.stream_model = None
        self.datagrams = []
        self.rates = {}
        self.sdram = None

    def assign(self, records):
        # Give each reply to the latest request with its number and port that was sent before it
        # and has no reply yet, so a reply to a resend is never taken for the lost original.
        for record in records:
            record["reply"] = None
        replies = sorted((reply for group in self.replies.values() for reply in group), key=lambda r: r.frame.time_ps)
        for reply in replies:
            key = (reply.sequence, reply.frame.destination_port)
            waiting = [record for record in records if (record["sequence"], record["port"]) == key
                       and record["label"] in self.sent and self.sent[record["label"]][0] < reply.frame.time_ps
                       and record["reply"] is None]
            if waiting:
                max(waiting, key=lambda r: self.sent[r["label"]][0])["reply"] = reply

    def reply_to(self, record):
        return record.get("reply")

    def sdram_words(self):
        stored = {}
        path = os.path.join(self.folder or "", "sdram2.txt")
        if self.folder and os.path.exists(path):
            for line in open(path):
                fields = line.split()
                if fields and fields[0] == "write" and len(fields) == 8:
                    bank, row, column = (int(v) for v in fields[3:6])
                    stored[(row << 11) | (bank << 9) | column] = int(fields[6], 16)
        return stored

    def sdram_lines(self):
        if self.sdram is None:
            path = os.path.join(self.folder or "", "sdram2.txt")
            if not self.folder or not os.path.exists(path):
                raise SystemExit(f"tb_top: error: no SDRAM record {path}")
            self.sdram = open(path).readlines()
        return self.sdram

    def snapshot_arms(self):
        arms = []
        for line in self.log_lines:
            fields = line.split()
            if fields[:4] == ["tb_top:", "snapshot", "arm", "acknowledged"]:
                arms.append((int(fields[6]), int(fields[-1])))
        return arms

    def strobe_counts(self):
        return collections.Counter((address, data) for _, address, data in self.strobes)

    def timeouts_unexpected(self, scenario):
        maybe = {record["label"] for record in scenario.records() if record["expect"] in ("maybe", "none")}
        return [label for label, _, _ in self.phy.timeouts if label not in maybe]

    def first_access_after(self, domain, at):
        for line in self.log_lines:
            fields = line.split()
            if fields[:4] == ["tb_top:", "first", domain, "access"] and int(fields[-1]) >= at:
                return int(fields[4])
        return None


# Faults planted in a parsed run, to show that each check can fail
def plant(result, name):
    registers = [frame for frame in result.frames if frame.kind == "register"]
    if name == "reply_status":
        reply = next(r for replies in result.replies.values() for r in replies if r.statuses()[0] == host.DONE)
        reply.operations[0].status = host.IN_RESET
    elif name == "drop_reply":
        key = next(iter(result.replies))
        result.replies[key] = result.replies[key][1:]
    elif name == "read_data":
        reply = max((r for replies in result.replies.values() for r in replies),
                    key=lambda r: sum(o.code == host.READ for o in r.operations))
        operation = [o for o in reply.operations if o.code == host.READ][-1]
        operation.data ^= 1
    elif name == "extra_strobe":
        result.strobes.append(result.strobes[-1])
    elif name == "arp_address":
        frame = next(f for f in result.frames if f.kind == "arp")
        frame.arp_sender_ip ^= 1
    elif name == "ping_data":
        frame = next(f for f in result.frames if f.kind == "icmp")
        frame.icmp_data = frame.icmp_data[:-1] + bytes([frame.icmp_data[-1] ^ 1])
    elif name == "bad_frame":
        registers[0].errors.append("FCS wrong")
    elif name == "stream_value":
        frame = next(f for f in result.frames if f.kind == "timestream")
        payload = bytearray(frame.udp_payload)
        payload[host.STREAM_HEADER + 3] ^= 1
        frame.udp_payload = bytes(payload)
    elif name == "stream_lost":
        frame = next(f for f in result.frames if f.kind == "timestream")
        result.frames.remove(frame)
    elif name == "timeout":
        result.phy.timeouts.append(("planted", 0, 0))
    elif name == "ttl":
        next(f for f in result.frames if f.kind in ("register", "timestream", "icmp")).ip_ttl = 63
    elif name == "gap":
        result.frames[1].time_ps = result.frames[0].time_ps + len(result.frames[0].raw) * BYTE_PS
    elif name == "cut_status":
        for replies in result.replies.values():
            for reply in replies:
                if len(reply.operations) > 100 and any(o.status in (host.IN_RESET, host.UNKNOWN)
                                                       for o in reply.operations):
                    for operation in reply.operations:
                        operation.status = host.DONE
    elif name == "tx_timing":
        result.phy.timing["setup"] = 900
    elif name == "mdio_write":
        result.phy.mdio.append((0, "write", 0, 0, 0x8000, 0))
    elif name == "irig_seconds":
        frame = [f for f in result.frames if f.kind == "timestream"][-1]
        payload = bytearray(frame.udp_payload)
        payload[15] ^= 1
        frame.udp_payload = bytes(payload)
    elif name == "stream_flags":
        frame = next(f for f in result.frames if f.kind == "timestream")
        payload = bytearray(frame.udp_payload)
        payload[3] ^= 0x08
        frame.udp_payload = bytes(payload)
    elif name == "readback_word":
        reply = next(r for replies in result.replies.values() for r in replies
                     if r.operations and r.operations[0].code == host.BLOCK_READ and r.operations[0].words)
        reply.operations[0].words[5] ^= 1
    elif name == "stale_ran":
        result.strobes.append((0, PROBE_ADDRESS, 0xB0000002))
    elif name == "error_count":
        reply = max((r for replies in result.replies.values() for r in replies
                     if len(r.operations) == 2 and r.operations[0].address == 0x0001_0032),
                    key=lambda r: r.frame.time_ps)
        reply.operations[0].data += 1
    elif name == "burst_lost":
        for replies in result.replies.values():
            for reply in list(replies):
                if reply.operations and reply.operations[0].data == 0xF4000000:
                    replies.remove(reply)
    elif name == "irig_early":
        result.conditions.append((120000, 0))
        result.conditions.sort()
    elif name == "capture_word":
        # flip word 300 of every capture in the record
        lines = result.sdram_lines()
        writes = [index for index, line in enumerate(lines) if line.startswith("write ")]
        starts = [number for number, index in enumerate(writes) if lines[index].split()[3:6] == ["0", "0", "0"]]
        for number in starts:
            index = writes[min(number + 300, len(writes) - 1)]
            fields = lines[index].split()
            fields[6] = f"{int(fields[6], 16) ^ 0x10:08x}"
            lines[index] = " ".join(fields) + "\n"
    elif name == "status_after_reset":
        reply = max((r for replies in result.replies.values() for r in replies
                     if len(r.operations) == len(SNAPSHOT_STATUS) and r.operations[0].address == 0x0004_0003
                     and r.operations[0].data == 5), key=lambda r: r.frame.time_ps)
        reply.operations[2].data = 187
    elif name == "start_frame":
        reply = max((r for replies in result.replies.values() for r in replies
                     if len(r.operations) == len(SNAPSHOT_STATUS) and r.operations[0].address == 0x0004_0003
                     and r.operations[0].data == 3), key=lambda r: r.frame.time_ps)
        reply.operations[2].data += 1
    elif name == "capture_aborted":
        for replies in result.replies.values():
            for reply in replies:
                first = reply.operations[0] if reply.operations else None
                if first is not None and first.address == 0x0004_0003 and first.data in (2, 3):
                    first.data = 4
    elif name == "arm_refused":
        reply = next(r for replies in result.replies.values() for r in replies
                     if len(r.operations) == 4 and r.operations[0].code == host.BLOCK_READ)
        reply.operations[3].status = host.IN_RESET
    elif name in ("retry_refused", "retry_sequence"):
        retry = next(r for replies in result.replies.values() for r in replies if len(r.operations) == 2
                     and (r.operations[0].address, r.operations[0].data) == (PROBE_ADDRESS, 0xE2000001))
        if name == "retry_refused":
            retry.operations[0].status = host.IN_RESET
        else:
            retry.sequence -= 1
    elif name == "sdram_reset_moved":
        result.log_lines = [line.replace("resetting sdram alone at sample 78000", "resetting sdram alone at sample 78001")
                            for line in result.log_lines]
    elif name == "copy_stale":
        # as if the board had kept its last number through the power-up
        reply = next(r for replies in result.replies.values() for r in replies if len(r.operations) == 1
                     and (r.operations[0].code, r.operations[0].address, r.operations[0].data)
                     == (host.WRITE, PROBE_ADDRESS, 0xA7000001))
        reply.operations[0].status = host.STALE
        result.strobes = [s for s in result.strobes if (s[1], s[2]) != (PROBE_ADDRESS, 0xA7000001)]
    elif name == "power_queries":
        # the first query as if the board had kept its number, the second as if it had none
        queries = sorted((r for replies in result.replies.values() for r in replies
                          if len(r.operations) == 1 and r.operations[0].code == host.QUERY), key=lambda r: r.frame.time_ps)
        queries[0].operations[0].status, queries[0].operations[0].data = host.DONE, 0x90000040
        queries[1].operations[0].status, queries[1].operations[0].data = host.IN_RESET, 0
    elif name == "other_port_repeat":
        reply = next(r for replies in result.replies.values() for r in replies if len(r.operations) == 1
                     and (r.operations[0].code, r.operations[0].data) == (host.WRITE, 0xA7000003))
        reply.operations[0].status = host.DONE
    elif name == "status_sticky":
        reply = next(r for replies in result.replies.values() for r in replies
                     if len(r.operations) == 5 and r.operations[0].address == STATUS_REGISTERS[0])
        reply.operations[4].data |= 0x1
    elif name == "fault_not_sticky":
        # as if the sticky bit had followed its flag
        for replies in result.replies.values():
            for reply in replies:
                if len(reply.operations) == 7 and reply.operations[0].address == STATUS_REGISTERS[0]:
                    reply.operations[2].data = 0
    elif name == "retry_twice":
        sample, address, data = next(s for s in reversed(result.strobes) if s[1] == PROBE_ADDRESS)
        result.strobes.append((sample + 1, address, data))
    else:
        raise SystemExit(f"tb_top: error: no planted fault {name}")
    log(f"planted fault {name} in the parsed run")


PLANTS = ["reply_status", "drop_reply", "read_data", "extra_strobe", "arp_address", "ping_data", "bad_frame",
          "stream_value", "stream_lost", "timeout", "ttl", "gap", "cut_status", "tx_timing", "mdio_write",
          "irig_seconds", "stream_flags", "readback_word", "stale_ran", "error_count", "burst_lost", "irig_early",
          "capture_word", "status_after_reset", "start_frame", "retry_twice", "capture_aborted", "arm_refused",
          "retry_refused", "retry_sequence", "sdram_reset_moved", "copy_stale", "power_queries", "other_port_repeat",
          "status_sticky", "fault_not_sticky"]
