# ============================================================================
# test_aligner_lead.py  Rule 4 on records far ahead of the others
# ============================================================================
from model.aligner import Aligner, Drop, Release, leads
from model.integration import DROP_BEHIND
from model.lane import Record

GOOD = 0x3F
HALF = 1 << 31

# Rule 4 limits as the specification gives them, not taken from the model
LEAD_LIMIT = 13
BEHIND_RUN = 10
MASK = 0xFFFFFFFF


def feed(aligner, records):
    actions = []
    for link, sample in records:
        aligner.push(link, Record(sample & MASK, GOOD, link=link))
        actions.extend(aligner.run())
    return actions


def releases(actions):
    return [action.sample for action in actions if isinstance(action, Release)]


def drops(actions):
    return [(action.link, action.record.sample, action.reason)
            for action in actions if isinstance(action, Drop)]


def leading_run(first, lead, count):
    """Element A's first four records lead by `lead` and its next ones are in
    step, element B is in step throughout, and the beam link's records come
    last, one at a time. Every link sends `count` records."""
    records = [(1, first + lead + index) for index in range(4)]
    records += [(1, first + index) for index in range(4, count)]
    records += [(2, first + index) for index in range(count)]
    records += [(0, first + index) for index in range(count)]
    return records


# ----------------------------------------------------------------------------
# Lead comparison
# ----------------------------------------------------------------------------
def test_lead_limit_and_half_range():
    assert leads(100 + LEAD_LIMIT + 1, 100)
    assert not leads(100 + LEAD_LIMIT, 100)
    assert leads(5, (5 - LEAD_LIMIT - 1) & MASK)
    assert leads(HALF, 0) and leads(0, HALF)
    assert not leads(HALF + 1, 0)
    assert leads(0, HALF + 1)


# ----------------------------------------------------------------------------
# Records exactly 2^31 apart
# ----------------------------------------------------------------------------
def test_half_range_pair_after_reset_is_dropped_and_releases_resume():
    aligner = Aligner()
    first = 1040
    count = 2 * BEHIND_RUN + 9
    actions = feed(aligner, leading_run(first, HALF, count))

    # Nothing is behind at first, so the beam record goes. B's record is then
    # behind the beam link, which holds nothing, and goes too. The beam and B
    # keep losing one record each per beam record, until a full run of either
    # drops a record of A as the leader and restarts that run.
    def pairs(low, high):
        return [drop for sample in range(low, high + 1) for drop in ((0, sample, "behind"),
                                                                     (2, sample, "behind"))]

    leading = [(1, (first + HALF + index) & MASK, "leading") for index in range(4)]
    second = first + BEHIND_RUN
    third = first + 2 * BEHIND_RUN
    expected = pairs(first, second - 1)
    expected += [leading[0], (0, second, "behind"), leading[1], (2, second, "behind")]
    expected += pairs(second + 1, third - 1)
    expected += [leading[2], (0, third, "behind"), leading[3], (2, third, "behind")]

    # A's own records from first + 4 on are a confirmed step behind the others
    expected += [(1, sample, "behind") for sample in range(first + 4, third + 1)]
    assert drops(actions) == expected
    assert releases(actions) == list(range(third + 1, first + count))
    for action in actions:
        if isinstance(action, Drop):
            assert action.charges == [(action.record.sample, DROP_BEHIND)]


def test_half_range_pair_drops_the_beam_record_first():
    aligner = Aligner()
    actions = feed(aligner, [(0, 7), (1, 7 + HALF), (2, 7)])

    # B's record is then behind the floor of the beam link, which holds nothing
    assert drops(actions) == [(0, 7, "behind"), (2, 7, "behind")]


# ----------------------------------------------------------------------------
# Leads around the limit
# ----------------------------------------------------------------------------
def test_lead_above_limit_after_a_full_run_drops_the_leader():
    aligner = Aligner()
    lead = LEAD_LIMIT + BEHIND_RUN + 1
    feed(aligner, [(link, 1011) for link in range(3)])
    records = [(link, 1012 + lead + index) for link in (1, 2) for index in range(4)]
    records += [(0, 1012 + index) for index in range(lead + 4)]
    actions = feed(aligner, records)

    # One leader goes after a full run and the beam's run starts again. A
    # full run later the lead is down to B - R + 2, which the beam catches up
    # by dropping. B's record of the lead then trails A's next and goes last.
    expected = [(0, 1012 + index, "behind") for index in range(BEHIND_RUN)]
    expected += [(1, 1012 + lead, "leading")]
    expected += [(0, sample, "behind") for sample in range(1012 + BEHIND_RUN, 1012 + lead + 1)]
    expected += [(2, 1012 + lead, "behind")]
    assert drops(actions) == expected
    assert releases(actions) == [1012 + lead + 1, 1012 + lead + 2, 1012 + lead + 3]


def test_lead_exception_restarts_the_chosen_run():
    aligner = Aligner()
    lead = LEAD_LIMIT + 3 * BEHIND_RUN
    feed(aligner, [(link, 1011) for link in range(3)])
    records = [(link, 1012 + lead + index) for link in (1, 2) for index in range(6)]
    records += [(0, 1012 + index) for index in range(3 * BEHIND_RUN + 2)]
    actions = feed(aligner, records)
    reasons = [reason for _, _, reason in drops(actions)]
    run = ["behind"] * BEHIND_RUN
    assert reasons == run + ["leading"] + run + ["leading"] + run + ["leading"] + ["behind"] * 2
    assert aligner.behind_run == [2, 0, 0]


def test_lead_at_limit_after_a_full_run_keeps_dropping_behind():
    aligner = Aligner()
    lead = LEAD_LIMIT + BEHIND_RUN
    feed(aligner, [(link, 1011) for link in range(3)])
    records = [(1, 1012 + lead), (2, 1012 + lead), (1, 1013 + lead), (2, 1013 + lead)]
    records += [(0, 1012 + index) for index in range(lead + 2)]
    actions = feed(aligner, records)
    assert drops(actions) == [(0, 1012 + index, "behind") for index in range(lead)]
    assert releases(actions) == [1012 + lead, 1013 + lead]


def test_run_restarts_after_any_other_drop():
    aligner = Aligner()
    feed(aligner, [(link, 1011) for link in range(3)])
    lead = LEAD_LIMIT + BEHIND_RUN + 1
    records = [(1, 1012 + lead), (2, 1012 + lead), (1, 1013 + lead), (2, 1013 + lead)]
    records += [(0, 1012 + index) for index in range(BEHIND_RUN - 1)]
    feed(aligner, records)
    assert aligner.behind_run == [BEHIND_RUN - 1, 0, 0]
    aligner.push(0, Record(1012 + BEHIND_RUN - 1, 0x3E, link=0))
    actions = aligner.run()
    assert drops(actions) == [(0, 1012 + BEHIND_RUN - 1, "bad")]
    assert aligner.behind_run == [0, 0, 0]
