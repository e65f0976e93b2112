# =============================================================================
# test_model.py : checks of the reference model
# =============================================================================

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import prudhoe_map_model as model


def test_crc_check_values():
    assert model.crc16(b"123456789") == 0x31C3
    assert model.crc16([0x00, 0x01]) == 0x1021
    assert model.crc16([0x00, 0x00]) == 0x0000


def test_core_header_of_64_byte_packet():
    # PLI 0x0044 (payload header and 64 bytes), cHEC 0x0840
    assert model.crc16([0x00, 0x44]) == 0x0840
    assert model.core_header(0x0044) == bytes([0xB6, 0xEF, 0x39, 0xA0])


def test_hand_worked_frame():
    # A 2-byte packet from a cleared scrambler.  PLI 6 gives cHEC 0x60C6.
    # Only bits 43 to 47 of the payload area are scrambled, by bits 0 to 4,
    # which are zero, so the payload area goes out in clear.
    encoder = model.ClientEncoder()
    assert encoder.packet(bytes([0xAA, 0x55])) == []
    frame = bytes([0xB6, 0xAD, 0x51, 0x26, 0x00, 0x01, 0x10, 0x21, 0xAA, 0x55])
    assert bytes(encoder.pending) == frame

    # 10 bytes pending leave a fill of 6, so the null frame is 14 bytes
    # (PLI 10, cHEC 0xA14A) and its last 8 bytes stay behind.  Its type
    # bytes are scrambled by payload bits 5 to 20 (0x00 and 0x22).
    closing = encoder.close()
    assert closing == frame + bytes([0xB6, 0xA1, 0x90, 0xAA, 0x00, 0x22])
    assert encoder.residue == 8


def test_null_frame_lengths():
    assert [model.null_frame_length(r) for r in range(1, 16)] == [
        15, 14, 13, 12, 11, 10, 9, 8, 15, 14, 13, 12, 11, 10, 9]


def test_closing_keeps_eight_bytes_for_short_fill():
    encoder = model.ClientEncoder()
    encoder.packet(bytes(4))               # 12 stream bytes, fill of 4
    encoder.close()
    assert encoder.residue == 8
    encoder.close()
    assert encoder.residue == 0


def test_encoder_against_receiver():
    rng = random.Random(7)
    encoder = model.ClientEncoder()
    receiver = model.Receiver()
    sent = []
    for _ in range(300):
        length = rng.choice([1, 2, 15, 16, 17, 63, 64, 65, 100, 1500, rng.randrange(1, 2000)])
        payload = bytes(rng.randrange(256) for _ in range(length))
        sent.append(payload)
        blocks = encoder.packet(payload)
        if rng.random() < 0.5:
            blocks += encoder.drain()
        for block in blocks:
            receiver.push(block)
    for block in encoder.drain():
        receiver.push(block)
    assert receiver.packets == sent
    assert receiver.chec_errors == 0 and receiver.thec_errors == 0


def test_receiver_hunts_into_stream():
    rng = random.Random(11)
    encoder = model.ClientEncoder()
    stream = b""
    sent = []
    for _ in range(40):
        payload = bytes(rng.randrange(256) for _ in range(rng.randrange(40, 200)))
        sent.append(payload)
        stream += b"".join(encoder.packet(payload))
    stream += b"".join(encoder.drain())
    receiver = model.Receiver(state=model.HUNT)
    receiver.push(stream[37:])
    # the frame found by the hunt is not delivered, the rest are exact
    assert receiver.packets == sent[len(sent) - len(receiver.packets):]
    assert len(receiver.packets) >= len(sent) - 3


def test_justification_decision():
    assert model.justify(0, 1, False, True, True, 0) == (True, 1)
    assert model.justify(0, 0, True, True, True, 0) == (True, 0)
    assert model.justify(0, 0, False, True, True, 0) == (False, 0)
    assert model.justify(5, 2, False, True, True, 8) == (False, 7)
    assert model.justify(7, 2, False, True, True, 8) == (True, 1)
    assert model.justify(7, 2, False, False, True, 8) == (False, 9)
    assert model.justify(4095, 4, False, True, True, 4095) == (True, 0)
    assert model.justify(9, 3, False, True, False, 0) == (False, 0)
    assert model.justify(3, 0, True, True, True, 8) == (True, 0)
    assert model.justify(3, 0, True, False, True, 8) == (False, 3)


def test_justification_sequence():
    # threshold 5 with four blocks: sums 4, 8, 6, 3, 5, 1, 2, 3, 4, 5
    assert model.justify_sequence(5, True, 10) == [
        False, True, True, False, True, False, False, False, False, True]
    assert model.justify_sequence(0, True, 6) == [True] * 4 + [False] * 2
    assert model.justify_sequence(3, False, 6) == [False] * 6
    for enable, threshold, decisions in model.justify_cases():
        assert sum(decisions) == (4 if enable else 0)


def test_overhead_layout():
    blocks = model.overhead_blocks({0: 3, 17: 200, 191: 7, 192: 5, 255: 9})
    assert len(blocks) == 16
    assert blocks[0][0] == 3 and blocks[1][1] == 200 and blocks[11][15] == 7
    assert blocks[12] == bytes(16) and blocks[15] == bytes(16)


def test_justify_vectors_cover_the_client_count():
    cases = model.justify_cases()
    assert len(cases) == model.CLIENTS == 192


def test_vector_file_is_current(tmp_path):
    repository = pathlib.Path(__file__).resolve().parents[1]
    model.write_single_vectors(tmp_path / "v.hex",
                               "python3 model/prudhoe_map_model.py vectors tests/cases")
    committed = repository / "tests" / "cases" / "gfp_single_packets.hex"
    assert committed.read_text() == (tmp_path / "v.hex").read_text()
    model.write_justify_vectors(tmp_path / "j.hex",
                                "python3 model/prudhoe_map_model.py vectors tests/cases")
    committed = repository / "tests" / "cases" / "justify_known_answer.hex"
    assert committed.read_text() == (tmp_path / "j.hex").read_text()
