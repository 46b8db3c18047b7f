#!/usr/bin/env python3
# Simulated board on the register port

import argparse
import os
import select
import shutil
import signal
import socket
import struct
import subprocess
import sys
import threading
import time
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import boot_model  # noqa: E402
import flash_cases  # noqa: E402
import host  # noqa: E402
import run  # noqa: E402
import flash_client  # noqa: E402
import flash_image  # noqa: E402
from register_protocol import REGISTER_PORT  # noqa: E402

STAND_IN_BYTES = 4096

# readout_top is built with this commit in the testbench, so every stand-in header carries it
BUILD_WORD = 0x1234_5678

# A second of the confirmation timer lasts 50 us, so the board outlasts an update of a
# stand-in before its 600 s run out.
SECOND_CYCLES = 6250

# board time per step of the schedule, and the time the PHY needs before the first frame
STEP_PS = 2_000_000
LINK_SAMPLE = 2000

# the simulation runs until the server stops it
SAMPLES = 10 ** 11


def say(text):
    print(f"sim_board: {text}", flush=True)


def stand_ins(folder):
    """Stand-in bitstreams, the factory flash image and an update file, in make flash-image's formats."""
    golden = flash_cases.image_file(folder, "golden", STAND_IN_BYTES, seed=11)
    primary = flash_cases.image_file(folder, "primary", STAND_IN_BYTES, seed=12)
    update = flash_cases.image_file(folder, "update", STAND_IN_BYTES, seed=13)

    # factory image through the flow's own script, from an ecpmulti-like file with the golden copy
    multiboot = os.path.join(folder, "multiboot.bin")
    with open(multiboot, "wb") as handle:
        handle.write(b"\xff" * flash_image.GOLDEN_ADDRESS
                     + flash_image.slot_bytes(golden, flash_image.GOLDEN_END - flash_image.GOLDEN_ADDRESS))
    factory = os.path.join(folder, "flash_image.bin")
    command = [sys.executable, os.path.join(run.ROOT, "flow", "flash_image.py"), "--primary", primary,
               "--multiboot", multiboot, "--build-word", hex(BUILD_WORD), "--image", factory,
               "--update", os.path.join(folder, "factory_update.bin")]
    if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
        raise SystemExit("sim_board: error: flash_image.py did not write the factory image")

    # update file of another stand-in image
    slot = flash_image.slot_bytes(update, flash_image.PRIMARY_END)
    with open(os.path.join(folder, "update.bin"), "wb") as handle:
        handle.write(flash_image.header_block(slot, BUILD_WORD) + slot)
    return {"golden": golden, "primary": primary, "update": update}, factory


def read_flash(path):
    """Flash contents from a binary flash image or from the testbench's contents file."""
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:1] == b"@":
        return boot_model.read_contents(path)
    if len(data) > flash_image.FLASH_BYTES:
        raise SystemExit(f"sim_board: error: {path} holds {len(data)} bytes, the flash {flash_image.FLASH_BYTES}")
    return bytearray(data + b"\xff" * (flash_image.FLASH_BYTES - len(data)))


def images_in(memory):
    """The primary image that a valid header names and the golden copy, as loadable images."""
    found = {}
    header = bytes(memory[flash_image.HEADER_ADDRESS:flash_image.HEADER_ADDRESS + flash_image.HEADER_BYTES])
    magic, length, crc, _, header_crc = struct.unpack(">IIIII", header)
    if (magic == flash_image.HEADER_MAGIC and zlib.crc32(header[:16]) == header_crc
            and flash_image.SLOT_PAD < length <= flash_image.PRIMARY_END
            and zlib.crc32(memory[:length]) == crc):
        found["primary in the flash"] = bytes(memory[flash_image.SLOT_PAD:length])
    golden = bytes(memory[flash_image.GOLDEN_ADDRESS + flash_image.SLOT_PAD:flash_image.GOLDEN_END]).rstrip(b"\xff")
    if golden:
        found["golden in the flash"] = golden
    return found


def identity_of(memory):
    """MAC and IPv4 address that the image takes from the identity block, else the build's."""
    record = bytes(memory[flash_cases.IDENTITY:flash_cases.IDENTITY + 24])
    magic, mac_high, mac_low, ip, serial, crc = struct.unpack(">IIIIII", record)
    if magic == flash_client.IDENTITY_MAGIC and zlib.crc32(record[:20]) == crc:
        return (mac_high & 0xFFFF) << 32 | mac_low, ip, f"identity, serial {serial}"
    return host.BOARD_MAC, host.BOARD_IP, "build defaults"


def listen_address(board_ip, fixed):
    # the board's a.b.c.d is answered on the loopback address 127.b.c.d
    if fixed:
        return fixed
    return "127." + ".".join(str(board_ip >> shift & 255) for shift in (16, 8, 0))


class Simulation:
    """One power-up: tb_top on the flash contents, its PHY driven through a named pipe."""

    def __init__(self, binary, folder, contents, decision, board_mac, board_ip, seed):
        self.folder = folder
        self.saved = os.path.join(folder, "flash_saved.txt")
        fifo = os.path.join(folder, "schedule.fifo")
        phy_log = os.path.join(folder, "phy.txt")
        self.flash_log_path = os.path.join(folder, "flash_log.txt")
        for path in (self.saved, fifo, phy_log, self.flash_log_path):
            if os.path.exists(path):
                os.remove(path)
        os.mkfifo(fifo)
        self.flash_log = None
        self.flash_partial = ""
        plusargs = dict(flash_cases.FLASH_TIMES, samples=SAMPLES, progress=0, phy_schedule=fifo, phy_log=phy_log,
                        record=os.devnull, capture=os.devnull, flash_load=contents, flash_save=self.saved,
                        flash_log=self.flash_log_path)
        plusargs.update(boot_model.plusargs(decision))
        # line buffering, so the simulation's messages reach the log as they happen
        arguments = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
        arguments += [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        arguments += [f"+{key}={value}" for key, value in plusargs.items()]
        # A session of its own keeps Ctrl-C from the simulation, which must end through the schedule.
        self.process = subprocess.Popen(arguments, cwd=run.ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, start_new_session=True)
        self.reloaded = threading.Event()
        self.errors = []
        self.output = threading.Thread(target=self.watch, daemon=True)
        self.output.start()
        self.link = flash_cases.PipeLink(fifo, phy_log, self.process, board_mac=board_mac, board_ip=board_ip)

        # open the schedule once the PHY model reads it, or fail if the simulation ended first
        while True:
            try:
                descriptor = os.open(fifo, os.O_WRONLY | os.O_NONBLOCK)
                break
            except OSError:
                if self.process.poll() is not None:
                    raise flash_cases.SimulationEnded(f"simulation ended with status {self.process.returncode} "
                                                      f"before it read its schedule")
                time.sleep(0.05)
        os.set_blocking(descriptor, True)
        self.link.pipe = os.fdopen(descriptor, "w")

    def watch(self):
        with open(os.path.join(self.folder, "simulation.log"), "w") as handle:
            for line in self.process.stdout:
                handle.write(line)
                handle.flush()
                if "error" in line:
                    self.errors.append(line.strip())
                    say(f"simulation: {line.strip()}")
                if line.startswith("tb_top: PROGRAMN fell"):
                    say("PROGRAMN fell, the device reloads")

    def step(self, picoseconds):
        self.link.line(f"delay {picoseconds}")
        self.link.sync()

        # The flash model notes the reload after it has written its contents.
        if self.flash_log is None and os.path.exists(self.flash_log_path):
            self.flash_log = open(self.flash_log_path)
        if self.flash_log is not None:
            lines = (self.flash_partial + self.flash_log.read()).split("\n")
            self.flash_partial = lines.pop()
            if any(line.split()[1:] == ["reload"] for line in lines):
                self.reloaded.set()
        replies = self.link.inbox
        self.link.inbox = []
        self.link.frames = []
        return replies

    def stop(self):
        """Power off: the flash model writes its contents as it ends."""
        if self.process.poll() is None:
            try:
                self.link.line("finish")
            except flash_cases.SimulationEnded:
                pass
            try:
                self.process.wait(timeout=120)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
        self.output.join(timeout=10)
        if self.link.pipe is not None:
            try:
                self.link.pipe.close()
            except BrokenPipeError:
                pass
        return self.saved if os.path.exists(self.saved) else None


class Server:
    def __init__(self, binary, folder, images, fixed_address, seed):
        self.binary = binary
        self.folder = folder
        self.images = images
        self.fixed_address = fixed_address
        self.seed = seed
        self.contents = os.path.join(folder, "flash.txt")
        self.socket = None
        self.address = None
        self.clients = {}
        self.power_cycle = False
        self.stopping = False
        self.failed = False

    def bind(self, address):
        if address == self.address:
            return
        if self.socket is not None:
            self.socket.close()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_REUSEADDR, 1)
        self.socket.bind((address, REGISTER_PORT))
        self.socket.setblocking(False)
        self.address = address

    def datagrams(self):
        while True:
            try:
                payload, source = self.socket.recvfrom(2048)
            except BlockingIOError:
                return
            self.clients[source[1]] = source
            yield payload, source

    def serve(self):
        number = 0
        while not self.stopping:
            memory = boot_model.read_contents(self.contents)
            decision, reason = boot_model.decide(memory, self.images)
            board_mac, board_ip, source = identity_of(memory)
            self.bind(listen_address(board_ip, self.fixed_address))
            say(f"power-up {number}: {decision} ({reason})")
            if decision not in ("primary", "golden"):
                say("the device does not configure, so nothing answers until a power cycle")
                self.power_cycle = False
                while not self.power_cycle and not self.stopping:
                    select.select([self.socket], [], [], 0.5)
                    list(self.datagrams())
                number += 1
                continue
            try:
                simulation = Simulation(self.binary, self.folder, self.contents, decision, board_mac, board_ip,
                                        self.seed + number)
            except flash_cases.SimulationEnded as error:
                say(f"error: {error}")
                self.failed = True
                break
            started = time.monotonic()
            simulation.link.line(f"sample {LINK_SAMPLE}")
            simulation.link.sync()

            # drop what came while the device loaded, as the board's PHY would
            dropped = len(list(self.datagrams()))
            if dropped:
                say(f"{dropped} datagrams dropped while the device loaded")
            say(f"board up as {host.mac_text(board_mac)}, {host.ip_text(board_ip)} ({source}), answering on "
                f"{self.address} port {REGISTER_PORT} after {time.monotonic() - started:.1f} s")
            self.power_cycle = False
            try:
                self.run(simulation)
            except flash_cases.SimulationEnded as error:
                say(f"error: {error}")
                self.failed = self.stopping = True
            saved = simulation.stop()
            if saved is None:
                say("error: the simulation left no flash contents, the last ones are kept")
                self.failed = self.stopping = True
            else:
                shutil.move(saved, self.contents)
            number += 1
        say(f"powered off, flash contents in {self.contents}")

    def run(self, simulation):
        link = simulation.link
        reported = time.monotonic()
        while not self.stopping and not self.power_cycle and not simulation.reloaded.is_set():
            for payload, source in self.datagrams():
                link.transmit(link.frame(payload, source[1]))
            for reply in simulation.step(STEP_PS):
                client = self.clients.get(reply.frame.destination_port)
                if client is not None:
                    self.socket.sendto(reply.frame.udp_payload, client)
            if time.monotonic() - reported > 60:
                reported = time.monotonic()
                say(f"board time {link.now_ps / 1e9:.3f} ms")
        if simulation.reloaded.is_set():
            say(f"reload at {link.now_ps / 1e9:.3f} ms of board time")
        elif self.power_cycle:
            say(f"power cycle at {link.now_ps / 1e9:.3f} ms of board time")


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench as a board on the register port")
    parser.add_argument("--folder", default=os.path.join(run.ROOT, "build", "sim_board"))
    parser.add_argument("--flash", help="flash contents at the first power-up: a binary flash image "
                        "(flash_image.bin) or a contents file; without it the last contents in the folder, "
                        "else the stand-in factory image")
    parser.add_argument("--image", action="append", default=[],
                        help="another loadable bitstream or update file; others do not configure")
    parser.add_argument("--address", help="loopback address to answer on (default 127.b.c.d for the board's a.b.c.d)")
    parser.add_argument("--second-cycles", type=int, default=SECOND_CYCLES,
                        help="eth cycles in a second of the confirmation timer")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    os.makedirs(args.folder, exist_ok=True)
    stand_in, factory = stand_ins(args.folder)
    images = {os.path.basename(path): open(path, "rb").read() for path in stand_in.values()}
    for path in args.image:
        data = open(path, "rb").read()
        if data[:4] == struct.pack(">I", flash_image.HEADER_MAGIC):
            data = flash_client.read_update(data).image[flash_image.SLOT_PAD:]
        images[os.path.basename(path)] = data

    # flash contents at the first power-up
    contents = os.path.join(args.folder, "flash.txt")
    if args.flash or not os.path.exists(contents):
        start = args.flash or factory
        boot_model.write_contents(contents, read_flash(start))
        say(f"flash loaded from {start}")
    else:
        say(f"flash kept from the last run in {contents}")
    images.update(images_in(boot_model.read_contents(contents)))
    say(f"stand-ins in {args.folder}: flash_image.bin (factory image), update.bin (update file)")

    binary = run.build(os.path.join(run.ROOT, "build", "tb_top"), second_cycles=args.second_cycles)
    server = Server(binary, args.folder, images, args.address, args.seed)

    def power_cycle(*_):
        server.power_cycle = True

    def power_off(*_):
        server.stopping = True

    signal.signal(signal.SIGUSR1, power_cycle)
    signal.signal(signal.SIGINT, power_off)
    signal.signal(signal.SIGTERM, power_off)
    say(f"process {os.getpid()}: kill -USR1 for a power cycle, Ctrl-C or kill -TERM to power off")
    server.serve()
    return 1 if server.failed else 0


if __name__ == "__main__":
    sys.exit(main())
