# ============================================================================
# covariance.py  Pair order, lane schedule, products and accumulator banks
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

BEAMS = 72
BANK_WORDS = 512
CHANNEL_STRIDE = 128


# ----------------------------------------------------------------------------
# Pair order
# ----------------------------------------------------------------------------
def pair_count(beams):
    return beams * (beams + 1) // 2


def row_start(row, beams):
    return row * beams - row * (row - 1) // 2


def pair_index(row, column, beams):
    if not 0 <= row <= column < beams:
        raise ValueError("pair (%d, %d) out of range" % (row, column))
    return row_start(row, beams) + column - row


def pairs(beams):
    """Rows and columns of all pairs in pair order."""
    return np.triu_indices(beams)


# ----------------------------------------------------------------------------
# Lane schedule
# ----------------------------------------------------------------------------
@dataclass
class LaneRun:
    lane: int
    start: int
    count: int
    pairs: list = field(default_factory=list)
    reads: list = field(default_factory=list)

    @property
    def cycles(self):
        return len(self.reads)

    @property
    def beams(self):
        return sorted(set(self.reads))


def lane_runs(beams, lanes):
    total = pair_count(beams)
    quotient, excess = divmod(total, lanes)
    rows, columns = pairs(beams)
    runs = []
    for lane in range(lanes):
        start = lane * quotient + min(lane, excess)
        count = quotient + (1 if lane < excess else 0)
        run = LaneRun(lane, start, count)
        run.pairs = [(int(rows[p]), int(columns[p])) for p in range(start, start + count)]
        first_row, first_column = run.pairs[0]

        # A run that opens in mid-row reads its row operand first
        if first_row != first_column:
            run.reads.append(first_row)
        run.reads.extend(column for _, column in run.pairs)
        runs.append(run)
    return runs


def pair_lanes(beams, lanes):
    """Lane and run offset of every pair, in pair order."""
    lane_of = np.zeros(pair_count(beams), dtype=np.int64)
    offset_of = np.zeros(pair_count(beams), dtype=np.int64)
    for run in lane_runs(beams, lanes):
        lane_of[run.start:run.start + run.count] = run.lane
        offset_of[run.start:run.start + run.count] = np.arange(run.count)
    return lane_of, offset_of


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------
def covariance_products(real, imag):
    """x_i conj(x_j) for every pair of one or more vectors, as int64."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    rows, columns = pairs(real.shape[-1])
    a_i, a_j = real[..., rows], real[..., columns]
    b_i, b_j = imag[..., rows], imag[..., columns]
    return a_i * a_j + b_i * b_j, b_i * a_j - a_i * b_j


def exact_matmul(left, right):
    """Integer matrix product through floating point. Every term is at most
    2^14 and every partial sum stays far below 2^53, so the result is exact
    and the BLAS path is some thirty times faster than int64."""
    if left.shape[-1] >= 1 << 30:
        return left @ right
    return np.rint(left.astype(np.float64) @ right.astype(np.float64)).astype(np.int64)


def covariance_sums(real, imag):
    """Sum over vectors (axis 0) of the pair products, through matrix products."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    rows, columns = pairs(real.shape[-1])
    real_part = exact_matmul(real.T, real) + exact_matmul(imag.T, imag)
    imag_part = exact_matmul(imag.T, real) - exact_matmul(real.T, imag)
    return real_part[rows, columns], imag_part[rows, columns]


def correlator_products(element_real, element_imag, reference_real, reference_imag):
    """x_e conj(b) for elements (..., E) against a reference beam (...)."""
    a_e = np.asarray(element_real, dtype=np.int64)
    b_e = np.asarray(element_imag, dtype=np.int64)
    a_r = np.asarray(reference_real, dtype=np.int64)[..., None]
    b_r = np.asarray(reference_imag, dtype=np.int64)[..., None]
    return a_e * a_r + b_e * b_r, b_e * a_r - a_e * b_r


def reference_power(reference_real, reference_imag):
    a_r = np.asarray(reference_real, dtype=np.int64)
    b_r = np.asarray(reference_imag, dtype=np.int64)
    return a_r * a_r + b_r * b_r


def wrap32(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


# ----------------------------------------------------------------------------
# Broadcast bus
# ----------------------------------------------------------------------------
@dataclass
class Beat:
    beam: int
    sample: int
    channel: int
    last: bool
    first: bool
    bank: int


def broadcast_beats(words, bank, first):
    """Beats of one released time sample, words of shape (CHANNELS, BEAMS)."""
    beats = []
    channels, beams = np.asarray(words).shape
    for channel in range(channels):
        for beam in range(beams):
            beats.append(Beat(beam, int(words[channel][beam]), channel,
                              beam == beams - 1, bool(first), int(bank)))
    return beats


# ----------------------------------------------------------------------------
# Accumulator banks
# ----------------------------------------------------------------------------
class CovarianceBanks:
    """Both banks of every lane, addressed {channel, run offset}."""

    def __init__(self, beams=BEAMS, lanes=28):
        self.beams = beams
        self.lanes = lanes
        self.lane_of, self.offset_of = pair_lanes(beams, lanes)
        self.words = np.zeros((2, lanes, BANK_WORDS, 2), dtype=np.int64)

    def apply(self, channel, real, imag, bank, first):
        product_real, product_imag = covariance_products(real, imag)
        address = channel * CHANNEL_STRIDE + self.offset_of
        target = self.words[bank, self.lane_of, address]
        if first:
            target = np.stack([product_real, product_imag], axis=-1)
        else:
            target = target + np.stack([product_real, product_imag], axis=-1)
        self.words[bank, self.lane_of, address] = wrap32(target)

    def read(self, lane, address, bank):
        return tuple(int(value) for value in self.words[bank, lane, address])

    def stream(self, channel, bank):
        """Covariance words of one channel in pair order."""
        address = channel * CHANNEL_STRIDE + self.offset_of
        return self.words[bank, self.lane_of, address]


class CorrelatorBanks:
    """Both banks of both polarizations, addressed {channel, port or 94}."""

    PORTS = 94

    def __init__(self):
        self.words = np.zeros((2, 2, BANK_WORDS, 2), dtype=np.int64)

    def apply(self, channel, element_real, element_imag, reference_real, reference_imag,
              polarization, bank, first):
        product_real, product_imag = correlator_products(element_real, element_imag,
                                                         reference_real, reference_imag)
        power = reference_power(reference_real, reference_imag)
        products = np.zeros((self.PORTS + 1, 2), dtype=np.int64)
        products[:self.PORTS, 0] = product_real
        products[:self.PORTS, 1] = product_imag
        products[self.PORTS, 0] = power
        base = channel * CHANNEL_STRIDE
        rows = slice(base, base + self.PORTS + 1)
        if first:
            self.words[bank, polarization, rows] = products
        else:
            self.words[bank, polarization, rows] = wrap32(self.words[bank, polarization, rows] + products)

    def read(self, polarization, address, bank):
        return tuple(int(value) for value in self.words[bank, polarization, address])
