# Register sessions and configuration flash commands of the readout board

import random
import struct
import zlib

from register_protocol import (BUSY, DONE, IN_RESET, MAXIMUM_OPERATIONS, QUERY, STALE, STATUS_NAMES,
                               UNKNOWN, parse_reply, query, read, request_payload, write)

# flash space
FLASH_SPACE = 0x0005_0000
BUFFER = FLASH_SPACE
ADDRESS = FLASH_SPACE + 0x40
LENGTH = FLASH_SPACE + 0x41
COMMAND = FLASH_SPACE + 0x42
UNLOCK = FLASH_SPACE + 0x43
STATUS = FLASH_SPACE + 0x44
CRC = FLASH_SPACE + 0x45
IMAGE = FLASH_SPACE + 0x46
CONFIRM_TIME = FLASH_SPACE + 0x47
IDENTITY_STATUS = FLASH_SPACE + 0x48
SERIAL = FLASH_SPACE + 0x49
MAC_HIGH = FLASH_SPACE + 0x4A
MAC_LOW = FLASH_SPACE + 0x4B
IP_ADDRESS = FLASH_SPACE + 0x4C
SETTINGS_STATUS = FLASH_SPACE + 0x4D
SETTINGS_SEQUENCE = FLASH_SPACE + 0x4E
FLASH_ID = FLASH_SPACE + 0x4F
SIGNATURE = FLASH_SPACE + 0x50
BUILD_COMMIT = 0x0001_0000
UNLOCK_KEY = 0x1DE7_0B0C

READ_PAGE, PROGRAM_PAGE, ERASE_SECTOR, ERASE_BLOCK, CRC_COMMAND, SAVE, CONFIRM, REBOOT = range(1, 9)
COMMAND_NAMES = {1: "read page", 2: "program page", 3: "erase sector", 4: "erase block", 5: "CRC", 6: "save",
                 7: "confirm", 8: "reboot"}
ERROR_NAMES = {0: "none", 1: "range not writable", 2: "unknown command", 3: "flash busy too long",
               4: "cut by an eth reset", 5: "confirm on the golden image", 6: "confirm without a valid header",
               7: "save failed"}

# map
PAGE = 256
SECTOR = 4096
BLOCK = 65536
PRIMARY = 0x000000
PRIMARY_BYTES = 48 * BLOCK
HEADER = 0x300000
CONFIRMATION = 0x300100
SETTINGS_A = 0x310000
SETTINGS_B = 0x320000
IDENTITY = 0x330000
GOLDEN = 0x340000
TOP_BLOCK = 0xFF0000
HEADER_MAGIC = 0x48454144
CONFIRMED = 0x434F4E46
IDENTITY_MAGIC = 0x4944454E

ROLES = {1: "primary", 2: "golden"}
REASONS = {1: "primary, confirmed", 2: "primary, not confirmed", 3: "golden, primary slot blank",
           4: "golden, primary slot did not configure"}


HEADER_BYTES = 20


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


class Update:
    """An update file: the header for block 48, then the bytes of the primary slot from address 0."""

    def __init__(self, header, image):
        self.header = bytes(header)
        self.image = bytes(image)
        _, self.length, self.image_crc, self.build_word, _ = struct.unpack(">IIIII", self.header)


def read_update(data):
    """Check both CRCs and the length of an update file before anything is erased."""
    data = bytes(data)
    if len(data) < HEADER_BYTES:
        raise ValueError(f"update file of {len(data)} bytes is shorter than its header")
    magic, length, image_crc, _, header_crc = struct.unpack(">IIIII", data[:HEADER_BYTES])
    if magic != HEADER_MAGIC:
        raise ValueError(f"update file magic {magic:08x}, {HEADER_MAGIC:08x} expected")
    if crc32(data[:16]) != header_crc:
        raise ValueError(f"update file header CRC {header_crc:08x}, {crc32(data[:16]):08x} computed")
    if length != len(data) - HEADER_BYTES:
        raise ValueError(f"update file header gives {length} bytes, the file holds {len(data) - HEADER_BYTES}")
    if not 0 < length <= PRIMARY_BYTES:
        raise ValueError(f"image of {length} bytes does not fit the primary slot of {PRIMARY_BYTES}")
    if crc32(data[HEADER_BYTES:]) != image_crc:
        raise ValueError(f"update file image CRC {image_crc:08x}, {crc32(data[HEADER_BYTES:]):08x} computed")
    return Update(data[:HEADER_BYTES], data[HEADER_BYTES:])


def identity_bytes(mac, ip, serial):
    fields = struct.pack(">IIIII", IDENTITY_MAGIC, mac >> 32, mac & 0xFFFFFFFF, ip, serial)
    return fields + struct.pack(">I", crc32(fields))


def newer(number, reference):
    return 1 <= (number - reference) % (1 << 32) <= (1 << 31) - 1


class ProtocolError(Exception):
    pass


class PowerUp(ProtocolError):
    """The board answered a query with status 1 in the middle of a session."""


class Refused(ProtocolError):
    def __init__(self, text, status=None, error=None):
        super().__init__(text)
        self.status = status
        self.error = error


class Session:
    """One register session: one request in flight, resent after a query when its reply is lost."""

    def __init__(self, link, port, seed=1, highest_sent=None, log=print, attempts=12):
        self.link = link
        self.port = port
        self.random = random.Random(seed)
        self.highest_sent = highest_sent
        self.next = None
        self.log = log
        self.attempts = attempts
        self.powered_up = False
        self.executed = False
        self.resends = 0
        self.stale = 0

    def note_sent(self, number):
        if self.highest_sent is None or newer(number, self.highest_sent):
            self.highest_sent = number

    def exchange(self, sequence, payload):
        self.link.send(payload, self.port)
        for reply in self.link.receive(self.port):
            if reply.sequence == sequence:
                return reply
        return None

    def query(self):
        for _ in range(self.attempts):
            sequence = self.random.getrandbits(32)
            reply = self.exchange(sequence, request_payload(sequence, [query()]))
            if reply is not None and reply.operations and reply.operations[0].code == QUERY:
                operation = reply.operations[0]
                return operation.status, operation.data
        raise ProtocolError("no answer to the last-sequence query")

    def start(self):
        status, last = self.query()
        if status == IN_RESET:
            self.powered_up = True
            base = self.highest_sent if self.highest_sent is not None else self.random.getrandbits(31)
            self.next = (base + 1) & 0xFFFFFFFF
            self.log(f"session on port {self.port}: no request since power-up, numbering from {self.next}")
        else:
            self.next = (last + 1) & 0xFFFFFFFF
            self.log(f"session on port {self.port}: last executed {last}, numbering from {self.next}")
        return status, last

    def request(self, operations):
        if self.next is None:
            self.start()
        while True:
            sequence = self.next
            self.next = (self.next + 1) & 0xFFFFFFFF
            self.note_sent(sequence)
            payload = request_payload(sequence, operations)
            for _ in range(self.attempts):
                reply = self.exchange(sequence, payload)
                if reply is None:
                    # query before any resend, and resend only on a status 0 answer
                    status, last = self.query()
                    if status == IN_RESET and not self.executed:
                        # nothing has run since the power-up that began this session
                        self.resends += 1
                        continue
                    if status == IN_RESET:
                        raise PowerUp(f"board powered up while request {sequence} was unanswered")
                    if last != sequence and not newer(sequence, last):
                        raise ProtocolError(f"request {sequence} older than the last executed {last}")
                    self.resends += 1
                    continue
                statuses = reply.statuses()
                if statuses and all(status == STALE for status in statuses):
                    # one host and no earlier session: a stale copy did not run
                    self.stale += 1
                    break
                self.executed = True
                return reply
            else:
                raise ProtocolError(f"request {sequence} unanswered after {self.attempts} attempts")

    def read_words(self, addresses):
        values = []
        for start in range(0, len(addresses), MAXIMUM_OPERATIONS):
            chunk = addresses[start:start + MAXIMUM_OPERATIONS]
            reply = self.request([read(address) for address in chunk])
            for address, operation in zip(chunk, reply.operations):
                if operation.status != DONE:
                    raise Refused(f"read of {address:08x}: {STATUS_NAMES[operation.status]}", operation.status)
                values.append(operation.data)
        return values


class Flash:
    """Commands of the flash space, each started and then polled until it ends."""

    def __init__(self, session, poll_seconds=20e-6, log=print):
        self.session = session
        self.poll_seconds = poll_seconds
        self.log = log
        self.polls = 0

    def status(self):
        value = self.session.read_words([STATUS])[0]
        return {"busy": value & 1, "done": value >> 1 & 1, "error": value >> 2 & 1, "command": value >> 4 & 15,
                "code": value >> 8 & 15, "word": value}

    def wait_idle(self, limit=200000):
        for _ in range(limit):
            state = self.status()
            self.polls += 1
            if not state["busy"]:
                return state
            self.session.link.wait(self.poll_seconds)
        raise ProtocolError("flash stayed busy")

    def start(self, command, address=None, length=None, data=None, unlock=False, busy_retries=100):
        """Write the operands and the command in one request and wait for the command to end."""
        operations = []
        if unlock:
            operations.append(write(UNLOCK, UNLOCK_KEY))
        if data is not None:
            words = struct.unpack(">64I", bytes(data).ljust(PAGE, b"\xff"))
            operations += [write(BUFFER + index, word) for index, word in enumerate(words)]
        if address is not None:
            operations.append(write(ADDRESS, address))
        if length is not None:
            operations.append(write(LENGTH, length))
        operations.append(write(COMMAND, command))
        for _ in range(busy_retries):
            reply = self.session.request(operations)
            statuses = reply.statuses()
            if all(status == DONE for status in statuses):
                break
            if BUSY in statuses:
                self.wait_idle()
                continue
            if statuses[-1] == UNKNOWN:
                raise ProtocolError(f"{COMMAND_NAMES.get(command, command)}: outcome unknown ({statuses})")
            state = self.status()
            raise Refused(f"{COMMAND_NAMES.get(command, command)} at {address or 0:06x} refused with status "
                          f"{statuses[-1]}, error {state['code']} ({ERROR_NAMES.get(state['code'])})",
                          statuses[-1], state["code"])
        else:
            raise ProtocolError(f"{COMMAND_NAMES.get(command, command)} refused busy {busy_retries} times")
        if command == REBOOT:
            return None
        state = self.wait_idle()
        if state["error"]:
            raise Refused(f"{COMMAND_NAMES.get(command, command)} at {address or 0:06x} ended with error "
                          f"{state['code']} ({ERROR_NAMES.get(state['code'])})", DONE, state["code"])
        return state

    def read_page(self, address):
        self.start(READ_PAGE, address=address)
        words = self.session.read_words([BUFFER + index for index in range(64)])
        return struct.pack(">64I", *words)

    def program_page(self, address, data, unlock=False):
        return self.start(PROGRAM_PAGE, address=address, data=data, unlock=unlock)

    def erase_sector(self, address, unlock=False):
        return self.start(ERASE_SECTOR, address=address, unlock=unlock)

    def erase_block(self, address, unlock=False):
        return self.start(ERASE_BLOCK, address=address, unlock=unlock)

    def crc(self, address, length):
        self.start(CRC_COMMAND, address=address, length=length)
        return self.session.read_words([CRC])[0]

    def save(self):
        return self.start(SAVE)

    def confirm(self):
        return self.start(CONFIRM)

    def reboot(self):
        return self.start(REBOOT)

    def board(self):
        names = ["image", "confirm_time", "identity", "serial", "mac_high", "mac_low", "ip", "settings",
                 "sequence", "flash_id", "signature"]
        values = dict(zip(names, self.session.read_words(list(range(IMAGE, SIGNATURE + 1)))))
        values["role"] = ROLES.get(values["image"] & 3, "none")
        values["reason"] = REASONS.get(values["image"] >> 4 & 15, "none")
        values["confirmed"] = values["image"] >> 2 & 1
        values["timer"] = values["image"] >> 3 & 1
        values["header_valid"] = values["image"] >> 8 & 1
        values["mac"] = (values["mac_high"] & 0xFFFF) << 32 | values["mac_low"]
        return values

    # Program a range page by page, leaving out blank pages of an erased range.
    def program(self, address, data, unlock=False, progress=None):
        pages = (len(data) + PAGE - 1) // PAGE
        for index in range(pages):
            chunk = bytes(data[index * PAGE:(index + 1) * PAGE])
            if chunk.count(0xFF) != len(chunk):
                self.program_page(address + index * PAGE, chunk, unlock=unlock)
            if progress:
                progress(index + 1, pages)

    def update(self, update, progress=None):
        """Steps 1 to 3 of a field update: header block first, then the slot, the image and the header."""
        image = update.image
        self.log("update: erasing the header block")
        self.erase_block(HEADER)
        self.log(f"update: erasing {(len(image) + BLOCK - 1) // BLOCK} blocks of the primary slot")
        for block in range(0, len(image), BLOCK):
            self.erase_block(PRIMARY + block)

        # program and check the image
        self.log(f"update: programming {len(image)} bytes")
        self.program(PRIMARY, image, progress=progress)
        found = self.crc(PRIMARY, update.length)
        self.log(f"update: CRC on the board {found:08x}, of the file {update.image_crc:08x}")
        if found != update.image_crc:
            raise ProtocolError(f"image CRC {found:08x} on the board, {update.image_crc:08x} expected")

        # program the header and read it back
        self.program_page(HEADER, update.header)
        header = self.read_page(HEADER)
        if header[:HEADER_BYTES] != update.header:
            raise ProtocolError(f"header read back as {header[:HEADER_BYTES].hex()}, {update.header.hex()} written")
        return found

    def check_update(self, update):
        """Step 5 of a field update: what keeps the board's image from being confirmed, if anything."""
        problems = []
        values = self.board()
        if values["role"] != "primary":
            problems.append(f"the board runs the {values['role']} image ({values['reason']})")
        build = self.session.read_words([BUILD_COMMIT])[0]
        if build != update.build_word:
            problems.append(f"build commit {build:08x}, the header carries {update.build_word:08x}")
        self.log(f"update: image {values['image']:03x}, build commit {build:08x}")

        # The CRC of a whole slot takes 0.6 s, so it runs only for the image that the header names.
        if problems:
            return problems
        found = self.crc(PRIMARY, update.length)
        if found != update.image_crc:
            problems.append(f"slot CRC {found:08x} on the board, {update.image_crc:08x} in the header")
        self.log(f"update: slot CRC {found:08x}{', as in the header' if not problems else ''}")
        return problems

    def confirm_update(self, update):
        """Confirm the new image only when the board runs it and its slot is intact."""
        problems = self.check_update(update)
        if problems:
            raise ProtocolError("confirm refused: " + "; ".join(problems))
        return self.confirm()

    def set_identity(self, mac, ip, serial):
        self.erase_sector(IDENTITY, unlock=True)
        self.program_page(IDENTITY, identity_bytes(mac, ip, serial), unlock=True)
        return self.read_page(IDENTITY)[:24] == identity_bytes(mac, ip, serial)


class NotReloaded(ProtocolError):
    """The board answered, but has executed a request since its last power-up."""


def after_power_up(link, port, highest_sent, seed=2, log=print):
    """A session after a reboot or power-up, under the register protocol's power-up rules."""
    session = Session(link, port, seed=seed, highest_sent=highest_sent, log=log)
    status, last = session.start()

    # The image before a reboot answers for a few milliseconds after the reply to the reboot.
    if status != IN_RESET:
        raise NotReloaded(f"the board has executed request {last} since its last power-up")

    # a request that writes nothing, numbered above every earlier number
    build = session.read_words([BUILD_COMMIT])[0]
    return session, status, build
