# Configuration flash cases of the top-level testbench

import json
import os
import random
import struct
import sys
import time
import traceback

import numpy as np

import boot_model
import host

sys.path.insert(0, os.path.join(boot_model.ROOT, "tools"))
import flash_client  # noqa: E402
import flash_image  # noqa: E402
from flash_client import (BLOCK, GOLDEN, HEADER, IDENTITY, PAGE, SECTOR, SETTINGS_A, SETTINGS_B,  # noqa: E402
                          Flash, ProtocolError, Refused, Session)

SAMPLE_PS = 50_008
JEDEC_ID = 0xEF4018

# Program and erase times scaled down from the typical 0.4 ms, 45 ms and 150 ms
COMBS_QUIET_SAMPLES = 4800
FLASH_TIMES = {"flash_page_ps": 20_000_000, "flash_sector_ps": 60_000_000, "flash_block_ps": 120_000_000}

# A request of 100 table writes is answered about 70 us after it was sent, so the wait for a
# reply grows with the operations.
def reply_timeout_ps(operations):
    return 30_000_000 + 800_000 * operations

# regions and whether the host may program or erase them
REGIONS = [
    ("primary", 0x000000, 0x2FFFFF, "host"),
    ("header", 0x300000, 0x30FFFF, "host"),
    ("settings A", 0x310000, 0x31FFFF, "host"),
    ("settings B", 0x320000, 0x32FFFF, "host"),
    ("identity", 0x330000, 0x33FFFF, "unlock"),
    ("golden", 0x340000, 0x63FFFF, "never"),
    ("unused", 0x640000, 0xFEFFFF, "never"),
    ("top", 0xFF0000, 0xFFFFFF, "never"),
]


def log(text):
    print(f"tb_top: {text}", flush=True)


def stand_in_image(size, seed):
    """A bitstream stand-in: random bytes behind the ECP5 preamble, no page blank."""
    generator = random.Random(seed)
    data = bytearray(bytes.fromhex("ffffbdb3") + bytes(generator.getrandbits(8) for _ in range(size - 4)))
    for page in range(0, size, PAGE):
        data[page + min(5, size - page - 1)] = 0x5A
    return bytes(data)


def image_file(folder, name, size, seed):
    path = os.path.join(folder, f"{name}.bit")
    if not os.path.exists(path) or os.path.getsize(path) != size:
        with open(path, "wb") as handle:
            handle.write(stand_in_image(size, seed))
    return path


def update_file(folder, name, bitstream, build_word):
    """A stand-in update file in the format that make flash-image writes."""
    slot = flash_image.slot_bytes(bitstream, flash_client.PRIMARY_BYTES)
    path = os.path.join(folder, f"{name}.update")
    with open(path, "wb") as handle:
        handle.write(flash_image.header_block(slot, build_word) + slot)
    return path


def bitstream_of_update(folder, name, update_path):
    """The loadable image that an update file carries, behind its pad."""
    update = flash_client.read_update(open(update_path, "rb").read())
    path = os.path.join(folder, f"{name}.bit")
    with open(path, "wb") as handle:
        handle.write(update.image[flash_image.SLOT_PAD:])
    return path


def initial_contents(folder, spec, images, name="flash_initial.txt"):
    """Flash contents at the first power-up of a case, as the factory leaves them."""
    memory = bytearray(b"\xff" * boot_model.FLASH_BYTES)
    golden = flash_image.slot_bytes(images[spec.get("golden", "golden")], flash_image.GOLDEN_END - GOLDEN)
    memory[GOLDEN:GOLDEN + len(golden)] = golden
    jump = flash_image.jump_record(GOLDEN)
    memory[boot_model.JUMP_ADDRESS:boot_model.JUMP_ADDRESS + len(jump)] = jump
    identity = spec.get("identity", "blank")
    if isinstance(identity, dict):
        record = flash_client.identity_bytes(identity["mac"], identity["ip"], identity["serial"])
        memory[IDENTITY:IDENTITY + len(record)] = record
    elif identity == "corrupt":
        record = bytearray(flash_client.identity_bytes(0x025244000077, 0xC0A80177, 77))
        record[20] ^= 0x01
        memory[IDENTITY:IDENTITY + len(record)] = record
    primary = spec.get("primary")
    if primary:
        slot = bytearray(flash_image.slot_bytes(images[primary], flash_client.PRIMARY_BYTES))
        if spec.get("corrupt"):
            # one bit of the last byte, so the copy starts as a bitstream but does not load
            slot[-1] ^= 0x01
        memory[0:len(slot)] = slot
        header = flash_image.header_block(bytes(slot), spec.get("build_word", 0x12345678))
        memory[HEADER:HEADER + len(header)] = header
        if spec.get("confirmed"):
            memory[flash_client.CONFIRMATION:flash_client.CONFIRMATION + 4] = struct.pack(">I", flash_client.CONFIRMED)
    path = os.path.join(folder, name)
    boot_model.write_contents(path, memory)
    return path


class SimulationEnded(Exception):
    pass


class PipeLink:
    """Register datagrams through the PHY model's schedule, which is a named pipe, with loss,
    duplication and reordering drawn from a seeded generator."""

    def __init__(self, fifo, phy_log, process, seed=7, loss=0.0, duplicate=0.0, reorder=0.0,
                 board_mac=host.BOARD_MAC, board_ip=host.BOARD_IP):
        self.fifo = fifo
        self.phy_log = phy_log
        self.process = process
        self.random = random.Random(seed)
        self.loss = loss
        self.duplicate = duplicate
        self.reorder = reorder
        self.board_mac = board_mac
        self.board_ip = board_ip
        self.framer = host.Host(host.Schedule())
        self.pipe = None
        self.log_handle = None
        self.partial = ""
        self.syncs = 0
        self.labels = 0
        self.inbox = []
        self.frames = []
        self.held = None
        self.last_label = None
        self.last_sequence = None
        self.counts = {"sent": 0, "lost": 0, "replies lost": 0, "duplicated": 0, "reordered": 0}
        self.now_ps = 0
        self.sample = 0

    def open(self):
        self.pipe = open(self.fifo, "w")

    def line(self, text):
        if self.process.poll() is not None:
            raise SimulationEnded("simulation ended while the host was running")
        try:
            self.pipe.write(text + "\n")
            self.pipe.flush()
        except BrokenPipeError as error:
            raise SimulationEnded("simulation closed the schedule") from error

    def sync(self):
        self.syncs += 1
        token = f"s{self.syncs}"
        self.line(f"sync {token}")
        while True:
            if self.log_handle is None and os.path.exists(self.phy_log):
                self.log_handle = open(self.phy_log)
            chunk = self.log_handle.read() if self.log_handle else ""
            if not chunk:
                if self.process.poll() is not None:
                    raise SimulationEnded("simulation ended before the host's sync")
                time.sleep(0.002)
                continue
            self.partial += chunk
            lines = self.partial.split("\n")
            self.partial = lines.pop()
            for text in lines:
                fields = text.split()
                if fields[:1] == ["tx"] and len(fields) == 5:
                    frame = host.Frame(bytes.fromhex(fields[4]), int(fields[1]), int(fields[2]))
                    self.frames.append(frame)
                    if frame.kind == "register" and not frame.errors:
                        try:
                            reply = host.parse_reply(frame.udp_payload)
                        except ValueError:
                            continue
                        reply.frame = frame
                        self.inbox.append(reply)
                elif fields[:2] == ["sync", token]:
                    self.now_ps = int(fields[2])
                    self.sample = self.now_ps // SAMPLE_PS
                    return

    def frame(self, payload, port):
        return self.framer.frame(payload, port=port, destination_mac=self.board_mac, destination_ip=self.board_ip)

    def transmit(self, raw):
        self.labels += 1
        self.last_label = f"h{self.labels}"
        self.line(f"send {self.last_label} {raw.hex()}")
        return self.last_label

    def send(self, payload, port):
        self.counts["sent"] += 1
        self.last_sequence = struct.unpack(">I", payload[4:8])[0]
        self.timeout_ps = reply_timeout_ps(struct.unpack(">H", payload[2:4])[0])
        self.last_port = port
        raw = self.frame(payload, port)

        # a copy held back earlier goes out behind this request's predecessor
        if self.held is not None:
            self.transmit(self.held)
            self.held = None
            self.counts["reordered"] += 1
        draw = self.random.random()
        if draw < self.loss:
            self.counts["lost"] += 1
            self.last_label = None
            return
        self.transmit(raw)
        draw = self.random.random()
        if draw < self.duplicate:
            self.counts["duplicated"] += 1
            self.transmit(raw)
        elif draw < self.duplicate + self.reorder:
            self.held = raw

    def receive(self, port):
        if self.last_label is None:
            self.line(f"delay {self.timeout_ps}")
        else:
            self.line(f"reply {self.last_label} {self.timeout_ps} {host.UDP_SOURCE_PORT_OFFSET} "
                      f"{host.reply_pattern(self.last_sequence, port)}")
        self.sync()
        replies = [reply for reply in self.inbox if reply.frame.destination_port == port]
        self.inbox = [reply for reply in self.inbox if reply.frame.destination_port != port]
        kept = []
        for reply in replies:
            if reply.sequence == self.last_sequence and self.random.random() < self.loss:
                self.counts["replies lost"] += 1
                continue
            kept.append(reply)
        return kept

    def wait(self, seconds):
        self.line(f"delay {int(seconds * 1e12)}")
        self.sync()

    def wait_ready(self):
        self.line("trigger 0 1")
        self.sync()

    def arp(self):
        self.transmit(host.arp_request(self.board_ip))
        self.line(f"reply {self.last_label} 200000000 20 08060001080006040002")
        self.sync()

    def wait_sample(self, index):
        self.line(f"sample {index}")
        self.sync()

    def event(self, bit):
        self.line(f"toggle {bit}")

    def close(self):
        if self.pipe is not None:
            try:
                self.pipe.write("end\n")
                self.pipe.close()
            except BrokenPipeError:
                pass
            self.pipe = None


class Context:
    """What a host script sees: the link, its checks and the state kept across power-ups."""

    def __init__(self, link, case, run, state, images, updates=None):
        self.link = link
        self.case = case
        self.run = run
        self.state = state
        self.images = images
        self.updates = updates or {}
        self.results = []
        self.session = None
        self.flash = None
        self.port = 50100 + 16 * run["index"]
        self.table_loaded = False

    def check(self, condition, text):
        self.results.append((bool(condition), text))
        log(f"host: {'pass' if condition else 'FAIL'}: {text}")
        return bool(condition)

    def connect(self):
        self.port += 1
        self.session = Session(self.link, self.port, seed=self.port, highest_sent=self.state.get("highest_sent"),
                               log=lambda text: log(f"host: {text}"))
        status, last = self.session.start()
        self.flash = Flash(self.session, log=lambda text: log(f"host: {text}"))
        return status, last

    def keep(self):
        if self.session is not None and self.session.highest_sent is not None:
            self.state["highest_sent"] = self.session.highest_sent

    # The restore reads both copies (4 ms each) before it writes, so it can take 11 ms.
    def wait_restore(self, limit=1000):
        for _ in range(limit):
            if self.flash.board()["settings"] & 0x10:
                return True
            self.link.wait(20e-6)
        return False

    def load_table(self, settle_s=0.2e-3):
        """Write the case's table once the sample path is ready, and let the outputs ramp up."""
        if not self.run.get("table", self.case.get("table", True)):
            log("host: no table written, the sample clock stands still in this run")
            self.table_loaded = True
            return
        self.link.wait_ready()
        self.state["table_from"] = self.link.sample
        table = self.state["table"]
        detectors = self.run.get("table_detectors", self.case.get("table_detectors"))
        if detectors is not None:
            # the first detectors of every module and the gains, to keep the load short
            table = [(a, d) for a, d in table if a >= 0x2000 or (a >> 3) % 128 < detectors]
        for start in range(0, len(table), 100):
            reply = self.session.request([host.write(a, d) for a, d in table[start:start + 100]])
            if any(status != host.DONE for status in reply.statuses()):
                self.check(False, f"table writes from word {start}: statuses {set(reply.statuses())}")
                return
        log(f"host: table of {len(table)} words written at sample {self.link.sample}")
        self.table_loaded = True
        self.link.wait(settle_s)

    def update(self, name):
        return flash_client.read_update(open(self.updates[name], "rb").read())


def run_host(script, context):
    try:
        context.link.open()
        context.link.line(f"sample {context.run.get('start_sample', 2000)}")
        context.link.sync()
        context.link.arp()
        script(context)

        # The model's latency check needs carriers, so a run whose restore wrote no table gets one.
        if not context.table_loaded and not context.run.get("restored"):
            if context.session is None:
                context.connect()
            context.load_table()
    except SimulationEnded as error:
        context.check(False, f"{context.run['host']}: {error}")
    except Exception as error:  # a script that crashes fails its case
        traceback.print_exc()
        context.check(False, f"{context.run['host']}: host script stopped: {type(error).__name__}: {error}")
    finally:
        context.keep()
        context.link.close()


# Host scripts, one per power-up

def board_is(context, role, reason, label):
    values = context.flash.board()
    context.check(values["role"] == role and values["image"] >> 4 & 15 == reason,
                  f"{label}: image register {values['image']:03x} shows {values['role']} ({values['reason']}), "
                  f"{role} with reason {reason} expected")
    return values


def update_and_reboot(context, name, loss=True):
    link = context.link
    if loss:
        link.loss, link.duplicate, link.reorder = context.case.get("loss", (0.05, 0.05, 0.05))
    update = context.update(name)
    found = context.flash.update(update)
    link.loss = link.duplicate = link.reorder = 0.0
    context.load_table(settle_s=0.5e-3)
    context.check(found == update.image_crc,
                  f"update: {update.length} bytes programmed and the board's CRC {found:08x} equals the file's")
    context.check(context.session.resends > 0 or not loss,
                  f"update: {context.session.resends} resends after a query, {context.session.stale} stale copies, "
                  f"link {link.counts}")
    context.flash.reboot()
    log(f"host: reboot answered at {link.now_ps / 1e6:.1f} us")
    link.wait(2e-3)


def host_update_start(context):
    status, _ = context.connect()
    context.check(status == host.IN_RESET, f"first query after power-up answers status {status}, 1 expected")
    values = board_is(context, "golden", 3, "golden with a blank primary slot")
    context.check(values["flash_id"] & 0xFFFFFF == JEDEC_ID, f"flash ID {values['flash_id']:06x}")
    context.check(not values["timer"], "golden image runs no confirmation timer")
    update_and_reboot(context, "update")


def host_update_confirm(context):
    status, _ = context.connect()
    context.check(status == host.IN_RESET, f"first query after the reboot answers status {status}, 1 expected")
    build = context.session.read_words([flash_client.BUILD_COMMIT])[0]
    log(f"host: build commit {build:08x}")
    values = board_is(context, "primary", 2, "primary after the update, not confirmed")
    context.check(values["timer"] and values["header_valid"] and 0 < values["confirm_time"] <= 600,
                  f"confirmation timer running with {values['confirm_time']} s left and the header valid")
    update = context.update("update")

    # the check before the confirm refuses a header of another build
    other = flash_client.Update(flash_image.header_block(update.image, update.build_word ^ 1), update.image)
    try:
        context.flash.confirm_update(other)
        context.check(False, "confirm of another build's header done")
    except ProtocolError as error:
        values = context.flash.board()
        context.check(not values["confirmed"] and values["timer"] and "build commit" in str(error),
                      f"confirm of another build's header refused before the command ({error})")

    context.flash.confirm_update(update)
    values = context.flash.board()
    context.check(values["confirmed"] and not values["timer"],
                  f"after confirm: confirmed {values['confirmed']}, timer {values['timer']}")
    header = context.flash.read_page(HEADER)
    confirmation = context.flash.read_page(flash_client.CONFIRMATION)
    context.check(confirmation[:4] == struct.pack(">I", flash_client.CONFIRMED),
                  f"confirmation word {confirmation[:4].hex()} in the header block")
    context.check(header[:flash_client.HEADER_BYTES] == update.header, "header read back as the update file's")
    if context.run.get("wait_restore"):
        context.wait_restore()
    context.load_table()


def host_update_power_loss(context):
    """Start an update whose program or erase a power loss cuts."""
    context.connect()
    try:
        context.flash.update(context.update("update"))
        context.check(False, "update finished although the flash lost power")
    except ProtocolError as error:
        context.check(True, f"update stopped by the power loss ({error})")


def host_golden_after_loss(context):
    """Golden image after a power loss: check the role, restore, save and update as the run says."""
    context.connect()
    board_is(context, "golden", context.run.get("reason", 4), "golden after a power loss")
    if context.run.get("restored") is not None:
        done = context.wait_restore()
        values = context.flash.board()
        context.check(done and values["settings"] & 3 == context.run["restored"],
                      f"settings status {values['settings']:02x}: copy {'-AB'[context.run['restored']]} restored")
    if context.run.get("load"):
        context.wait_restore()
        context.load_table()
    if context.run.get("save"):
        try:
            context.flash.save()
            values = context.flash.board()
            context.check(context.run["save"] == "done" and values["settings"] & 0x0C,
                          f"save done, settings status {values['settings']:02x}")
        except ProtocolError as error:
            context.check(context.run["save"] == "loss", f"save stopped by the power loss ({error})")
            return
    if context.run.get("update") == "loss":
        try:
            context.flash.update(context.update("update"))
            context.check(False, "update finished although the flash lost power")
        except ProtocolError as error:
            context.check(True, f"update stopped by the power loss ({error})")
    elif context.run.get("update"):
        update_and_reboot(context, "update", loss=False)


def host_map(context):
    """Every kind of program and erase at both edges of every region, without and with the unlock."""
    context.connect()
    outcomes = []
    for name, first, last, writer in REGIONS:
        for edge in (first, last):
            for kind in ("program", "sector", "block"):
                for unlock in ((False, True) if writer == "unlock" else (False,)):
                    allowed = writer == "host" or (writer == "unlock" and unlock)
                    try:
                        if kind == "program":
                            context.flash.program_page(edge & ~0xFF, bytes(range(256)), unlock=unlock)
                        elif kind == "sector":
                            context.flash.erase_sector(edge, unlock=unlock)
                        else:
                            context.flash.erase_block(edge, unlock=unlock)
                        done, code = True, 0
                    except Refused as error:
                        done, code = False, error.error
                    right = done == allowed and (done or code == 1)
                    outcomes.append(right)
                    context.check(right, f"{kind} at {edge:06x} ({name}{', unlocked' if unlock else ''}): "
                                  f"{'done' if done else f'refused with error {code}'}, "
                                  f"{'done' if allowed else 'refused with error 1'} expected")
    # the unlock ends with its request
    context.session.request([host.write(flash_client.UNLOCK, flash_client.UNLOCK_KEY)])
    try:
        context.flash.erase_sector(IDENTITY)
        context.check(False, "identity erase in the request after the unlock done")
    except Refused as error:
        context.check(error.error == 1, f"identity erase in the request after the unlock refused, error {error.error}")
    # a refused command leaves the done and error bits with its code
    state = context.flash.status()
    context.check(state["error"] and state["code"] == 1 and state["command"] == flash_client.ERASE_SECTOR,
                  f"status after the refusal {state['word']:03x}: done, error, code 1, command 3")
    check_refusals(context)


def check_refusals(context):
    """Operand writes during a command, unknown codes, a confirm on the golden image, read-only
    registers and a CRC of no bytes."""
    flash = context.flash
    session = context.session
    golden = flash_image.slot_bytes(context.images["golden"], flash_image.GOLDEN_END - GOLDEN)

    # write the operands and a command while a CRC of 1 KB runs
    reply = session.request([host.write(flash_client.ADDRESS, GOLDEN), host.write(flash_client.LENGTH, 1024),
                             host.write(flash_client.COMMAND, flash_client.CRC_COMMAND)])
    context.check(reply.statuses() == [host.DONE] * 3, f"CRC of 1 KB started ({reply.statuses()})")
    reply = session.request([host.write(flash_client.BUFFER, 0x5A5A5A5A), host.write(flash_client.ADDRESS, 0x000100),
                             host.write(flash_client.LENGTH, 8), host.write(flash_client.COMMAND, flash_client.READ_PAGE),
                             host.read(flash_client.STATUS)])
    statuses = reply.statuses()
    context.check(statuses[:4] == [host.BUSY] * 4 and reply.operations[4].data & 1,
                  f"page buffer, address, length and command written during the CRC: statuses {statuses[:4]}, "
                  f"status word {reply.operations[4].data:03x}, 3 and busy expected")
    state = flash.wait_idle()
    found, address, length = session.read_words([flash_client.CRC, flash_client.ADDRESS, flash_client.LENGTH])
    expected = flash_client.crc32(golden[:1024])
    context.check(not state["error"] and found == expected and address == GOLDEN and length == 1024,
                  f"CRC {found:08x} of {length} bytes from {address:06x} after the refused writes, "
                  f"{expected:08x} of 1024 bytes from {GOLDEN:06x} expected")

    # a CRC of no bytes
    found = flash.crc(GOLDEN, 0)
    state = flash.status()
    context.check(found == 0 and state["command"] == flash_client.CRC_COMMAND and not state["error"],
                  f"CRC of 0 bytes: register {found:08x}, status {state['word']:03x}, 00000000 and done expected")

    # unknown codes
    for code in (0, 9, 15):
        reply = session.request([host.write(flash_client.COMMAND, code), host.read(flash_client.STATUS)])
        word = reply.operations[1].data
        context.check(reply.statuses()[0] == host.READ_ONLY and word & 0x6 == 0x6 and word >> 8 & 15 == 2
                      and word >> 4 & 15 == code,
                      f"command code {code}: status {reply.statuses()[0]}, status word {word:03x}, "
                      f"2 and done with error 2 expected")

    # a confirm on the golden image
    try:
        flash.confirm()
        context.check(False, "confirm on the golden image done")
    except Refused as error:
        context.check(error.status == host.READ_ONLY and error.error == 5,
                      f"confirm on the golden image refused with status {error.status}, error {error.error}, "
                      f"2 and 5 expected")

    # writes to the read-only registers
    before = session.read_words([flash_client.IMAGE, flash_client.SETTINGS_STATUS, flash_client.SIGNATURE])
    reply = session.request([host.write(address, 0) for address in
                             (flash_client.STATUS, flash_client.CRC, flash_client.IMAGE, flash_client.SETTINGS_STATUS,
                              flash_client.SIGNATURE)])
    after = session.read_words([flash_client.IMAGE, flash_client.SETTINGS_STATUS, flash_client.SIGNATURE])
    context.check(reply.statuses() == [host.READ_ONLY] * 5 and before == after,
                  f"writes to status, CRC, image, settings status and signature: statuses {reply.statuses()}, "
                  f"2 and values unchanged expected")


def host_confirm_timeout(context):
    context.connect()
    values = board_is(context, "primary", 2, "primary, not confirmed")
    context.check(values["timer"], "confirmation timer running")
    context.load_table()
    context.link.wait(context.run.get("wait_s", 3.5e-3))


def host_golden_stays(context):
    context.connect()
    board_is(context, "golden", 3, "golden after the unconfirmed primary erased its first block")
    first = context.flash.read_page(0)
    context.check(first[:4] == b"\xff" * 4, f"first word of the primary slot {first[:4].hex()} after the self-erase")
    values = context.flash.board()
    context.check(not values["timer"], "golden image runs no confirmation timer")
    context.link.wait(3.5e-3)
    values = context.flash.board()
    context.check(values["role"] == "golden", "golden image still answers after the confirmation time")
    if context.run.get("update"):
        update_and_reboot(context, "update", loss=False)


def host_confirmed_stays(context):
    context.connect()
    values = board_is(context, "primary", 2, "primary after the update")
    context.flash.confirm()

    # a second confirm finds the word programmed
    state = context.flash.confirm()
    context.check(state["command"] == flash_client.CONFIRM and not state["error"],
                  f"second confirm: status {state['word']:03x}, done without error expected")
    context.link.wait(3.5e-3)
    values = context.flash.board()
    context.check(values["role"] == "primary" and values["confirmed"] and not values["timer"],
                  f"confirmed primary still runs after the confirmation time ({values['image']:03x})")

    # a confirm without a valid header programs nothing
    context.flash.erase_sector(HEADER)
    try:
        context.flash.confirm()
        context.check(False, "confirm with the header block erased done")
    except Refused as error:
        context.check(error.status == host.DONE and error.error == 6,
                      f"confirm with the header block erased ended with error {error.error}, 6 expected")


def host_table_save(context):
    """Load the table and the registers, then save them."""
    context.connect()
    context.wait_restore()
    context.load_table(settle_s=0.6e-3)
    context.flash.save()
    values = context.flash.board()
    copy = context.run.get("copy", 1)
    context.check(values["settings"] >> (1 + copy) & 1, f"settings status {values['settings']:02x}: copy {'-AB'[copy]} "
                  f"valid after the save, sequence {values['sequence']}")
    context.state["sequence"] = values["sequence"]
    for corrupt in context.run.get("corrupt", []):
        corrupt_copy(context, corrupt)


def corrupt_copy(context, name):
    """Clear one bit of the first value of a settings copy, which its CRC then fails."""
    base = SETTINGS_A if name == "A" else SETTINGS_B
    page = bytearray(context.flash.read_page(base))
    position = next(index for index in range(12, 256) if page[index])
    page[position] &= page[position] - 1
    context.flash.program_page(base, bytes(page))
    log(f"host: settings copy {name} corrupted at byte {position}")


def host_restore_check(context):
    """Power-up with saved settings: no table write, only reads once the restore is done."""
    context.connect()
    if context.run.get("restore_resets"):
        restore_resets(context)
    done = context.wait_restore()
    values = context.flash.board()
    restored = context.run.get("restored", 1)
    context.check(done and values["settings"] & 3 == restored,
                  f"restore done, settings status {values['settings']:02x}, copy {'-AB'[restored]} expected")
    if restored:
        addresses = [address for address, _ in context.state["table"][:120]]
        words = context.session.read_words(addresses)
        expected = [value for _, value in context.state["table"][:120]]
        masks = [(0xFFFFFFFF, 0x3FFFF, 0x3FFFF, 0xFFFF, 1)[a & 7] if a < 0x2000 else 0xFFFFFFFF for a in addresses]
        wrong = [hex(a) for a, w, e, m in zip(addresses, words, expected, masks) if (w & m) != (e & m)]
        context.check(not wrong, f"restored table reads back the saved values ({len(wrong)} differ {wrong[:3]})")
    if context.run.get("save"):
        context.flash.save()
        values = context.flash.board()
        context.check(values["settings"] & 0x0C == 0x0C, f"both copies valid after the second save "
                      f"(settings status {values['settings']:02x}, sequence {values['sequence']})")
    for corrupt in context.run.get("corrupt", []):
        corrupt_copy(context, corrupt)


def field_mask(address):
    return (0xFFFFFFFF, 0x3FFFF, 0x3FFFF, 0xFFFF, 1)[address & 7] if address < 0x2000 else 0xFFFFFFFF


def first_entry(table, module):
    """The first detector entry of a module whose saved value differs from its reset value."""
    return next(address for address, value in table
                if address >> 10 == module and address < 0x2000 and value & field_mask(address))


def restore_reaches(context, address, limit=2000):
    """Poll a table word until the restore has written its saved value, while restore done is low."""
    table = dict(context.state["table"])
    mask = field_mask(address)
    for _ in range(limit):
        reply = context.session.request([host.read(address), host.read(flash_client.SETTINGS_STATUS)])
        word, settings = reply.operations[0].data, reply.operations[1].data
        if settings & 0x10:
            return False
        if reply.statuses() == [host.DONE, host.DONE] and (word ^ table[address]) & mask == 0:
            return True
        context.link.wait(10e-6)
    return False


def restore_resets(context):
    """A save and a settings erase before restore done, an eth reset once the restore writes,
    and an sdram reset ahead of its snapshot values."""
    link = context.link

    # a save and an erase of settings B while the restore runs
    reply = context.session.request([host.read(flash_client.SETTINGS_STATUS),
                                     host.write(flash_client.COMMAND, flash_client.SAVE),
                                     host.write(flash_client.ADDRESS, SETTINGS_B + 0xF000),
                                     host.write(flash_client.COMMAND, flash_client.ERASE_SECTOR),
                                     host.read(flash_client.STATUS)])
    statuses = reply.statuses()
    settings, word = reply.operations[0].data, reply.operations[4].data
    context.check(not settings & 0x10 and statuses == [host.DONE, host.BUSY, host.DONE, host.BUSY, host.DONE]
                  and not word & 1,
                  f"save and settings B erase before restore done (settings status {settings:02x}): statuses "
                  f"{statuses}, status word {word:03x}, both refused with status 3 and no command running expected")
    first = first_entry(context.state["table"], 0)
    reached = restore_reaches(context, first)
    context.check(reached, f"restore wrote table word {first:04x} and is not done")
    if not reached:
        return
    link.event(0)
    link.wait(200e-6)
    context.connect()
    values = context.flash.board()
    context.check(not values["settings"] & 0x10, f"restore not done after the eth reset "
                  f"(settings status {values['settings']:02x})")

    # The snapshot values come about 340 values after the first entry of module 7, and the
    # sdram reset outlasts that.
    last = first_entry(context.state["table"], 7)
    reached = restore_reaches(context, last)
    context.check(reached, f"restore wrote table word {last:04x} of module 7 and is not done")
    if not reached:
        return
    link.event(1)
    context.wait_restore()

    # the snapshot values of the copy
    restored = context.run.get("restored", 1)
    base = SETTINGS_A if restored == 1 else SETTINGS_B
    count = struct.unpack(">I", context.flash.read_page(base)[8:12])[0] >> 16
    offset = 12 + 4 * (count - 2)
    page = context.flash.read_page(base + offset // PAGE * PAGE)
    saved = struct.unpack(">2I", page[offset % PAGE:offset % PAGE + 8])
    found = tuple(context.session.read_words([0x0004_0001, 0x0004_0002]))
    context.check(found == saved, f"snapshot select and length {found[0]:x}, {found[1]:x} after the sdram reset, "
                  f"{saved[0]:x}, {saved[1]:x} of copy {'-AB'[restored]} expected")


def host_identity(context):
    context.connect()
    values = context.flash.board()
    expected = context.run["identity"]
    if expected == "blank":
        context.check(values["identity"] == 0b010 and values["mac"] == host.BOARD_MAC and values["ip"] == host.BOARD_IP,
                      f"blank identity flagged ({values['identity']:03b}) and the build's MAC "
                      f"{values['mac']:012x} and IPv4 {values['ip']:08x} in use")
    elif expected == "corrupt":
        context.check(values["identity"] == 0b100 and values["mac"] == host.BOARD_MAC,
                      f"corrupt identity flagged ({values['identity']:03b}) and the build's MAC in use")
    else:
        context.check(values["identity"] == 0b001 and values["mac"] == expected["mac"] and values["ip"] == expected["ip"]
                      and values["serial"] == expected["serial"],
                      f"identity from the flash: MAC {values['mac']:012x}, IPv4 {values['ip']:08x}, serial "
                      f"{values['serial']}")
        replies = [frame for frame in context.link.frames if frame.kind == "register"]
        context.check(replies and all(frame.source == expected["mac"] and frame.ip_source == expected["ip"]
                                      for frame in replies),
                      f"{len(replies)} replies sent from the identity's MAC and IPv4 address")
    new = context.run.get("set")
    if new:
        try:
            context.flash.erase_sector(IDENTITY)
            context.check(False, "identity erase without the unlock done")
        except Refused as error:
            context.check(error.error == 1, "identity erase without the unlock refused with error 1")
        context.check(context.flash.set_identity(new["mac"], new["ip"], new["serial"]),
                      "identity written with the unlock and read back")
        context.load_table(settle_s=0.5e-3)
        context.flash.reboot()
        context.link.wait(2e-3)


def host_reboot(context):
    """Let the outputs ramp up, then reboot: the combs reach zero and the reply leaves first."""
    context.connect()
    if "reason" in context.run:
        board_is(context, "golden", context.run["reason"], "golden before the reboot")
    context.wait_restore()
    context.load_table(settle_s=context.run.get("ramp_wait_s", 1.5e-3))
    context.flash.reboot()
    log(f"host: reboot answered at {context.link.now_ps / 1e6:.1f} us")
    context.link.wait(2e-3)


def host_resets(context):
    """Resets of eth, sdram and dsp in the middle of flash commands."""
    context.connect()
    context.wait_restore()
    context.load_table()
    flash = context.flash
    link = context.link

    # eth reset during a program page
    flash.erase_sector(0x001000)
    data = bytes(range(256))
    operations = [host.write(flash_client.BUFFER + i, w) for i, w in enumerate(struct.unpack(">64I", data))]
    operations += [host.write(flash_client.ADDRESS, 0x001000), host.write(flash_client.COMMAND, flash_client.PROGRAM_PAGE)]
    context.session.request(operations)
    link.wait(40e-6)
    link.event(0)
    link.wait(200e-6)
    context.connect()
    state = flash.wait_idle()
    context.check(state["code"] == 4 and state["command"] == flash_client.PROGRAM_PAGE,
                  f"eth reset during a program: status {state['word']:03x}, error 4 expected")
    page = flash.read_page(0x001000)
    log(f"host: page after the cut program: {sum(a == b for a, b in zip(page, data))} of 256 bytes programmed")
    flash.erase_sector(0x001000)
    flash.program_page(0x001000, data)
    context.check(flash.read_page(0x001000) == data, "page erased and programmed again after the cut program")

    # eth reset during an erase
    context.session.request([host.write(flash_client.ADDRESS, 0x010000),
                             host.write(flash_client.COMMAND, flash_client.ERASE_BLOCK)])
    link.wait(20e-6)
    link.event(0)
    link.wait(30e-6)
    context.connect()
    first = flash.status()
    state = flash.wait_idle()
    context.check(state["code"] == 4 and state["command"] == flash_client.ERASE_BLOCK,
                  f"eth reset during an erase: status {first['word']:03x} after the reset, {state['word']:03x} "
                  f"at the end, error 4 expected")

    # dsp reset during a save, which retries
    context.session.request([host.write(flash_client.COMMAND, flash_client.SAVE)])
    link.wait(5e-6)
    link.event(2)
    state = flash.wait_idle()
    context.check(not state["error"], f"dsp reset during a save: status {state['word']:03x}, no error expected")

    # sdram reset during a save, longer than its retries
    context.session.request([host.write(flash_client.COMMAND, flash_client.SAVE)])
    link.wait(5e-6)
    link.event(1)
    state = flash.wait_idle()
    values = flash.board()
    context.check(state["code"] == 7 and values["settings"] & 0x20,
                  f"sdram reset during a save: status {state['word']:03x}, settings {values['settings']:02x}, "
                  f"error 7 and last save failed expected")

    # a save whose first erase outlasts the flash's maximum time
    if context.run.get("slow_erase"):
        context.session.request([host.write(flash_client.COMMAND, flash_client.SAVE)])
        state = flash.wait_idle()
        values = flash.board()
        context.check(state["code"] == 3 and state["command"] == flash_client.SAVE and values["settings"] & 0x20,
                      f"save with a slow erase: status {state['word']:03x}, settings {values['settings']:02x}, "
                      f"error 3 and last save failed expected")
        link.wait(context.run["slow_erase"])


def host_session(context):
    """Register writes and reads under loss, duplication and reordering, each write run once."""
    context.connect()
    context.load_table()
    link = context.link
    link.loss, link.duplicate, link.reorder = context.run.get("loss", (0.15, 0.15, 0.15))
    values = []
    for number in range(context.run.get("requests", 40)):
        value = (0x0A000000 + number * 0x10101) & 0xFFFFFFFF
        values.append(value)
        reply = context.session.request([host.write(0x0003_0001, value), host.read(0x0003_0001)])
        if reply.statuses() != [host.DONE, host.DONE] or reply.operations[1].data != value:
            context.check(False, f"request {number}: statuses {reply.statuses()}, read {reply.operations[1].data:08x}, "
                          f"{value:08x} expected")
            return
    link.loss = link.duplicate = link.reorder = 0.0
    context.check(True, f"{len(values)} write and read requests answered done with the value written")
    context.check(link.counts["lost"] and link.counts["replies lost"] and link.counts["duplicated"]
                  and link.counts["reordered"], f"link dropped, duplicated and reordered datagrams: {link.counts}")
    context.check(context.session.resends > 0,
                  f"{context.session.resends} resends after a query, {context.session.stale} stale answers")
    status, last = context.session.query()
    context.check(status == host.DONE and (last + 1) & 0xFFFFFFFF == context.session.next,
                  f"last executed {last} is the session's last request")


SCRIPTS = {name[5:]: function for name, function in list(globals().items()) if name.startswith("host_")}


# Checks on one power-up after its second pass

def log_values(lines, prefix):
    return [line for line in lines if line.startswith(prefix)]


# A reboot must leave the combs at zero at the DAC pins, not only at the ramp, before PROGRAMN
# falls, because the pins float once the device configures.
MIDSCALE_BEFORE_RELOAD = 2048


def check_midscale_before_reload(tally, actual, fell_sample):
    words = np.concatenate([actual["carrier"][:fell_sample], actual["nuller"][:fell_sample]], axis=1)
    away = np.nonzero((words != 0).any(axis=1))[0]
    quiet = fell_sample - (int(away[-1]) + 1 if len(away) else 0)
    tally.check(quiet >= MIDSCALE_BEFORE_RELOAD,
                f"every carrier and nuller bus at midscale (0x8000) for the {quiet} samples before PROGRAMN fell at "
                f"sample {fell_sample} (at least {MIDSCALE_BEFORE_RELOAD})")


def check_run(tally, run, folder, lines, context_results, link, images, state, final_path, actual):
    for passed, text in context_results:
        tally.check(passed, text)
    flash_lines = log_values(lines, "tb_top: flash:")
    tally.check(flash_lines and flash_lines[-1].split()[2] == "0",
                f"flash model saw no violation ({flash_lines[-1].strip() if flash_lines else 'no report'})")
    reload_lines = log_values(lines, "tb_top: PROGRAMN fell")
    expect_reload = run.get("reload", False)
    tally.check(bool(reload_lines) == expect_reload,
                f"PROGRAMN {'fell' if reload_lines else 'stayed high'}, {'a reload' if expect_reload else 'none'} expected")
    if reload_lines:
        fields = reload_lines[0].split()
        fell_ps, level = int(fields[4]), int(fields[10].rstrip(","))
        if actual is None:
            # With the sample clock stopped the ramp register stands still and the boot engine
            # reloads after its 2 ms wait, while the stop has put every DAC bus at midscale.
            log(f"host: ramp level {level} when PROGRAMN fell, combs and DAC words not checked in a single pass")
        else:
            tally.check(level == 0, f"combs at zero when PROGRAMN fell (ramp level {level}, zero since sample "
                        f"{fields[14].rstrip(',')})")
            check_midscale_before_reload(tally, actual, int(fields[7].rstrip(",")))

        # a reply counts once its last byte has left the PHY, 8 ns a byte
        replies = [frame for frame in link.frames if frame.kind == "register" and not frame.errors
                   and frame.time_ps + len(frame.raw) * 8000 <= fell_ps]
        reboot = [frame for frame in replies if any(op.code == host.WRITE and op.address == flash_client.COMMAND
                                                   and op.data == flash_client.REBOOT
                                                   for op in host.parse_reply(frame.udp_payload).operations)]
        if run.get("reboot_request", True):
            tally.check(reboot, f"reply to the reboot out of the PHY before PROGRAMN fell ({len(reboot)} replies, "
                        f"PROGRAMN at {fell_ps / 1e6:.1f} us)")
            if reboot:
                # The combs are off the pins once the ramp has read zero for 4,800 samples, and PROGRAMN
                # follows the later of that and the reply within a few microseconds, never before.
                quiet_ps = 0 if actual is None else (int(fields[14].rstrip(",")) + COMBS_QUIET_SAMPLES) * SAMPLE_PS
                ready_ps = max(quiet_ps, reboot[-1].time_ps + len(reboot[-1].raw) * 8000)
                tally.check(0 <= fell_ps - ready_ps <= 20_000_000,
                            f"PROGRAMN fell {(fell_ps - ready_ps) / 1e6:.1f} us after the combs had read zero for "
                            f"{COMBS_QUIET_SAMPLES} samples and the reply went out (limit 0 to 20 us)")
    if run.get("untouched"):
        before = boot_model.read_contents(run["load"])
        after = boot_model.read_contents(final_path)
        for first, last in run["untouched"]:
            first, last = int(first, 16), int(last, 16)
            tally.check(before[first:last + 1] == after[first:last + 1],
                        f"flash {first:06x} to {last:06x} unchanged by the run")
    if run.get("no_erase"):
        erases = [line for line in open(os.path.join(folder, "flash_log2.txt")) if " erase_" in line]
        tally.check(not erases, f"no erase in the run ({erases[:2]})")
    if "programs" in run:
        programs = [line.split()[2] for line in open(os.path.join(folder, "flash_log2.txt"))
                    if line.split()[1:2] == ["program"]]
        tally.check(programs == run["programs"], f"programs {programs}, {run['programs']} expected")
    if "erased" in run:
        erases = [line.split()[2] for line in open(os.path.join(folder, "flash_log2.txt")) if " erase_" in line]
        tally.check(erases == run["erased"], f"erases {erases}, {run['erased']} expected")
    if run.get("host") == "restore_check":
        strobes = [line.split() for line in open(os.path.join(folder, "record2.txt")) if line.startswith("table ")]
        ramps = [line for line in lines if line.startswith("tb_top: first ramp at sample")]
        first_ramp = int(ramps[0].split()[5].rstrip(",")) if ramps else None
        restored = [(int(fields[3], 16), int(fields[4], 16)) for fields in strobes]
        if run.get("restored"):
            table = {address: value for address, value in state.get("table", [])}
            wrong = [f"{a:04x}" for a, v in restored if a in table and (v ^ table[a]) &
                     ((0xFFFFFFFF, 0x3FFFF, 0x3FFFF, 0xFFFF, 1)[a & 7] if a < 0x2000 else 0xF)]
            tally.check(len(restored) >= len(table) and not wrong,
                        f"restore wrote {len(restored)} table words, {len(table)} saved, {len(wrong)} differ {wrong[:3]}")
            if run.get("restore_resets"):
                first = first_entry(state["table"], 0)
                writes = sum(1 for address, _ in restored if address == first)
                tally.check(writes >= 2, f"restore wrote table word {first:04x} {writes} times, again after the "
                            f"eth reset expected")
            last = max(int(fields[1]) for fields in strobes) if strobes else None
            tally.check(first_ramp is not None and last is not None and last < first_ramp + 4,
                        f"last restored table write at sample {last}, before the first ramp at sample {first_ramp}")
        else:
            # the host loads the table itself once the restore is done
            start = state.get("table_from", first_ramp)
            early = [fields for fields in strobes if first_ramp is None or int(fields[1]) < min(first_ramp, start)]
            tally.check(first_ramp is not None and not early,
                        f"no table write before the first ramp without a valid copy ({len(early)})")
        log(f"power-up to first ramp: {ramps[0].split(',', 1)[1].strip() if ramps else 'no ramp'}")
    if "next_role" in run:
        memory = boot_model.read_contents(final_path)
        registered = {path: open(path, "rb").read() for path in images.values()}
        decision, reason = boot_model.decide(memory, registered)
        tally.check(decision == run["next_role"], f"boot model: {decision} ({reason}), {run['next_role']} expected")
