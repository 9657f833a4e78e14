# ============================================================================
# test_covariance.py  Pair order, lane schedule and products
# ============================================================================
import numpy as np
import pytest

from model.covariance import (CorrelatorBanks, CovarianceBanks, broadcast_beats, correlator_products,
                              covariance_products, covariance_sums, lane_runs, pair_count, pair_index,
                              pairs, reference_power, row_start)


@pytest.mark.parametrize("beams, lanes, lengths", [
    (72, 28, {94: 24, 93: 4}),
    (72, 36, {73: 36}),
    (74, 37, {75: 37}),
])
def test_schedule_covers_every_pair_once(beams, lanes, lengths):
    runs = lane_runs(beams, lanes)
    seen = [pair for run in runs for pair in run.pairs]
    expected = [(i, j) for i in range(beams) for j in range(i, beams)]
    assert seen == expected
    assert len(seen) == pair_count(beams)
    counts = {}
    for run in runs:
        counts[run.count] = counts.get(run.count, 0) + 1
    assert counts == lengths

    quotient = pair_count(beams) // lanes
    for run in runs:
        assert run.cycles <= quotient + 2
        first_row, first_column = run.pairs[0]
        assert run.cycles == run.count + (first_row != first_column)
        assert run.start == pair_index(first_row, first_column, beams)


def test_pair_numbering():
    beams = 72
    rows, columns = pairs(beams)
    for index in (0, 1, 71, 72, 143, 2627):
        assert pair_index(rows[index], columns[index], beams) == index
    assert [row_start(row, beams) for row in (0, 1, 2, 71)] == [0, 72, 143, 2627]


def direct_covariance(real, imag):
    vector = real.astype(complex) + 1j * imag
    matrix = np.outer(vector, np.conj(vector))
    rows, columns = pairs(len(vector))
    return matrix[rows, columns]


def test_covariance_against_complex_outer_product():
    generator = np.random.default_rng(11)
    vectors = [generator.integers(-128, 128, size=(2, 72)) for _ in range(20)]
    vectors.append(np.full((2, 72), -128))
    vectors.append(np.stack([np.full(72, -128), np.full(72, 127)]))
    total = np.zeros(pair_count(72), dtype=complex)
    for real, imag in vectors:
        product_real, product_imag = covariance_products(real, imag)
        assert product_real.dtype == np.int64
        reference = direct_covariance(real, imag)
        assert np.array_equal(product_real, reference.real.astype(np.int64))
        assert np.array_equal(product_imag, reference.imag.astype(np.int64))
        total += reference
    stacked = np.array(vectors)
    sum_real, sum_imag = covariance_sums(stacked[:, 0], stacked[:, 1])
    assert np.array_equal(sum_real, total.real.astype(np.int64))
    assert np.array_equal(sum_imag, total.imag.astype(np.int64))
    assert covariance_products([-128], [-128])[0][0] == 32768


def test_correlator_against_complex_product():
    generator = np.random.default_rng(12)
    element = generator.integers(-128, 128, size=(2, 94))
    element[:, 0] = -128
    reference = (-128, -128)
    product_real, product_imag = correlator_products(element[0], element[1], *reference)
    direct = (element[0] + 1j * element[1]) * np.conj(complex(*reference))
    assert np.array_equal(product_real, direct.real.astype(np.int64))
    assert np.array_equal(product_imag, direct.imag.astype(np.int64))
    assert reference_power(-128, -128) == 32768


def test_banks_write_on_first_vector_and_add_after():
    generator = np.random.default_rng(13)
    banks = CovarianceBanks(72, 28)
    correlator = CorrelatorBanks()
    first = generator.integers(-128, 128, size=(2, 72))
    second = generator.integers(-128, 128, size=(2, 72))
    elements = generator.integers(-128, 128, size=(2, 2, 94))

    # Stale content in the bank must not survive a first vector
    banks.words[1] = 12345
    banks.apply(2, *first, bank=1, first=True)
    banks.apply(2, *second, bank=1, first=False)
    expected = direct_covariance(*first) + direct_covariance(*second)
    stream = banks.stream(2, 1)
    assert np.array_equal(stream[:, 0], expected.real.astype(np.int64))
    assert np.array_equal(stream[:, 1], expected.imag.astype(np.int64))
    assert banks.read(27, 2 * 128 + 92, 1) == tuple(stream[-1])

    for index, vector in enumerate((first, second)):
        correlator.apply(1, *elements[index], vector[0][5], vector[1][5], polarization=0, bank=0,
                         first=index == 0)
    total = sum((elements[index][0] + 1j * elements[index][1]) * np.conj(vector[0][5] + 1j * vector[1][5])
                for index, vector in enumerate((first, second)))
    assert correlator.read(0, 128 + 7, 0) == (int(total.real[7]), int(total.imag[7]))
    power = sum(int(vector[0][5]) ** 2 + int(vector[1][5]) ** 2 for vector in (first, second))
    assert correlator.read(0, 128 + 94, 0) == (power, 0)


def test_broadcast_order():
    words = np.arange(4 * 72).reshape(4, 72)
    beats = broadcast_beats(words, bank=1, first=True)
    assert len(beats) == 288
    assert [beat.channel for beat in beats[::72]] == [0, 1, 2, 3]
    assert [beat.beam for beat in beats[:3]] == [0, 1, 2]
    assert [beat.last for beat in beats].count(True) == 4 and beats[71].last
    assert all(beat.bank == 1 and beat.first for beat in beats)


def test_matrix_sums_match_integer_sums_at_full_length():
    # 29,630 vectors of -128 reach the largest accumulator value of 100 ms
    generator = np.random.default_rng(14)
    real = generator.integers(-128, 128, size=(29630, 16))
    imag = generator.integers(-128, 128, size=(29630, 16))
    real[:, :3] = -128
    imag[:, :3] = -128
    sum_real, sum_imag = covariance_sums(real, imag)
    rows, columns = pairs(16)
    reference_real = (real[:, rows] * real[:, columns] + imag[:, rows] * imag[:, columns]).sum(axis=0)
    reference_imag = (imag[:, rows] * real[:, columns] - real[:, rows] * imag[:, columns]).sum(axis=0)
    assert np.array_equal(sum_real, reference_real) and np.array_equal(sum_imag, reference_imag)
    assert sum_real[0] == 29630 * 32768 and sum_real.max() < 1 << 30
