# ============================================================================
# crc.py  CRC-16/CCITT-FALSE, Ethernet FCS and IPv4 header checksum
# ============================================================================
import zlib

import numpy as np

CRC16_POLY = 0x1021
CRC16_INIT = 0xFFFF


def _crc16_table():
    table = np.zeros(256, dtype=np.uint32)
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC16_POLY) if crc & 0x8000 else (crc << 1)
        table[byte] = crc & 0xFFFF
    return table


CRC16_TABLE = _crc16_table()
_TABLE_LIST = [int(value) for value in CRC16_TABLE]


def crc16_bits(value, width, crc=CRC16_INIT):
    """Shift `width` bits of `value` into the CRC, most significant bit first."""
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC16_POLY
    return crc


def crc16_bytes(data, crc=CRC16_INIT):
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _TABLE_LIST[((crc >> 8) ^ byte) & 0xFF]
    return crc


def crc16_words(words, crc=CRC16_INIT):
    for word in words:
        word = int(word)
        crc = ((crc << 8) & 0xFFFF) ^ _TABLE_LIST[((crc >> 8) ^ (word >> 8)) & 0xFF]
        crc = ((crc << 8) & 0xFFFF) ^ _TABLE_LIST[((crc >> 8) ^ word) & 0xFF]
    return crc


def crc16_rows(words):
    """CRC of every row of an integer array, over its last axis."""
    words = np.asarray(words, dtype=np.uint32)
    crc = np.full(words.shape[:-1], CRC16_INIT, dtype=np.uint32)
    for column in range(words.shape[-1]):
        word = words[..., column]
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[((crc >> 8) ^ (word >> 8)) & 0xFF]
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[((crc >> 8) ^ word) & 0xFF]
    return crc


def ethernet_fcs(frame):
    """FCS bytes in transmission order for a frame without its FCS."""
    return (zlib.crc32(frame) & 0xFFFFFFFF).to_bytes(4, "little")


def ip_checksum(header):
    total = 0
    for offset in range(0, len(header), 2):
        total += (header[offset] << 8) | header[offset + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF
