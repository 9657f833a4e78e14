# ============================================================================
# test_aligner_timing.py  Aligner recovery with frame timing and FIFO space
# ============================================================================
import math

import pytest

from model.aligner_timing import (FIFO_RECORDS, FRAME_WORDS, SLOT_US, WORD_US, Link,
                                  recovery_slot, simulate)
from model.lane import LOCK_FRAMES

SLOTS = 400
FAULT = 100
FOLLOW = 25
OUTAGE = 6
STEP_BACK = 30
BEAM_LAG_US = 10.0

# Slots to recovery. After the outage, releases wait for the beam lag
# (three slots at most) and for the record that confirms the jump.
RESUME_OUTAGE = 4

# After a late step of the beam, the records that its full FIFO kept are
# behind the numbering that the element links then follow and go at once, so
# this bound does not depend on the element FIFO depth.
RESUME_STEP = 16

# After a late step back of element A the bound follows the element FIFO
# depth. Element B still holds the records it took from slot FAULT on, in
# the old count, which lead the new count by STEP_BACK - FOLLOW, within the
# lead limit. Each is released with A's record of its number once the new
# count reaches it, STEP_BACK slots after FAULT, and B's full FIFO holds
# FIFO_RECORDS[2] of them. The last one waits for the beam record of slot
# FAULT + STEP_BACK + FIFO_RECORDS[2] - 1, complete within BEAM_SLOTS slots
# of its tick. Element B discards frames until then, so its next record
# carries bit 6 and the one after it is the first released whole: slot 144
# with ten records, 139 with five.
BEAM_SLOTS = math.ceil((BEAM_LAG_US + FRAME_WORDS[0] * WORD_US) / SLOT_US)
RESUME_STEP_BACK = STEP_BACK - FOLLOW + FIFO_RECORDS[2] + BEAM_SLOTS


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
    links = [Link(steps=((FAULT + FOLLOW, -STEP_BACK),)), Link(steps=((FAULT, -STEP_BACK),)),
             Link(steps=((FAULT + FOLLOW, -STEP_BACK),))]
    run = simulate(links, SLOTS, lag_us, free_delay_us=free_delay_us)
    assert_recovers(run, FAULT + FOLLOW + RESUME_STEP_BACK)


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


def run_single_fault(faulty, fields, timing, free_delay_us, slots):
    links = [Link(), Link(), Link()]
    links[faulty] = Link(**fields)
    lag_us, lag_a_us, lag_b_us = timing
    return simulate(links, slots, lag_us, free_delay_us=free_delay_us, element_lag_us=(lag_a_us, lag_b_us))


@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("timing", TIMINGS)
@pytest.mark.parametrize("fault", sorted(FAULTS))
@pytest.mark.parametrize("faulty", [0, 1, 2])
def test_single_fault_costs_its_own_samples(faulty, fault, timing, free_delay_us):
    slots = FAULT + 40
    run = run_single_fault(faulty, FAULTS[fault], timing, free_delay_us, slots)
    assert run.discarded == [0, 0, 0]
    faulted = set(FAULTS[fault].get("crc_errors", ())) | {slot for slot, _ in FAULTS[fault].get("misnumbered", ())}
    assert set(range(slots)) - set(run.released_slots()) == faulted


# ----------------------------------------------------------------------------
# A skipped or low-numbered frame on a lagging link at the extreme timings
# ----------------------------------------------------------------------------
# The other links' records of the next sample wait one sample period longer
# for a skipped frame, until the faulty link's next record confirms the jump,
# and the element FIFOs must absorb that wait. A frame numbered low costs the
# next sample no wait.
LAGGING_FAULTS = {
    "skipped": {"outage_from": FAULT, "outage": 1},
    "low_13": {"misnumbered": ((FAULT, -13),)},
    "low_14": {"misnumbered": ((FAULT, -14),)},
    "low_30": {"misnumbered": ((FAULT, -30),)},
}

# ((beam lag, element A lag, element B lag), faulty link): the beam 9.5 to
# 10 us behind the elements, and element A 10 us ahead of B with the beam
# with B, and the mirror
LAGGING = [((lag, 0.0, 0.0), 0) for lag in (9.5, 9.75, 10.0)]
LAGGING += [((10.0, 0.0, 10.0), 0), ((10.0, 0.0, 10.0), 2),
            ((10.0, 10.0, 0.0), 0), ((10.0, 10.0, 0.0), 1)]
LAGGING_IDS = ["%g-%g-%g-link%d" % (timing + (faulty,)) for timing, faulty in LAGGING]


def frame_end(slot, link, timing):
    return slot * SLOT_US + timing[link] + FRAME_WORDS[link] * WORD_US


def test_fifo_records_follow_the_specification():
    assert FIFO_RECORDS == (512 // (72 + 2), 1024 // (94 + 2), 1024 // (94 + 2))


@pytest.mark.parametrize("free_delay_us", [2.5, 4.0])
@pytest.mark.parametrize("fault", sorted(LAGGING_FAULTS))
@pytest.mark.parametrize("timing, faulty", LAGGING, ids=LAGGING_IDS)
def test_single_frame_on_a_lagging_link_discards_nothing(timing, faulty, fault, free_delay_us):
    slots = FAULT + 40
    run = run_single_fault(faulty, LAGGING_FAULTS[fault], timing, free_delay_us, slots)
    assert run.discarded == [0, 0, 0]
    assert set(range(slots)) - set(run.released_slots()) == {FAULT}

    latest = max(frame_end(FAULT + 1, link, timing) for link in range(3))
    if fault == "skipped":
        latest = max(latest, frame_end(FAULT + 2, faulty, timing))
    release = next(time for time, _, taken in run.releases if taken == (FAULT + 1,) * 3)
    assert release <= latest + 1e-9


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
