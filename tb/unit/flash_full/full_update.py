#!/usr/bin/env python3
# Field update through the flash logic at full size

import argparse
import hashlib
import json
import os
import struct
import subprocess
import sys
import tempfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import boot_model  # noqa: E402
import flash_cases  # noqa: E402
import flash_client  # noqa: E402
import flash_image  # noqa: E402
import run as top_run  # noqa: E402
from flash_client import CONFIRMATION, HEADER, PRIMARY_BYTES, Flash, ProtocolError, Session  # noqa: E402
from register_protocol import DONE, IN_RESET, QUERY, READ, WRITE, Operation, Reply  # noqa: E402

# Program and erase times of the interface's flash figures, in ps
TIMES = {
    "typical": {"flash_page_ps": 400_000_000, "flash_sector_ps": 45_000_000_000,
                "flash_block_ps": 150_000_000_000},
    "maximum": {"flash_page_ps": 3_000_000_000, "flash_sector_ps": 400_000_000_000,
                "flash_block_ps": 2_000_000_000_000},
    "scaled": dict(flash_cases.FLASH_TIMES),
}

COMMAND_NAMES = flash_client.COMMAND_NAMES


def log(text):
    run = threading.current_thread().name
    print(f"flash_full: {'' if run == 'MainThread' else run + ': '}{text}", flush=True)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
        log(f"{'pass' if condition else 'FAIL'}: {text}")
        return bool(condition)


# flash_top and its submodules, the role memory and the flash model as the top level lists them
def sources():
    keep = ("rtl/flash/", "rtl/io/flash_io.sv", "sim/ecp5/USRMCLK.v", "sim/ecp5/LUT4.v", "tb/top/spi_flash.sv")
    files = [name for name in top_run.sources() if name.startswith(keep)]
    return files + ["rtl/bridge/build_word.sv", "tb/unit/flash_full/tb_flash_full.sv",
                    "tb/unit/flash_full/clock_main.cpp"]


def build(build_root, build_word):
    files = sources()
    options = ["verilator", "--cc", "--exe", "--build", "--timing", "-j", "4", "-O3", "--x-assign", "fast", "--x-initial",
               "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_flash_full",
               f"-GBUILD_COMMIT=32'h{build_word:08x}", "-CFLAGS", "-O2"]
    digest = hashlib.sha256(" ".join(options).encode())
    for name in files:
        digest.update(name.encode())
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    folder = os.path.join(build_root, "obj_" + digest.hexdigest()[:16])
    binary = os.path.join(folder, "tb_flash_full")
    if os.path.exists(binary):
        log(f"simulator up to date ({folder})")
        return binary
    log(f"building the simulator from {len(files)} files, build word {build_word:08x}")
    started = time.time()
    result = subprocess.run(options + ["--Mdir", folder, "-o", "tb_flash_full"] + files, cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("flash_full: error: the simulator did not build")
    log(f"built in {time.time() - started:.0f} s")
    return binary


class SimulationEnded(Exception):
    pass


class SimulationLink:
    """Each register request's operations handed to the flash port of the simulation through a
    named pipe, their statuses and read data returned through another. The link answers the
    last-sequence query and the build commit itself, because the bridge is not in the bench."""

    def __init__(self, process, commands, results, build_word):
        self.process = process
        self.build_word = build_word

        # Open without blocking, so a simulation that never starts ends the run instead of hanging it.
        self.results = os.fdopen(os.open(results, os.O_RDONLY | os.O_NONBLOCK), "r")
        for _ in range(60000):
            try:
                self.commands = os.fdopen(os.open(commands, os.O_WRONLY | os.O_NONBLOCK), "w")
                break
            except OSError:
                if process.poll() is not None:
                    raise SimulationEnded("simulation ended before it opened its command pipe")
                time.sleep(0.001)
        else:
            raise SimulationEnded("simulation did not open its command pipe in 60 s")
        os.set_blocking(self.commands.fileno(), True)
        os.set_blocking(self.results.fileno(), True)
        self.last = None
        self.replies = []
        self.now_ps = 0
        self.reload = False
        self.requests = 0

    def line(self, text):
        if self.process.poll() is not None:
            raise SimulationEnded("simulation ended while the host was running")
        try:
            self.commands.write(text + "\n")
        except BrokenPipeError as error:
            raise SimulationEnded("simulation closed its command pipe") from error

    def answer(self):
        # An empty read means that the simulation has not opened the pipe yet, or has ended.
        text = self.results.readline()
        while not text:
            if self.process.poll() is not None:
                raise SimulationEnded("simulation closed its result pipe")
            time.sleep(0.001)
            text = self.results.readline()
        return text.split()

    def sync(self):
        self.line("sync")
        self.commands.flush()
        fields = self.answer()
        if fields[:1] != ["sync"]:
            raise SimulationEnded(f"unexpected answer {' '.join(fields)}")
        self.now_ps = int(fields[1])
        self.reload = fields[2] == "1"
        return self.now_ps

    def send(self, payload, port):
        version, count, sequence = struct.unpack(">HHI", payload[:8])
        operations = [struct.unpack(">BBHII", payload[8 + 12 * index:20 + 12 * index]) for index in range(count)]
        self.requests += 1
        answered = []
        passed = []
        for code, _, words, address, data in operations:
            if code == QUERY:
                answered.append(Operation(code, address, self.last or 0, words,
                                          IN_RESET if self.last is None else DONE))
            elif code == READ and address == flash_client.BUILD_COMMIT:
                answered.append(Operation(code, address, self.build_word, words, DONE))
            elif code in (READ, WRITE) and address >> 16 == flash_client.FLASH_SPACE >> 16:
                self.line(f"w {address & 0xFFFF:04x} {data:08x}" if code == WRITE else f"r {address & 0xFFFF:04x}")
                answered.append(None)
                passed.append((len(answered) - 1, code, address, data, words))
            else:
                raise ProtocolError(f"operation {code} at {address:08x} is outside this bench")
        self.line("end")
        self.sync_after(answered, passed)
        if any(code != QUERY for code, *_ in operations):
            self.last = sequence
        self.replies.append(Reply(version, count, sequence, answered, 0))

    def sync_after(self, answered, passed):
        self.line("sync")
        self.commands.flush()
        for index, code, address, data, words in passed:
            fields = self.answer()
            if fields[:1] != ["op"]:
                raise SimulationEnded(f"unexpected answer {' '.join(fields)}")
            answered[index] = Operation(code, address, int(fields[2], 16) if code == READ else data, words,
                                        int(fields[1]))
        fields = self.answer()
        if fields[:1] != ["sync"]:
            raise SimulationEnded(f"unexpected answer {' '.join(fields)}")
        self.now_ps = int(fields[1])
        self.reload = fields[2] == "1"

    def receive(self, port):
        replies, self.replies = self.replies, []
        return replies

    def wait(self, seconds):
        self.line(f"delay {int(round(seconds * 1e12))}")

    def poke(self, address, value):
        self.line(f"poke {address:06x} {value:02x}")
        self.sync()

    def finish(self):
        try:
            self.line("finish")
            self.commands.flush()
        except SimulationEnded:
            pass
        self.commands.close()
        self.results.close()


class PowerUp:
    """One power-up of the board: the simulation on the flash contents, and its host."""

    def __init__(self, binary, folder, name, contents, times, role_plusargs, build_word):
        self.folder = folder
        self.name = name
        self.saved = os.path.join(folder, f"{name}_flash.txt")
        self.log_path = os.path.join(folder, f"{name}_events.txt")
        self.output_path = os.path.join(folder, f"{name}_output.txt")
        pipes = tempfile.mkdtemp(prefix="flash_full_")
        self.command_fifo = os.path.join(pipes, "commands")
        self.result_fifo = os.path.join(pipes, "results")
        os.mkfifo(self.command_fifo)
        os.mkfifo(self.result_fifo)
        plusargs = dict(times, flash_load=contents, flash_save=self.saved, commands=self.command_fifo,
                        results=self.result_fifo, log=self.log_path, **role_plusargs)
        arguments = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{os.environ.get('RANDOM_SEED') or '5'}"]
        arguments += [f"+{key}={value}" for key, value in plusargs.items()]
        log(f"{name}: simulating on {os.path.basename(contents)}, " +
            ", ".join(f"{key} {value}" for key, value in times.items()))
        self.output = open(self.output_path, "w")
        self.started = time.time()
        self.process = subprocess.Popen(arguments, cwd=ROOT, stdout=self.output, stderr=subprocess.STDOUT)
        self.link = SimulationLink(self.process, self.command_fifo, self.result_fifo, build_word)

    def close(self, tally):
        self.link.finish()
        try:
            status = self.process.wait(timeout=600)
        except subprocess.TimeoutExpired:
            self.process.kill()
            status = "killed"
        self.output.close()
        self.wall_s = time.time() - self.started
        for path in (self.command_fifo, self.result_fifo):
            os.remove(path)
        os.rmdir(os.path.dirname(self.command_fifo))
        lines = open(self.output_path).read().splitlines()
        for text in lines:
            if "error" in text.lower():
                log(f"{self.name}: {text}")
        report = [text for text in lines if text.startswith("tb_flash_full: flash model:")]
        tally.check(status == 0 and report and report[-1].split()[3] == "0",
                    f"{self.name}: flash model saw no violation ({report[-1][15:] if report else 'no report'}, "
                    f"exit {status})")
        log(f"{self.name}: {self.wall_s:.0f} s of wall time")
        return self.events()

    def events(self):
        commands, marks = [], {}
        for text in open(self.log_path):
            fields = text.split()
            if fields[1:2] == ["command"]:
                commands.append((int(fields[2]), int(fields[3]), int(fields[4])))
            elif len(fields) >= 2:
                marks.setdefault(fields[1], int(fields[0]))
        return commands, marks


def wait_boot(flash):
    """Status reads busy until the identity is read, and the image register is set after the header."""
    flash.wait_idle()
    for _ in range(100):
        values = flash.board()
        if values["image"]:
            return values
        flash.session.link.wait(20e-6)
    return values


class Phases:
    """Board time of each step, taken at the host's log lines and page counts."""

    def __init__(self, link):
        self.link = link
        self.marks = []

    def mark(self, name):
        self.marks.append((name, self.link.sync()))
        log(f"host: {name} at {self.link.now_ps / 1e9:.3f} ms")

    def log(self, text):
        log(f"host: {text}")
        for prefix, name in (("update: erasing the header", "erase"), ("update: programming", "program"),
                             ("update: CRC on the board", "crc_done"), ("update: slot CRC", "slot_crc_done")):
            if text.startswith(prefix):
                self.marks.append((name, self.link.now_ps))

    def progress(self, index, pages):
        if index % 1024 == 0:
            log(f"host: {index} of {pages} pages programmed at {self.link.now_ps / 1e9:.3f} ms")
        if index == pages:
            self.mark("program_done")

    def at(self, name):
        return next(time_ps for mark, time_ps in self.marks if mark == name)


def update_run(tally, binary, folder, contents, times, images, update, plant, poll_s, build_word):
    """Power-up on the golden image: update the primary slot and reboot into it."""
    decision, reason = boot_model.decide(boot_model.read_contents(contents), images)
    tally.check(decision == "golden", f"power-up 1: boot model loads {decision} ({reason})")
    power = PowerUp(binary, folder, "power_up_1", contents, times, boot_model.plusargs(decision), build_word)
    link = power.link
    phases = Phases(link)
    result = {}
    try:
        session = Session(link, 50100, seed=1, log=lambda text: log(f"host: {text}"))
        session.start()
        flash = Flash(session, poll_seconds=poll_s, log=phases.log)
        values = wait_boot(flash)
        tally.check(values["role"] == "golden" and values["image"] >> 4 & 15 == 3,
                    f"power-up 1: image register {values['image']:03x}, golden with a blank primary slot")

        # plant a wrong byte in the middle of the slot once the last page is programmed
        progress = phases.progress
        if plant == "program":
            target = len(update.image) // 2

            def progress(index, pages):
                phases.progress(index, pages)
                if index == pages:
                    link.poke(target, update.image[target] ^ 0x01)
                    log(f"host: byte {target:06x} of the slot changed behind the controller")

        try:
            found = flash.update(update, progress=progress)
            phases.mark("header_done")
            tally.check(found == update.image_crc,
                        f"update: {update.length} bytes in {(update.length + 255) // 256} pages, board CRC "
                        f"{found:08x} equals the file's")
        except ProtocolError as error:
            tally.check(False, f"update stopped: {error}")
            return None, power.close(tally), phases, result

        # plant a wrong byte after the board's CRC, for the confirm to find
        if plant == "slot":
            target = len(update.image) - 1
            link.poke(target, update.image[target] & 0xFE if update.image[target] & 1 else update.image[target] ^ 0x02)
            log(f"host: byte {target:06x} of the slot changed after the board's CRC")

        phases.mark("reboot")
        flash.reboot()
        for _ in range(400):
            link.wait(10e-6)
            link.sync()
            if link.reload:
                break
        phases.mark("reboot_seen")
        tally.check(link.reload, f"PROGRAMN fell {(link.now_ps - phases.at('reboot')) / 1e9:.3f} ms after the reboot "
                    f"request")
        result["polls"] = flash.polls
        result["requests"] = link.requests
    except SimulationEnded as error:
        tally.check(False, f"power-up 1: {error}")
    commands, marks = power.close(tally)
    result["wall_s"] = power.wall_s
    if "reload" in marks:
        result["reload_ps"] = marks["reload"]
    return power.saved, (commands, marks), phases, result


def confirm_run(tally, binary, folder, contents, times, images, update, plant, poll_s, build_word):
    """Power-up on the updated contents: primary, not confirmed, then the confirm."""
    memory = boot_model.read_contents(contents)
    decision, reason = boot_model.decide(memory, images)
    tally.check(decision == "primary", f"power-up 2: boot model loads {decision} ({reason})")
    power = PowerUp(binary, folder, "power_up_2", contents, times, boot_model.plusargs(decision), build_word)
    link = power.link
    phases = Phases(link)
    result = {}
    try:
        session = Session(link, 50200, seed=2, log=lambda text: log(f"host: {text}"))
        session.start()
        flash = Flash(session, poll_seconds=poll_s, log=phases.log)
        values = wait_boot(flash)
        phases.mark("power_up_host")
        tally.check(values["role"] == "primary" and values["image"] >> 4 & 15 == 2 and values["timer"]
                    and values["header_valid"] and not values["confirmed"],
                    f"power-up 2: image register {values['image']:03x}, primary with reason 2, header valid, "
                    f"timer running with {values['confirm_time']} s left")
        # plant a wrong last byte after the device has loaded the slot, for the confirm's CRC to find
        if plant == "confirm":
            target = len(update.image) - 1
            link.poke(target, update.image[target] ^ 0x80)
            log(f"host: byte {target:06x} of the slot changed after the power-up")

        phases.mark("confirm")
        try:
            flash.confirm_update(update)
            phases.mark("confirm_done")
            tally.check(True, "confirm: board's CRC of the full slot equals the header's, confirm done")
        except ProtocolError as error:
            tally.check(False, f"confirm refused: {error}")
            return power.close(tally), phases, result
        values = flash.board()
        tally.check(values["confirmed"] and not values["timer"] and values["image"] >> 4 & 15 == 2,
                    f"after the confirm: image register {values['image']:03x}, confirmed, timer stopped")
        confirmation = flash.read_page(CONFIRMATION)
        header = flash.read_page(HEADER)
        tally.check(confirmation[:4] == struct.pack(">I", flash_client.CONFIRMED),
                    f"confirmation word {confirmation[:4].hex()} at {CONFIRMATION:06x}")
        tally.check(header[:flash_client.HEADER_BYTES] == update.header,
                    f"header reads back as the update file's, length {update.length}")
        result["requests"] = link.requests
    except SimulationEnded as error:
        tally.check(False, f"power-up 2: {error}")
    commands, marks = power.close(tally)
    result["wall_s"] = power.wall_s

    # the slot as the flash model holds it
    if os.path.exists(power.saved):
        after = boot_model.read_contents(power.saved)
        slot = after[0:PRIMARY_BYTES]
        expected = update.image + b"\xff" * (PRIMARY_BYTES - len(update.image))
        wrong = [index for index in range(len(update.image)) if slot[index] != expected[index]] \
            if slot != expected else []
        tally.check(slot == expected, f"every byte of the slot equals the image, {len(update.image)} bytes and "
                    f"{PRIMARY_BYTES - len(update.image)} blank ({len(wrong)} differ{f', first at {wrong[0]:06x}' if wrong else ''})")
        decision, reason = boot_model.decide(after, images)
        tally.check(decision == "primary", f"after the confirm: boot model loads {decision} ({reason})")
    else:
        tally.check(False, f"power-up 2 left no flash contents in {power.saved}")
    return (commands, marks), phases, result


def run_figures(name, times, update, first, second):
    """Board time of each phase in ms, and the flash side of each command."""
    saved, events1, phases1, result1 = first
    events2, phases2, result2 = second
    table = {}

    def span(phases, start, end):
        try:
            return (phases.at(end) - phases.at(start)) / 1e9
        except StopIteration:
            return None

    table["erase"] = span(phases1, "erase", "program")
    table["program"] = span(phases1, "program", "program_done")
    table["crc"] = span(phases1, "program_done", "crc_done")
    table["header"] = span(phases1, "crc_done", "header_done")
    if "reload_ps" in result1:
        table["reboot"] = (result1["reload_ps"] - phases1.at("reboot")) / 1e9
    if events2 and "boot_ready" in events2[1]:
        marks = events2[1]
        table["power_up_reads"] = (marks["image"] - marks["power_up"]) / 1e9
    table["confirm_crc"] = span(phases2, "confirm", "slot_crc_done")
    table["confirm"] = span(phases2, "confirm", "confirm_done")
    figures = {}
    for events in (events1, events2):
        if events:
            for code, start, end in events[0]:
                figures.setdefault(COMMAND_NAMES.get(code, str(code)), []).append((end - start) / 1e6)
    commands = {key: {"count": len(values), "min_us": min(values), "mean_us": sum(values) / len(values),
                      "max_us": max(values)} for key, values in figures.items()}
    return {"times": name, "flash_times_ps": times, "length": update.length, "phases_ms": table,
            "commands": commands, "wall_s": [result1.get("wall_s"), result2.get("wall_s")],
            "requests": [result1.get("requests"), result2.get("requests")], "polls": result1.get("polls")}


def print_figures(figures):
    log(f"figures at the {figures['times']} flash times, image of {figures['length']} bytes")
    for key, value in figures["phases_ms"].items():
        log(f"  {key:16s} {value:12.3f} ms" if value is not None else f"  {key:16s} not reached")
    for key, value in figures["commands"].items():
        log(f"  {key:16s} {value['count']:6d} commands, {value['min_us']:10.1f} to {value['max_us']:10.1f} us, "
            f"mean {value['mean_us']:10.1f} us")
    log(f"  wall time {figures['wall_s']} s, requests {figures['requests']}, status polls {figures['polls']}")


def main():
    parser = argparse.ArgumentParser(description="Field update of a full-size image through flash_top")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "tb_flash_update_full.json"))
    parser.add_argument("--update", help="update file to send, as make flash-image writes it, instead of a stand-in")
    parser.add_argument("--times", nargs="+", choices=sorted(TIMES), default=["typical", "maximum"])
    parser.add_argument("--poll", type=float, default=20e-6, help="seconds between status reads")
    parser.add_argument("--plant", choices=["program", "slot", "confirm"], help="change one byte of the slot in the flash")
    parser.add_argument("--from-contents", help="flash contents that an update left, to run power-up 2 alone")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flash_full"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    tally = Tally()
    os.makedirs(args.build, exist_ok=True)

    # images and the update file
    case = json.load(open(args.case))
    folder = os.path.join(args.build, os.path.splitext(os.path.basename(args.case))[0])
    os.makedirs(folder, exist_ok=True)
    images, updates = {}, {}
    for name, size in case["images"].items():
        images[name] = flash_cases.image_file(folder, name, size, seed=len(images) + 11)
        updates[name] = flash_cases.update_file(folder, name, images[name], case.get("build_word", 0x12345678))
    if args.update:
        if not tally.check(os.path.exists(args.update), f"update file {args.update}"):
            print(f"{tally.passed} passed, {tally.failed} failed")
            return 1
        updates["update"] = args.update
        images["update"] = flash_cases.bitstream_of_update(folder, "update", args.update)
    update = flash_client.read_update(open(updates["update"], "rb").read())
    log(f"update file {updates['update']}: image of {os.path.getsize(images['update'])} bytes, slot of "
        f"{update.length} bytes, CRC {update.image_crc:08x}, build word {update.build_word:08x}")
    contents = flash_cases.initial_contents(folder, case.get("flash", {}), images)
    registered = {path: open(path, "rb").read() for path in images.values()}
    binary = build(args.build, update.build_word)

    # Each set of flash times runs in a folder of its own, so they can run side by side.
    def run_pair(part, name, run_folder, times):
        if args.from_contents:
            log(f"power-up 1 taken from {args.from_contents}")
            first = (args.from_contents, None, Phases(None), {})
        else:
            first = update_run(part, binary, run_folder, contents, times, registered, update, args.plant, args.poll,
                               update.build_word)
        second = (None, Phases(None), {})
        if first[0] and os.path.exists(first[0]):
            second = confirm_run(part, binary, run_folder, first[0], times, registered, update, args.plant, args.poll,
                                 update.build_word)
        else:
            part.check(False, f"{name}: power-up 1 left no flash contents")
        figures = run_figures(name, times, update, first, second)
        with open(os.path.join(run_folder, "figures.json"), "w") as handle:
            json.dump(figures, handle, indent=1)
        return part, figures

    def one(name):
        threading.current_thread().name = name
        part = Tally()
        run_folder = os.path.join(folder, name + (f"_{args.plant}" if args.plant else ""))
        os.makedirs(run_folder, exist_ok=True)
        times = TIMES[name]
        try:
            return run_pair(part, name, run_folder, times)
        except (SimulationEnded, OSError, ProtocolError) as error:
            part.check(False, f"{name}: {type(error).__name__}: {error}")
            return part, None

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(one, args.times))
    for part, figures in outcomes:
        if figures:
            print_figures(figures)
        tally.passed += part.passed
        tally.failed += part.failed
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
