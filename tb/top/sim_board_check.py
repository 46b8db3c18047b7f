#!/usr/bin/env python3
# Status of the simulated board through readout_flash.py

import argparse
import os
import shutil
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ADDRESS = "127.0.0.9"

# what status must print for the stand-in factory image with a blank identity
EXPECTED = [
    "image: role primary (primary, confirmed), confirmed 1, timer stopped",
    "identity from build defaults (blank): MAC 025244000001, IPv4 192.168.1.100",
    "settings: restored copy -, A not valid, B not valid",
    "flash ID ef4018",
]


def log(text):
    print(f"sim_board_check: {text}", flush=True)


def tool(*arguments):
    command = [sys.executable, os.path.join(ROOT, "tools", "readout_flash.py"), "--board", ADDRESS, "--timeout", "2"]
    command += list(arguments)
    log("running readout_flash.py " + " ".join(command[2:]))
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = "", "time-out"
    for line in output.splitlines():
        print("  " + line, flush=True)
    return status, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default=os.path.join(ROOT, "build", "sim_board_check"))
    parser.add_argument("--up-within", type=float, default=900, help="seconds for the build and the first power-up")
    args = parser.parse_args()
    shutil.rmtree(args.folder, ignore_errors=True)
    passed = failed = 0

    def check(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
            log(f"pass: {text}")
        else:
            failed += 1
            log(f"FAIL: {text}")
        return condition

    # start the server and wait for the board to come up
    log(f"starting the simulated board on {ADDRESS}")
    server = subprocess.Popen([sys.executable, os.path.join(HERE, "sim_board.py"), "--folder", args.folder,
                               "--address", ADDRESS], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True)
    lines = []
    up = threading.Event()

    def read_server():
        for line in server.stdout:
            lines.append(line.rstrip())
            print("  " + line.rstrip(), flush=True)
            if "board up as" in line:
                up.set()

    reader = threading.Thread(target=read_server, daemon=True)
    reader.start()
    deadline = time.monotonic() + args.up_within
    while not up.is_set() and server.poll() is None and time.monotonic() < deadline:
        up.wait(1)
    try:
        if check(up.is_set(), f"board up after {args.up_within - (deadline - time.monotonic()):.0f} s"):
            # ask for the status as the user guide does
            status, output = tool("status")
            check(status == 0, f"readout_flash.py status ended with {status}")
            for text in EXPECTED:
                check(text in output, f"status prints '{text}'")

            # reboot, and find the board again in its power-up state
            status, output = tool("reboot")
            check(status == 0 and "reboot started" in output, f"readout_flash.py reboot ended with {status}")
            time.sleep(10)
            status, output = tool("status")
            check(status == 0 and "no request since power-up" in output and EXPECTED[0] in output,
                  f"status after the reboot ended with {status}, the board in its power-up state")
            check(any("power-up 1: primary" in line for line in lines), "server started power-up 1 on the primary")
    finally:
        # power off, which must leave the flash contents
        if server.poll() is None:
            server.send_signal(signal.SIGTERM)
        try:
            server.wait(timeout=300)
        except subprocess.TimeoutExpired:
            server.kill()
            server.wait()
        reader.join(timeout=10)
    check(server.returncode == 0 and any("powered off" in line for line in lines),
          f"server powered off with status {server.returncode}")
    check(os.path.exists(os.path.join(args.folder, "flash.txt")), "flash contents kept after the power-off")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
