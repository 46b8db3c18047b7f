# Host tool over UDP

import socket
import struct
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tools"))
import flash_client  # noqa: E402
import readout_flash  # noqa: E402
from register_protocol import DONE, IN_RESET, QUERY, REGISTER_PORT, VERSION  # noqa: E402

LAST_EXECUTED = 41
BUILD = 0x1234_5678


class Board:
    """A register port on a loopback address. A late board sends the reply to the request before
    each one ahead of its own. The first queries find the image before a reboot."""

    def __init__(self, address, late=False, queries_before_reload=0):
        self.late = late
        self.queries_before_reload = queries_before_reload
        self.queries = 0
        self.requests = 0
        self.previous = None
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind((address, REGISTER_PORT))
        self.socket.settimeout(10)
        self.thread = threading.Thread(target=self.serve, daemon=True)
        self.thread.start()

    def reply(self, payload):
        _, count, sequence = struct.unpack(">HHI", payload[:8])
        body = b""
        for index in range(count):
            code, _, words, address, data = struct.unpack(">BBHII", payload[8 + 12 * index:20 + 12 * index])
            status = DONE
            if code == QUERY:
                self.queries += 1
                reloaded = self.queries > self.queries_before_reload
                status, data = (IN_RESET, 0) if reloaded and self.requests == 0 else (DONE, LAST_EXECUTED)
            else:
                self.requests += 1
                data = BUILD if address == flash_client.BUILD_COMMIT else data
            body += struct.pack(">BBHII", code, status, words, address, data)
        return struct.pack(">HHI", VERSION, count, sequence) + body

    def serve(self):
        while True:
            try:
                payload, source = self.socket.recvfrom(2048)
            except OSError:
                return
            if self.late and self.previous is not None:
                self.socket.sendto(self.previous, source)
                time.sleep(0.05)
            self.previous = self.reply(payload)
            self.socket.sendto(self.previous, source)

    def close(self):
        self.socket.close()


def test_late_reply_of_an_earlier_request_is_passed_over():
    board = Board("127.77.0.1", late=True, queries_before_reload=1)
    try:
        link = readout_flash.UdpLink("127.77.0.1", timeout=1.0)
        session = flash_client.Session(link, link.open(), seed=3, log=lambda text: None)
        assert session.start() == (DONE, LAST_EXECUTED)
        assert session.read_words([flash_client.BUILD_COMMIT]) == [BUILD]
        assert session.read_words([flash_client.BUILD_COMMIT]) == [BUILD]
        assert board.requests == 2 and session.resends == 0
    finally:
        board.close()


def test_board_counts_as_back_only_in_its_power_up_state():
    board = Board("127.77.0.2", queries_before_reload=2)
    try:
        link = readout_flash.UdpLink("127.77.0.2", timeout=1.0)
        session, status, build = readout_flash.wait_for_board(link, 1000, 10)
        assert status == IN_RESET and build == BUILD and board.queries == 3
        assert session.highest_sent == 1001
    finally:
        board.close()
