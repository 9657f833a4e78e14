# ============================================================================
# test_lane.py  CRC, sample words, lane frames and link records
# ============================================================================
import zlib

import numpy as np

from model.crc import crc16_bits, crc16_bytes, crc16_rows, crc16_words, ethernet_fcs, ip_checksum
from model.lane import (SYNC, STATUS_GOOD_MASK, STATUS_SAME_NUMBER, Record, decode_frames, lane_frames,
                        parse_record_words, record_from_frame, record_words, sample_words, split_words,
                        status_good)


def test_crc_known_answer():
    assert crc16_bytes(b"123456789") == 0x29B1
    crc = 0xFFFF
    for byte in b"123456789":
        crc = crc16_bits(byte, 8, crc)
    assert crc == 0x29B1


def test_word_crc_matches_byte_crc():
    generator = np.random.default_rng(3)
    for length in (1, 2, 5, 76, 98):
        words = generator.integers(0, 1 << 16, size=length)
        data = b"".join(int(word).to_bytes(2, "big") for word in words)
        reference = crc16_bytes(data)
        assert crc16_words(words) == reference
        assert int(crc16_rows(words[None, :])[0]) == reference
        bitwise = 0xFFFF
        for word in words:
            bitwise = crc16_bits(int(word), 16, bitwise)
        assert bitwise == reference


def test_ethernet_and_ip_checks():
    # FCS residue and a header whose checksum field completes it
    frame = bytes(range(60))
    assert zlib.crc32(frame + ethernet_fcs(frame)) == 0x2144DF1C
    header = bytearray.fromhex("450000730000400040110000c0a80001c0a800c7")
    header[10:12] = ip_checksum(header).to_bytes(2, "big")
    assert header[10:12] == bytes.fromhex("b861")
    assert ip_checksum(header) == 0


def test_sample_words_round_trip():
    real = np.array([-128, -1, 0, 1, 127, -128])
    imag = np.array([127, -128, 0, -1, 5, -128])
    words = sample_words(real, imag)
    assert words[0] == 0x807F and words[5] == 0x8080
    back_real, back_imag = split_words(words)
    assert np.array_equal(back_real, real) and np.array_equal(back_imag, imag)


def test_frame_round_trip():
    generator = np.random.default_rng(5)
    payload = generator.integers(0, 1 << 16, size=(3, 4, 72)).astype(np.uint16)
    numbers = np.array([1000, 0xFFFFFFFF, 7])
    frames = lane_frames(numbers, payload)
    assert frames.shape == (3, 4, 76)
    assert np.all(frames[..., 0] == SYNC)
    sync_ok, decoded, crc_ok, words = decode_frames(frames)
    assert sync_ok.all() and crc_ok.all()
    assert np.array_equal(decoded[:, 0], numbers) and np.array_equal(words, payload)

    # Every lane carries its own CRC over words 1 to N + 2
    for lane in range(4):
        assert int(frames[1, lane, -1]) == crc16_words(frames[1, lane, 1:-1])

    broken = frames.copy()
    broken[2, 3, 10] ^= 1
    _, _, crc_ok, _ = decode_frames(broken)
    assert crc_ok.sum() == 11 and not crc_ok[2, 3]
    record = record_from_frame(broken[2])
    assert record.status & 0x0F == 0x07 and not record.good


def test_record_words():
    generator = np.random.default_rng(8)
    payload = generator.integers(0, 1 << 16, size=(4, 94)).astype(np.uint16)
    record = Record(0x89ABCDEF, STATUS_GOOD_MASK, payload)
    words = record_words(record)
    assert len(words) == 96
    assert words[0] >> 70 == 0b01 and words[0] & ((1 << 70) - 1) == 0x89ABCDEF
    assert words[-1] >> 70 == 0b10 and words[-1] & 0xFF == STATUS_GOOD_MASK
    assert (words[1] >> 48) & 0xFFFF == payload[3, 0] and words[1] & 0xFFFF == payload[0, 0]
    assert all(word >> 64 & 0x3F == 0 for word in words)
    back = parse_record_words(words)
    assert back.sample == record.sample and back.status == record.status
    assert np.array_equal(back.payload, payload)


def test_record_status():
    assert status_good(0x3F)
    assert not status_good(0x3F & ~STATUS_SAME_NUMBER)
    assert not status_good(0x3F | 0x40)
    assert not status_good(0x3F | 0x80)
    assert not status_good(0x3E)
