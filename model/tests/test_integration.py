# ============================================================================
# test_integration.py  Integration grid, charging and status flags
# ============================================================================
from model.integration import (AFTER_RESET, DROP_BEHIND, DROP_CRC, GOOD, OVERFLOW, SHORT, Grid,
                               timer_limit)

LENGTH = 10
PERIOD = 3.375e-6


def run(grid, samples, start_time=0.0):
    outcomes = []
    for position, sample in enumerate(samples):
        time = start_time + position * PERIOD
        outcomes.append(grid.release(sample, time, position))
    return outcomes


def closed(outcomes):
    return [outcome.closed for outcome in outcomes if outcome.closed is not None]


def test_anchor_boundary_and_first_flags():
    grid = Grid(LENGTH)
    outcomes = run(grid, range(100, 131))
    assert outcomes[0].action == "anchor" and outcomes[0].first and outcomes[0].bank == 0
    assert not outcomes[1].first
    assert outcomes[10].action == "boundary" and outcomes[10].first and outcomes[10].bank == 1
    assert outcomes[20].bank == 0 and outcomes[30].bank == 1
    first, second, _ = closed(outcomes)
    assert (first.number, first.first_sample, first.status) == (0, 100, AFTER_RESET)
    assert (second.number, second.first_sample, second.status) == (1, 110, GOOD)
    assert second.bank == 1 and first.bank == 0


def test_step_crossing_a_boundary_right_after_a_swap():
    length = 64
    grid = Grid(length)
    outcomes = run(grid, list(range(100, 165)) + [240, 241])
    assert outcomes[64].action == "boundary" and outcomes[64].bank == 1

    # 240 lies in [E, E + L) of the integration opened at 164, but arrives one
    # time sample after it opened, far short of T_min: that integration is
    # abandoned, the banks do not swap and the grid is anchored at 240
    step = outcomes[65]
    assert step.action == "abandon" and step.closed is None
    assert [item.number for item in step.abandoned] == [1]
    assert step.bank == 1 and step.first
    assert grid.open.first_sample == 240 and grid.open.number == 2
    assert outcomes[66].bank == 1 and not outcomes[66].first
    assert grid.abandoned_count == 1


def test_skipped_boundary_sample_still_swaps():
    length = 64
    grid = Grid(length)
    samples = [s for s in range(100, 230) if s != 164]
    outcomes = run(grid, samples)
    boundary = outcomes[64]
    assert boundary.action == "boundary" and boundary.bank == 1
    assert grid.abandoned_count == 0
    second = closed(outcomes)[1]
    assert second.first_sample == 164 and second.count == 63 and second.status == SHORT


def test_backward_step_abandons():
    grid = Grid(LENGTH)
    outcomes = run(grid, [100, 101, 102, 50])
    assert outcomes[-1].action == "abandon" and grid.open.first_sample == 50


def test_sample_past_the_next_integration_abandons():
    grid = Grid(LENGTH)
    outcomes = run(grid, list(range(100, 105)) + [121])
    assert outcomes[-1].action == "abandon" and grid.open.first_sample == 121


def test_missing_samples_close_short():
    grid = Grid(LENGTH)
    outcomes = run(grid, [s for s in range(100, 121) if s != 113])
    second = closed(outcomes)[1]
    assert second.count == 9 and second.status == SHORT


def test_timer_closure_and_new_anchor():
    grid = Grid(LENGTH)
    limit = timer_limit(LENGTH)
    assert abs(limit - (LENGTH * PERIOD + 1e-3)) < 1e-12
    run(grid, range(100, 105))
    outcome = grid.release(115, 4 * PERIOD + limit + 1e-6, 5)

    # The timer ran out before 115 arrived, so 115 anchors a new grid
    assert [item.number for item in outcome.abandoned] == [0]
    assert outcome.action == "anchor" and outcome.closed is None
    assert grid.open.first_sample == 115 and grid.open.number == 1
    assert not grid.open.after_reset

    # Just inside the limit the boundary still closes it
    grid = Grid(LENGTH)
    run(grid, range(100, 110))
    outcome = grid.release(110, limit - 1e-6, 10)
    assert outcome.action == "boundary"


def test_charges_mark_open_next_or_nothing():
    grid = Grid(LENGTH)
    assert grid.charge(100, DROP_CRC) == "ignored"
    run(grid, range(100, 105))
    assert grid.charge(103, DROP_CRC) == "open"
    assert grid.charge(112, OVERFLOW) == "next"
    assert grid.charge(99, DROP_BEHIND) == "ignored"
    assert grid.charge(125, DROP_BEHIND) == "ignored"
    outcomes = run(grid, range(105, 121), start_time=5 * PERIOD)
    first, second = closed(outcomes)
    assert first.status == AFTER_RESET | DROP_CRC
    assert second.status == OVERFLOW


def test_anchor_clears_pending_marks_and_reset_restarts_numbering():
    grid = Grid(LENGTH)
    run(grid, range(100, 105))
    grid.charge(115, DROP_CRC)
    grid.release(140, 6 * PERIOD, 5)
    assert grid.open.marks == 0 and grid.next_marks == 0

    grid.reset()
    outcomes = run(grid, range(300, 321))
    first, second = closed(outcomes)
    assert first.number == 0 and first.status == AFTER_RESET and second.status == GOOD
