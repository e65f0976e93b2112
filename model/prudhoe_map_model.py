#!/usr/bin/env python3
# =============================================================================
# prudhoe_map_model.py : reference model of the mapper data path
# =============================================================================

import argparse
import pathlib
import random
import sys

BLOCK = 16
CORE_HEADER_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])
TYPE_PACKET = 0x0001
TYPE_NULL = 0x0000
HISTORY_BITS = 43
HISTORY_MASK = (1 << HISTORY_BITS) - 1
MAX_PACKET = 16383
OVERHEAD_SLOTS = 16
STATE_BITS = 12
STATE_MAX = (1 << STATE_BITS) - 1
CLIENTS = 192


# -----------------------------------------------------------------------------
# CRC-16 (x^16 + x^12 + x^5 + 1, zero start, MSB first)
# -----------------------------------------------------------------------------

def crc16(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def core_header(pli):
    chec = crc16([pli >> 8, pli & 0xFF])
    plain = [pli >> 8, pli & 0xFF, chec >> 8, chec & 0xFF]
    return bytes(p ^ m for p, m in zip(plain, CORE_HEADER_MASK))


def payload_header(frame_type):
    thec = crc16([frame_type >> 8, frame_type & 0xFF])
    return bytes([frame_type >> 8, frame_type & 0xFF, thec >> 8, thec & 0xFF])


# -----------------------------------------------------------------------------
# x^43 + 1 self-synchronous scrambler
# -----------------------------------------------------------------------------

class Scrambler:
    """History holds the last 43 scrambled payload bits, newest at bit 0."""

    def __init__(self):
        self.history = 0

    def scramble(self, data):
        out = bytearray()
        for byte in data:
            scrambled = byte ^ ((self.history >> 35) & 0xFF)
            self.history = ((self.history << 8) | scrambled) & HISTORY_MASK
            out.append(scrambled)
        return bytes(out)

    def descramble(self, data):
        out = bytearray()
        for scrambled in data:
            out.append(scrambled ^ ((self.history >> 35) & 0xFF))
            self.history = ((self.history << 8) | scrambled) & HISTORY_MASK
        return bytes(out)


# -----------------------------------------------------------------------------
# GFP-F encapsulation of one client stream
# -----------------------------------------------------------------------------

def null_frame_length(residue):
    """Length of the null frame that closes a block holding residue bytes."""
    fill = BLOCK - residue
    return fill if fill >= 8 else fill + 8


class ClientEncoder:
    """One client's GFP stream, cut into 16-byte blocks."""

    def __init__(self):
        self.scrambler = Scrambler()
        self.pending = bytearray()

    @property
    def residue(self):
        return len(self.pending)

    def frame(self, frame_type, payload):
        area = payload_header(frame_type) + bytes(payload)
        return core_header(len(area)) + self.scrambler.scramble(area)

    def _take_blocks(self):
        blocks = []
        while len(self.pending) >= BLOCK:
            blocks.append(bytes(self.pending[:BLOCK]))
            del self.pending[:BLOCK]
        return blocks

    def packet(self, payload):
        if not 1 <= len(payload) <= MAX_PACKET:
            raise ValueError("packet length out of range")
        self.pending += self.frame(TYPE_PACKET, payload)
        return self._take_blocks()

    def close(self):
        """Closing block, or None when no tail is pending."""
        if not self.pending:
            return None
        length = null_frame_length(len(self.pending))
        self.pending += self.frame(TYPE_NULL, bytes(length - 8))
        blocks = self._take_blocks()
        assert len(blocks) == 1
        return blocks[0]

    def drain(self):
        """Closing blocks until no tail is left."""
        blocks = []
        while self.pending:
            blocks.append(self.close())
        return blocks


# -----------------------------------------------------------------------------
# GFP receiver with cHEC hunt
# -----------------------------------------------------------------------------

HUNT, PRESYNC, SYNC = "hunt", "presync", "sync"


def check_core_header(window):
    plain = [b ^ m for b, m in zip(window, CORE_HEADER_MASK)]
    pli = (plain[0] << 8) | plain[1]
    chec = (plain[2] << 8) | plain[3]
    return crc16(plain[:2]) == chec, pli


class Receiver:
    """Byte-serial far-end receiver of one client stream."""

    def __init__(self, state=SYNC):
        self.state = state
        self.descrambler = Scrambler()
        self.header = bytearray()
        self.area = bytearray()
        self.area_length = 0
        self.raw = bytearray()
        self.packets = []
        self.nulls = 0
        self.thec_errors = 0
        self.chec_errors = 0

    def _start_area(self, pli):
        self.area_length = pli
        self.area = bytearray()

    def _end_frame(self):
        deliver = self.state == SYNC
        area = self.descrambler.descramble(self.area)
        frame_type = (area[0] << 8) | area[1]
        thec = (area[2] << 8) | area[3]
        if crc16(area[:2]) != thec:
            self.thec_errors += 1
        elif deliver and frame_type == TYPE_PACKET:
            self.packets.append(bytes(area[4:]))
        elif deliver and frame_type == TYPE_NULL:
            self.nulls += 1
        self.area_length = 0
        self.header = bytearray()

    def _header_done(self):
        good, pli = check_core_header(self.header)
        if not good:
            self.chec_errors += self.state == SYNC
            self.state = HUNT
            self.raw = bytearray(self.header)
            self.header = bytearray()
            return
        if self.state == PRESYNC:
            self.state = SYNC
        if pli < 4:
            self.header = bytearray()
            return
        self._start_area(pli)

    def push(self, data):
        for byte in data:
            self._push_byte(byte)

    def _push_byte(self, byte):
        if self.state == HUNT:
            self.raw.append(byte)
            if len(self.raw) < 4:
                return
            good, pli = check_core_header(self.raw[-4:])
            if good and pli >= 4:
                history = bytes(self.raw[-10:-4]).rjust(6, b"\0")
                self.descrambler.history = int.from_bytes(history, "big") & HISTORY_MASK
                self.state = PRESYNC
                self.raw = bytearray()
                self._start_area(pli)
            elif len(self.raw) > 64:
                del self.raw[:-16]
            return
        if self.area_length:
            self.area.append(byte)
            if len(self.area) == self.area_length:
                self._end_frame()
            return
        self.header.append(byte)
        if len(self.header) == 4:
            self._header_done()


# -----------------------------------------------------------------------------
# Justification decision and overhead
# -----------------------------------------------------------------------------

def justify(acc, fill, closable, room, enable, threshold):
    """One occurrence of a client: returns (data, next accumulator)."""
    total = min(acc + fill, STATE_MAX)
    avail = fill > 0 or closable
    # A closing block is never held back by the threshold, since a tail with
    # an empty buffer would otherwise never raise the accumulator.
    closing = fill == 0 and closable
    data = bool(enable and avail and room and (total >= threshold or closing))
    if data:
        return True, max(total - threshold, 0)
    return False, total if enable else 0


def justify_sequence(threshold, enable, occurrences, fill=4):
    """Decisions at a client's occurrences, from a cleared accumulator and a
    buffer of fill blocks with no tail behind it."""
    acc = 0
    decisions = []
    for _ in range(occurrences):
        data, acc = justify(acc, fill, False, True, enable, threshold)
        decisions.append(data)
        if data:
            fill -= 1
    return decisions


def overhead_blocks(counts, clients=CLIENTS):
    blocks = []
    for slot in range(OVERHEAD_SLOTS):
        block = bytearray(BLOCK)
        for index in range(BLOCK):
            client = slot * BLOCK + index
            if client < clients:
                block[index] = counts.get(client, 0) & 0xFF
        blocks.append(bytes(block))
    return blocks


def calendar_word(entries):
    """Pack four 9-bit calendar entries into one 39-bit macro word."""
    word = 0
    for j, entry in enumerate(entries):
        word |= (entry & 0x1FF) << (9 * j)
    return word


# -----------------------------------------------------------------------------
# Known-answer vectors
# -----------------------------------------------------------------------------

SINGLE_LENGTHS = [64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 77, 78, 79,
                  1, 15, 16, 17, 24, 56, 128, 1500, 7, 8, 9, 200]
SINGLE_SEED = 0x5A17


def single_packet_cases(seed=SINGLE_SEED):
    """Packets sent one at a time to one idle client, from a cleared state."""
    rng = random.Random(seed)
    encoder = ClientEncoder()
    cases = []
    for length in SINGLE_LENGTHS:
        payload = bytes(rng.randrange(256) for _ in range(length))
        blocks = encoder.packet(payload) + encoder.drain()
        cases.append((payload, blocks))
    return cases


JUSTIFY_CLIENTS = CLIENTS
JUSTIFY_OCCURRENCES = 40


def justify_setting(client):
    """Enable and threshold of a client in the justification known answer."""
    enable = client % 29 != 13
    return enable, (client * 7) % 19


def justify_cases():
    cases = []
    for client in range(JUSTIFY_CLIENTS):
        enable, threshold = justify_setting(client)
        decisions = justify_sequence(threshold, enable, JUSTIFY_OCCURRENCES)
        cases.append((enable, threshold, decisions))
    return cases


def hex_word(data):
    return data.hex().upper().rjust(32, "0")


def write_single_vectors(path, command):
    cases = single_packet_cases()
    lines = ["// Generated file, do not edit. Written by: " + command,
             "// Word 0 holds the case count. Each case is a word {length, packet words,",
             "// block count} in bits [47:32], [31:16] and [15:0], the packet in",
             "// 16-byte words (byte 0 at the top), then the expected data blocks."]
    lines.append(hex_word(len(cases).to_bytes(16, "big")))
    for payload, blocks in cases:
        words = (len(payload) + BLOCK - 1) // BLOCK
        descriptor = (len(payload) << 32) | (words << 16) | len(blocks)
        lines.append(f"// length {len(payload)}, {len(blocks)} blocks")
        lines.append(hex_word(descriptor.to_bytes(16, "big")))
        padded = payload + bytes(words * BLOCK - len(payload))
        for i in range(words):
            lines.append(hex_word(padded[i * BLOCK:(i + 1) * BLOCK]))
        for block in blocks:
            lines.append(hex_word(block))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return len(lines)


def write_justify_vectors(path, command):
    cases = justify_cases()
    lines = ["// Generated file, do not edit. Written by: " + command,
             "// Word 0 holds {occurrences, clients} in bits [31:16] and [15:0]. Word",
             "// 1 + c holds client c: threshold in [127:112], enable in [96], and the",
             "// decision at each occurrence in [63:0] (1 data, 0 stuff, occurrence 0",
             "// at bit 0), for a buffer of four blocks and a cleared accumulator."]
    lines.append(hex_word(((JUSTIFY_OCCURRENCES << 16) | JUSTIFY_CLIENTS).to_bytes(16, "big")))
    for enable, threshold, decisions in cases:
        bits = sum(1 << i for i, data in enumerate(decisions) if data)
        word = (threshold << 112) | (int(enable) << 96) | bits
        lines.append(hex_word(word.to_bytes(16, "big")))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return len(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Prudhoe-MAP reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    vectors = sub.add_parser("vectors", help="write known-answer vector files")
    vectors.add_argument("folder", nargs="?", default="tests/cases")
    args = parser.parse_args(argv)

    if args.command == "vectors":
        folder = pathlib.Path(args.folder)
        folder.mkdir(parents=True, exist_ok=True)
        command = "python3 model/prudhoe_map_model.py vectors tests/cases"
        count = write_single_vectors(folder / "gfp_single_packets.hex", command)
        print(f"wrote {folder / 'gfp_single_packets.hex'} ({count} lines)")
        count = write_justify_vectors(folder / "justify_known_answer.hex", command)
        print(f"wrote {folder / 'justify_known_answer.hex'} ({count} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
