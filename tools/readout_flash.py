#!/usr/bin/env python3
# Configuration flash of a readout board over its register port

import argparse
import os
import socket
import struct
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flash_client  # noqa: E402
from register_protocol import REGISTER_PORT, parse_reply  # noqa: E402


class UdpLink:
    """Datagrams to the board's register port from a new source port per session."""

    def __init__(self, board, timeout):
        self.board = board
        self.timeout = timeout
        self.socket = None
        self.awaited = None

    def open(self):
        if self.socket is not None:
            self.socket.close()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("", 0))
        return self.socket.getsockname()[1]

    def send(self, payload, port):
        self.awaited = struct.unpack(">I", payload[4:8])[0]
        self.socket.sendto(payload, (self.board, REGISTER_PORT))

    def receive(self, port):
        replies = []
        deadline = time.monotonic() + self.timeout
        while not replies:
            left = deadline - time.monotonic()
            if left <= 0:
                break
            self.socket.settimeout(left)
            try:
                payload, source = self.socket.recvfrom(2048)
            except socket.timeout:
                break
            except ConnectionRefusedError:
                continue
            if source[0] != self.board or source[1] != REGISTER_PORT:
                continue
            try:
                reply = parse_reply(payload)
            except ValueError:
                continue

            # A late reply to an earlier request must not end the wait for this one.
            if reply.sequence == self.awaited:
                replies.append(reply)
        return replies

    def wait(self, seconds):
        time.sleep(seconds)


def say(text):
    print(f"readout_flash: {text}", flush=True)


def connect(link, highest_sent=None):
    port = link.open()
    session = flash_client.Session(link, port, seed=int.from_bytes(os.urandom(4), "big"), highest_sent=highest_sent,
                                   log=say)
    session.start()
    return session


def show(flash):
    values = flash.board()
    say(f"image: role {values['role']} ({values['reason']}), confirmed {values['confirmed']}, "
        f"timer {'running' if values['timer'] else 'stopped'} with {values['confirm_time'] & 0x3FF} s left, "
        f"header {'valid' if values['header_valid'] else 'not valid'}")
    identity = values["identity"]
    source = "flash" if identity & 1 else "build defaults (blank)" if identity & 2 else "build defaults (corrupt)"
    say(f"identity from {source}: MAC {values['mac']:012x}, IPv4 {values['ip'] >> 24}.{values['ip'] >> 16 & 255}."
        f"{values['ip'] >> 8 & 255}.{values['ip'] & 255}, serial {values['serial']}")
    settings = values["settings"]
    say(f"settings: restored copy {'-AB'[settings & 3]}, A {'valid' if settings & 4 else 'not valid'}, "
        f"B {'valid' if settings & 8 else 'not valid'}, restore {'done' if settings & 16 else 'running'}, "
        f"last save {'failed' if settings & 32 else 'ok'}, sequence {values['sequence']}")
    say(f"flash ID {values['flash_id']:06x}, role memory signature {values['signature']:05x}")
    return values


def wait_for_board(link, highest_sent, seconds):
    deadline = time.monotonic() + seconds
    while time.monotonic() < deadline:
        try:
            return flash_client.after_power_up(link, link.open(), highest_sent, log=say)
        except flash_client.NotReloaded as error:
            say(f"not reloaded yet: {error}")
        except flash_client.ProtocolError:
            pass
        time.sleep(1)
    raise flash_client.ProtocolError(f"board not back within {seconds} s")


def main():
    parser = argparse.ArgumentParser(description="Update, save and inspect the configuration flash of a readout board")
    parser.add_argument("--board", required=True, help="IPv4 address of the board")
    parser.add_argument("--timeout", type=float, default=0.2, help="seconds to wait for a reply")
    commands = parser.add_subparsers(dest="command", required=True)
    update = commands.add_parser("update", help="load an image into the primary slot, reboot into it and confirm it")
    update.add_argument("file", help="update file that make flash-image writes (build/flash-image/update.bin)")
    update.add_argument("--no-confirm", action="store_true", help="leave the new image unconfirmed")
    update.add_argument("--back-within", type=float, default=60.0, help="seconds the board may take to reload")
    commands.add_parser("save", help="save the tables and registers into the older settings copy")
    identity = commands.add_parser("identity", help="show the identity, or write a new one")
    identity.add_argument("--set", nargs=3, metavar=("MAC", "IPV4", "SERIAL"))
    commands.add_parser("status", help="show the image role, identity and settings registers")
    commands.add_parser("reboot", help="reload the device from the flash")
    commands.add_parser("confirm", help="confirm the running primary image")
    args = parser.parse_args()

    # check the update file before the board is touched
    if args.command == "update":
        try:
            update = flash_client.read_update(open(args.file, "rb").read())
        except (OSError, ValueError) as error:
            say(f"error: {args.file}: {error}")
            return 1
        say(f"update: {update.length} bytes, CRC {update.image_crc:08x}, build {update.build_word:08x}")

    link = UdpLink(args.board, args.timeout)
    try:
        session = connect(link)
        flash = flash_client.Flash(session, poll_seconds=0.001, log=say)
        if args.command == "status":
            show(flash)
        elif args.command == "save":
            flash.save()
            show(flash)
        elif args.command == "confirm":
            flash.confirm()
            show(flash)
        elif args.command == "reboot":
            flash.reboot()
            say("reboot started")
        elif args.command == "identity":
            if args.set:
                mac = int(args.set[0].replace(":", ""), 16)
                ip = int.from_bytes(socket.inet_aton(args.set[1]), "big")
                if not flash.set_identity(mac, ip, int(args.set[2], 0)):
                    raise flash_client.ProtocolError("identity read back differs")
                say("identity written, in use after the next reboot")
            show(flash)
        elif args.command == "update":
            started = time.monotonic()

            def progress(done, pages):
                if done % 256 == 0 or done == pages:
                    say(f"update: {done} of {pages} pages, {time.monotonic() - started:.0f} s")

            flash.update(update, progress=progress)
            say(f"update: header written after {time.monotonic() - started:.0f} s, rebooting")
            flash.reboot()
            session, _, _ = wait_for_board(link, session.highest_sent, args.back_within)
            flash = flash_client.Flash(session, poll_seconds=0.001, log=say)
            show(flash)
            if args.no_confirm:
                problems = flash.check_update(update)
                say("update: left unconfirmed" + (", and it could not be confirmed: " + "; ".join(problems)
                                                  if problems else ""))
            else:
                flash.confirm_update(update)
                say("update: confirmed")
            say(f"update: done in {time.monotonic() - started:.0f} s")
    except flash_client.ProtocolError as error:
        say(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
