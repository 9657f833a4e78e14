# ============================================================================
# test_solver.py  Solver and corrector arithmetic
# ============================================================================
import random

from model import solver
from model.corrector import corrected_weight

ONE = solver.GAIN_ONE


def test_round_shift_ties_away_from_zero():
    assert solver.round_shift(3, 1) == 2
    assert solver.round_shift(-3, 1) == -2
    assert solver.round_shift(5, 2) == 1
    assert solver.round_shift(-6, 2) == -2
    assert solver.round_shift(7, 0) == 7
    assert solver.round_shift(7, -2) == 28


def test_round_divide():
    assert solver.round_divide(7, 2) == 4
    assert solver.round_divide(-7, 2) == -4
    assert solver.round_divide(10, 4) == 3
    assert solver.round_divide(1, 3) == 0


def test_power_reciprocal_range_and_accuracy():
    rng = random.Random(1)
    for _ in range(2000):
        power = rng.randrange(1, 1 << 31)
        reciprocal, zeros = solver.power_reciprocal(power)
        assert (1 << 17) <= reciprocal < (1 << 18)
        assert abs(reciprocal * 2.0 ** (zeros - 49) * power - 1.0) < 2.0 ** -15


def test_estimate_recovers_unit_gain():
    power = 123456789
    correlation = (1000000, -2500000)
    magnitude = correlation[0] ** 2 + correlation[1] ** 2
    h = (power * correlation[0] / magnitude, -power * correlation[1] / magnitude)
    h_shift = 0
    while max(abs(h[0]), abs(h[1])) * 2 ** (14 - h_shift) >= 32767:
        h_shift += 1
    h_integer = (round(h[0] * 2 ** (14 - h_shift)), round(h[1] * 2 ** (14 - h_shift)))
    estimate = solver.gain_estimate(correlation, h_integer, power, h_shift)
    assert abs(estimate[0] - ONE) < 8 and abs(estimate[1]) < 8


def test_estimate_saturates():
    assert solver.gain_estimate((1 << 30, -(1 << 30)), (32767, -32767), 1, 0) == (0, -(1 << 17))


def test_update_moves_by_fraction():
    assert solver.gain_update((ONE, 0), (2 * ONE, -ONE), 2) == (ONE + ONE // 4, -ONE // 4)


def test_rescale_keeps_sum_and_removes_common_gain():
    common = (int(0.7 * ONE), int(0.3 * ONE))
    gains = [common] * solver.PORTS_PER_POLARIZATION
    rescaled = solver.common_gain_rescale(gains)
    total = (sum(g[0] for g in rescaled), sum(g[1] for g in rescaled))
    assert abs(total[0] - solver.PORTS_PER_POLARIZATION * ONE) < 2 * solver.PORTS_PER_POLARIZATION
    assert abs(total[1]) < 2 * solver.PORTS_PER_POLARIZATION


def test_rescale_of_zero_sum_is_identity():
    gains = [(ONE, 0), (-ONE, 0)]
    assert solver.common_gain_rescale(gains) == gains


def test_correction_is_reciprocal():
    assert solver.correction((ONE, 0), None) == (ONE, 0)
    assert solver.correction((2 * ONE, 0), None) == (ONE // 2, 0)
    assert solver.correction((0, ONE), None) == (0, -ONE)
    assert solver.correction((0, 0), (5, 6)) == (5, 6)


def test_corrected_weight_rounds_and_saturates():
    assert corrected_weight((1000, -1000), (ONE, 0)) == (1000, -1000)
    assert corrected_weight((32767, 32767), (2 * ONE, 0)) == (32767, 32767)
    assert corrected_weight((-32768, 0), (0, 2 * ONE)) == (0, -32768)


def test_abandoned_set_leaves_state():
    state = solver.initial_state(channels=1)
    correlations = [[(1000, 0)] * 188]
    h_table = [[(ONE, 0)] * 188]
    new_state = solver.solve_integration(correlations, [[1000, 0]], h_table, state, 3, 0)
    assert state == solver.initial_state(channels=1)
    assert new_state["gains"][0][100] == (ONE, 0)
