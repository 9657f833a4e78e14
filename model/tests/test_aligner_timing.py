# ============================================================================
# test_aligner_timing.py  Aligner recovery with frame timing and FIFO space
# ============================================================================
import pytest

from model.aligner_timing import Link, recovery_slot, simulate
from model.lane import LOCK_FRAMES

SLOTS = 400
FAULT = 100
FOLLOW = 25
OUTAGE = 6

# Slots to recovery. After the outage, releases wait for the beam lag
# (three slots at most) and for the record that confirms the jump. After a
# late step the stale records of the full FIFOs go first.
RESUME_OUTAGE = 4
RESUME_STEP = 16


def assert_recovers(run, bound):
    slot = recovery_slot(run, FAULT, SLOTS)
    assert slot is not None, "no recovery, last release at %s us" % run.last_release()
    assert slot <= bound, "every slot released only from slot %d" % slot


# ----------------------------------------------------------------------------
# Element B idle in place of six frames
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("lag_us", [0.5 * step for step in range(21)])
def test_outage_recovers_at_every_lag(lag_us, free_delay_us):
    links = [Link(), Link(), Link(outage_from=FAULT, outage=OUTAGE)]
    assert links[2].lock_lost(98)
    run = simulate(links, SLOTS, lag_us, free_delay_us=free_delay_us)
    relock = FAULT + OUTAGE + LOCK_FRAMES - 1
    assert_recovers(run, relock + RESUME_OUTAGE)


def test_single_skipped_frame_keeps_lock():
    link = Link(outage_from=FAULT, outage=1)
    assert not link.lock_lost(98)
    assert link.records(FAULT + 1, 98) and not link.records(FAULT, 98)


# ----------------------------------------------------------------------------
# Steps that the other links follow late
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("lag_us", [0.0, 1.5, 5.0, 10.0])
def test_beam_step_followed_late_recovers(lag_us, free_delay_us):
    links = [Link(steps=((FAULT, 40),)), Link(steps=((FAULT + FOLLOW, 40),)),
             Link(steps=((FAULT + FOLLOW, 40),))]
    run = simulate(links, SLOTS, lag_us, free_delay_us=free_delay_us)
    assert_recovers(run, FAULT + FOLLOW + RESUME_STEP)


@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("lag_us", [0.0, 1.5, 5.0, 10.0])
def test_element_step_followed_late_recovers(lag_us, free_delay_us):
    links = [Link(steps=((FAULT + FOLLOW, -30),)), Link(steps=((FAULT, -30),)),
             Link(steps=((FAULT + FOLLOW, -30),))]
    run = simulate(links, SLOTS, lag_us, free_delay_us=free_delay_us)
    assert_recovers(run, FAULT + FOLLOW + RESUME_STEP)


def test_clean_links_release_every_slot():
    run = simulate([Link(), Link(), Link()], 50, 10.0)
    assert [slots for _, _, slots in run.releases] == [(slot,) * 3 for slot in range(50)]
    assert run.drops == [] and run.discarded == [0, 0, 0]


# ----------------------------------------------------------------------------
# Single bad or misnumbered frames at every link timing of section 3.2
# ----------------------------------------------------------------------------
FAULTS = {
    "crc": {"crc_errors": (FAULT,)},
    "crc_two": {"crc_errors": (FAULT, FAULT + 1)},
    "crc_three": {"crc_errors": (FAULT, FAULT + 1, FAULT + 2)},
    "number_high": {"misnumbered": ((FAULT, 7),)},
    "number_low": {"misnumbered": ((FAULT, -5),)},
}

# (beam lag, element A lag, element B lag) in us from the sample tick
TIMINGS = [(lag, 0.0, 0.0) for lag in (0.0, 2.5, 5.0, 7.5, 9.0, 9.5, 9.9, 10.0)]
TIMINGS += [(10.0, 0.0, 10.0), (10.0, 10.0, 0.0), (10.0, 0.0, 5.0), (10.0, 5.0, 0.0),
            (15.0, 5.0, 10.0), (20.0, 10.0, 10.0)]


@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("timing", TIMINGS)
@pytest.mark.parametrize("fault", sorted(FAULTS))
@pytest.mark.parametrize("faulty", [0, 1, 2])
def test_single_fault_costs_its_own_samples(faulty, fault, timing, free_delay_us):
    links = [Link(), Link(), Link()]
    links[faulty] = Link(**FAULTS[fault])
    lag_us, lag_a_us, lag_b_us = timing
    slots = FAULT + 40
    run = simulate(links, slots, lag_us, free_delay_us=free_delay_us, element_lag_us=(lag_a_us, lag_b_us))
    assert run.discarded == [0, 0, 0]
    faulted = set(FAULTS[fault].get("crc_errors", ())) | {slot for slot, _ in FAULTS[fault].get("misnumbered", ())}
    assert set(range(slots)) - set(run.released_slots()) == faulted


# ----------------------------------------------------------------------------
# A step of every link at one sample
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("timing", TIMINGS)
@pytest.mark.parametrize("delta", [280, 40, 1, -3])
def test_step_of_every_link_costs_nothing(delta, timing, free_delay_us):
    lag_us, lag_a_us, lag_b_us = timing
    links = [Link(steps=((FAULT, delta),)) for _ in range(3)]
    slots = FAULT + 40
    run = simulate(links, slots, lag_us, free_delay_us=free_delay_us, element_lag_us=(lag_a_us, lag_b_us))
    assert run.discarded == [0, 0, 0]
    assert run.released_slots() == list(range(slots))
