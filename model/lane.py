# ============================================================================
# lane.py  Sample words, lane frames and link FIFO records
# ============================================================================
from dataclasses import dataclass

import numpy as np

from .crc import crc16_rows

SYNC = 0x1ACF
IDLE = 0x5555
LANES = 4
CHANNELS = 4

LINKS = ("beam", "elem_a", "elem_b")
PAYLOAD_WORDS = {"beam": 72, "elem_a": 94, "elem_b": 94, "weight": 94}

# Record status bits
STATUS_CRC_MASK = 0x0F
STATUS_SAME_NUMBER = 1 << 4
STATUS_LOCKED = 1 << 5
STATUS_OVERFLOW = 1 << 6
STATUS_PADDED = 1 << 7
STATUS_GOOD_MASK = 0x3F

# Record word tags
TAG_NUMBER = 0b01
TAG_PAYLOAD = 0b00
TAG_STATUS = 0b10


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------
def sample_words(real, imag):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    return (((real & 0xFF) << 8) | (imag & 0xFF)).astype(np.uint16)


def split_words(words):
    """Real and imaginary parts of sample words, as int64."""
    words = np.asarray(words).astype(np.int64)
    real = (words >> 8) & 0xFF
    imag = words & 0xFF
    return real - ((real & 0x80) << 1), imag - ((imag & 0x80) << 1)


# ----------------------------------------------------------------------------
# Lane frames
# ----------------------------------------------------------------------------
def lane_frames(numbers, payload):
    """Frames of shape (..., LANES, N + 4) from numbers (...) or (..., LANES)
    and payload words (..., LANES, N)."""
    payload = np.asarray(payload, dtype=np.uint16)
    numbers = np.asarray(numbers, dtype=np.uint64)
    if numbers.shape == payload.shape[:-2]:
        numbers = np.repeat(numbers[..., None], payload.shape[-2], axis=-1)
    frames = np.zeros(payload.shape[:-1] + (payload.shape[-1] + 4,), dtype=np.uint16)
    frames[..., 0] = SYNC
    frames[..., 1] = (numbers >> np.uint64(16)) & np.uint64(0xFFFF)
    frames[..., 2] = numbers & np.uint64(0xFFFF)
    frames[..., 3:-1] = payload
    frames[..., -1] = crc16_rows(frames[..., 1:-1])
    return frames


def recompute_crc(frame):
    """Lane frame(s) with the CRC word made consistent again."""
    frame = np.array(frame, dtype=np.uint16)
    frame[..., -1] = crc16_rows(frame[..., 1:-1])
    return frame


def decode_frames(frames):
    """Sync check, sample number, CRC check and payload of lane frames."""
    frames = np.asarray(frames, dtype=np.uint16)
    sync_ok = frames[..., 0] == SYNC
    numbers = (frames[..., 1].astype(np.uint64) << np.uint64(16)) | frames[..., 2]
    crc_ok = crc16_rows(frames[..., 1:-1]) == frames[..., -1]
    return sync_ok, numbers.astype(np.int64), crc_ok, frames[..., 3:-1]


# ----------------------------------------------------------------------------
# Link records
# ----------------------------------------------------------------------------
def record_status(crc_ok, numbers, locked=True, overflow=False, padded=False):
    status = 0
    for lane in range(LANES):
        if crc_ok[lane]:
            status |= 1 << lane
    if all(int(number) == int(numbers[0]) for number in numbers):
        status |= STATUS_SAME_NUMBER
    if locked:
        status |= STATUS_LOCKED
    if overflow:
        status |= STATUS_OVERFLOW
    if padded:
        status |= STATUS_PADDED
    return status


def status_good(status):
    return (status & STATUS_GOOD_MASK) == STATUS_GOOD_MASK and not status & (STATUS_OVERFLOW | STATUS_PADDED)


@dataclass
class Record:
    sample: int
    status: int
    payload: np.ndarray = None
    link: int = 0
    slot: int = -1

    @property
    def good(self):
        return status_good(self.status)


def record_from_frame(frame, locked=True, overflow=False):
    """Record written for one link frame of shape (LANES, N + 4)."""
    _, numbers, crc_ok, payload = decode_frames(frame)
    status = record_status(crc_ok, numbers, locked, overflow)
    return Record(int(numbers[0]) & 0xFFFFFFFF, status, payload.copy())


def record_words(record):
    """The N + 2 words of 72 bits that a record occupies in the link FIFO."""
    words = [(TAG_NUMBER << 70) | (record.sample & 0xFFFFFFFF)]
    payload = np.asarray(record.payload, dtype=np.uint64)
    for k in range(payload.shape[1]):
        word = 0
        for lane in range(LANES):
            word |= int(payload[lane, k]) << (16 * lane)
        words.append((TAG_PAYLOAD << 70) | word)
    words.append((TAG_STATUS << 70) | (record.status & 0xFF))
    return words


def parse_record_words(words):
    if (words[0] >> 70) != TAG_NUMBER or (words[-1] >> 70) != TAG_STATUS:
        raise ValueError("record tags out of place")
    if any((word >> 70) != TAG_PAYLOAD for word in words[1:-1]):
        raise ValueError("payload word with a wrong tag")
    payload = np.zeros((LANES, len(words) - 2), dtype=np.uint16)
    for k, word in enumerate(words[1:-1]):
        for lane in range(LANES):
            payload[lane, k] = (word >> (16 * lane)) & 0xFFFF
    return Record(words[0] & 0xFFFFFFFF, words[-1] & 0xFF, payload)


# ----------------------------------------------------------------------------
# Sample number order
# ----------------------------------------------------------------------------
def behind(a, b):
    """True when sample number a is behind b, modulo 2^32."""
    return 1 <= ((b - a) & 0xFFFFFFFF) <= 0x7FFFFFFF
