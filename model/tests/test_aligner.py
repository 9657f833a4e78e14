# ============================================================================
# test_aligner.py  Aligner rules on hand-made record sequences
# ============================================================================
from model.aligner import Aligner, Drop, Release
from model.integration import DROP_BEHIND, DROP_CRC, DROP_LANES, OVERFLOW
from model.lane import Record

GOOD = 0x3F

# Lead limit B of section 5, not taken from the model
LEAD_LIMIT = 13


def feed(aligner, records):
    """Pushes (link, sample, status) records and runs the aligner after each."""
    actions = []
    for link, sample, status in records:
        aligner.push(link, Record(sample, status, link=link))
        actions.extend(aligner.run())
    return actions


def releases(actions):
    return [(action.sample, action.step) for action in actions if isinstance(action, Release)]


def drops(actions):
    return [(action.link, action.record.sample, action.reason, action.charges)
            for action in actions if isinstance(action, Drop)]


def in_step(samples, skip=()):
    return [(link, sample, GOOD) for sample in samples for link in range(3) if (link, sample) not in skip]


def test_clean_stream_is_released_in_order():
    actions = feed(Aligner(), in_step(range(100, 105)))
    assert releases(actions) == [(sample, False) for sample in range(100, 105)]
    assert not drops(actions)


def test_only_bad_records_go_until_every_link_holds_a_record():
    aligner = Aligner()
    actions = feed(aligner, [(0, 5, GOOD), (1, 5, 0x37), (0, 6, GOOD), (1, 6, GOOD)])
    assert drops(actions) == [(1, 5, "bad", [])] and not releases(actions)


def test_step_of_every_link_needs_no_confirmation():
    # Each link's first record of the new numbering confirms the others'
    aligner = Aligner()
    actions = feed(aligner, in_step([100, 101, 700]))
    assert releases(actions) == [(100, False), (101, False), (700, True)]
    assert not drops(actions)


def test_bad_record_is_charged_to_the_expected_number():
    aligner = Aligner()
    records = in_step([100]) + [(0, 101, GOOD), (1, 101, 0x3F & ~0x04), (2, 101, GOOD)] + in_step([102])
    actions = feed(aligner, records)
    assert (1, 101, "bad", [(101, DROP_CRC)]) in drops(actions)

    # The others' records of 101 are behind link 1, which cannot supply 101
    assert sorted(drops(actions)) == [(0, 101, "behind", [(101, DROP_BEHIND)]),
                                      (1, 101, "bad", [(101, DROP_CRC)]),
                                      (2, 101, "behind", [(101, DROP_BEHIND)])]
    assert releases(actions) == [(100, False), (102, False)]


def test_bad_record_moves_the_expected_number_on_by_one():
    # A CRC error in the header leaves a wrong number in the record
    aligner = Aligner()
    records = in_step([100]) + [(0, 101, GOOD), (2, 101, GOOD), (1, 0x4065, 0x3E)] + in_step([102])
    actions = feed(aligner, records)
    assert releases(actions) == [(100, False), (102, False)]
    assert aligner.expected == [103, 103, 103]


def test_lanes_disagreeing_and_lock_loss_are_lane_drops():
    aligner = Aligner()
    actions = feed(aligner, in_step([7]) + [(0, 8, 0x2F), (1, 8, 0x1F), (2, 8, GOOD | 0x80)] + in_step([9]))
    assert [charge for _, _, _, charges in drops(actions) for charge in charges] == \
        [(8, DROP_LANES), (8, DROP_LANES), (8, DROP_LANES)]
    assert releases(actions) == [(7, False), (9, False)]


def test_record_behind_the_others_is_dropped():
    aligner = Aligner()
    records = in_step([50, 51], skip={(2, 51)}) + in_step([52])
    actions = feed(aligner, records)

    # Link 2 jumped from 50 to 52 and waits for 53 to confirm it, because
    # the others' records of 52 are no jump. It cannot supply 51 either way,
    # so the others' records of 51 go at once.
    assert drops(actions) == [(0, 51, "behind", [(51, DROP_BEHIND)]),
                              (1, 51, "behind", [(51, DROP_BEHIND)])]
    assert releases(actions) == [(50, False)]
    actions = feed(aligner, in_step([53]))
    assert releases(actions) == [(52, True), (53, False)] and not drops(actions)


def test_number_one_high_is_not_confirmed_by_the_others():
    # Link 1 sends 102 in place of 101 and then 102 again. The others' 102
    # is no jump, so link 1's first 102 is unconfirmed and only 101 is lost.
    aligner = Aligner()
    records = in_step([100]) + [(1, 102, GOOD), (2, 101, GOOD), (0, 101, GOOD)] + in_step([102, 103])
    actions = feed(aligner, records)
    assert releases(actions) == [(100, False), (102, False), (103, False)]
    assert sorted((link, sample, reason) for link, sample, reason, _ in drops(actions)) == \
        [(0, 101, "behind"), (1, 102, "unconfirmed"), (2, 101, "behind")]


def test_jump_alone_waits_for_its_next_record():
    aligner = Aligner()
    feed(aligner, in_step([50]))
    actions = feed(aligner, [(0, 51, GOOD), (1, 51, GOOD), (2, 60, GOOD)])
    assert drops(actions) == [(0, 51, "behind", [(51, DROP_BEHIND)]),
                              (1, 51, "behind", [(51, DROP_BEHIND)])]
    actions = feed(aligner, [(0, 52, GOOD), (1, 52, GOOD)])
    assert not actions
    actions = feed(aligner, [(2, 61, GOOD)])
    assert not releases(actions) and aligner.step


def test_unconfirmed_jump_is_dropped():
    aligner = Aligner()
    records = in_step([10]) + [(0, 11, GOOD), (1, 9999, GOOD), (2, 11, GOOD),
                               (0, 12, GOOD), (1, 12, GOOD), (2, 12, GOOD)]
    actions = feed(aligner, records)
    assert (1, 9999, "unconfirmed", [(11, DROP_BEHIND)]) in drops(actions)
    assert sorted(drops(actions)) == [(0, 11, "behind", [(11, DROP_BEHIND)]),
                                      (1, 9999, "unconfirmed", [(11, DROP_BEHIND)]),
                                      (2, 11, "behind", [(11, DROP_BEHIND)])]

    # The expected number moves on by one, so 12 is released without a step
    assert releases(actions) == [(10, False), (12, False)]


def test_jump_waits_for_its_confirmation():
    aligner = Aligner()
    actions = feed(aligner, in_step([20]) + [(0, 30, GOOD), (1, 21, GOOD), (2, 21, GOOD)])
    assert releases(actions) == [(20, False)]
    assert drops(actions) == [(1, 21, "behind", [(21, DROP_BEHIND)]), (2, 21, "behind", [(21, DROP_BEHIND)])]
    assert not aligner.step
    actions = feed(aligner, [(1, 22, GOOD), (2, 22, GOOD)])
    assert not actions
    actions = feed(aligner, [(0, 31, GOOD)])
    assert aligner.step and not releases(actions)


def test_waiting_link_drops_only_records_near_its_floor():
    # Link 0's record after discarded frames moves its expected number on to
    # its own number plus one. Records B behind that go at once, records
    # B + 1 behind wait for link 0's next record.
    for number, at_once in ((200 + LEAD_LIMIT, True), (201 + LEAD_LIMIT, False)):
        aligner = Aligner()
        feed(aligner, in_step([200]))
        actions = feed(aligner, [(1, 201, GOOD), (2, 201, GOOD), (0, number, GOOD | 0x40)])
        behind = [(link, sample) for link, sample, reason, _ in drops(actions) if reason == "behind"]
        assert behind == ([(1, 201), (2, 201)] if at_once else [])
        actions = feed(aligner, [(0, number + 1, GOOD)])
        behind = [(link, sample) for link, sample, reason, _ in drops(actions) if reason == "behind"]
        assert behind == ([] if at_once else [(1, 201), (2, 201)])


def test_confirmed_step_of_every_link():
    aligner = Aligner()
    actions = feed(aligner, in_step([100, 101, 500, 501, 502]))
    assert releases(actions) == [(100, False), (101, False), (500, True), (501, False), (502, False)]
    assert not drops(actions)


def test_overflow_flag_charges_expected_and_own_number():
    aligner = Aligner()
    records = in_step([40]) + [(0, 41, GOOD), (2, 41, GOOD), (1, 45, GOOD | 0x40)]
    actions = feed(aligner, records)
    assert drops(actions)[0] == (1, 45, "bad", [(41, OVERFLOW), (45, OVERFLOW)])


def test_first_good_record_is_believed_after_reset():
    aligner = Aligner()
    feed(aligner, in_step([1, 2]))
    aligner.reset()
    actions = feed(aligner, [(0, 7, 0x3E), (1, 900, GOOD), (2, 900, GOOD), (0, 900, GOOD)])
    assert drops(actions) == [(0, 7, "bad", [])]
    assert releases(actions) == [(900, False)]


def test_oldest_record_is_dropped_first():
    aligner = Aligner()
    feed(aligner, in_step([99]))
    records = [(0, 105, GOOD), (0, 106, GOOD), (1, 103, GOOD), (1, 104, GOOD), (2, 100, GOOD), (2, 101, GOOD)]
    actions = feed(aligner, records)
    assert drops(actions) == [(2, 100, "behind", [(100, DROP_BEHIND)]), (2, 101, "behind", [(101, DROP_BEHIND)])]

    # Equal oldest records go in link order
    records = [(1, 105, GOOD), (1, 106, GOOD)] + [(2, sample, GOOD) for sample in range(102, 107)]
    actions = feed(aligner, records)
    assert [(link, sample) for link, sample, _, _ in drops(actions)] == \
        [(2, 102), (1, 103), (2, 103), (1, 104), (2, 104)]
    assert releases(actions) == [(105, True), (106, False)]


def test_records_round_the_circle_drop_the_beam_record():
    aligner = Aligner()
    actions = feed(aligner, [(1, 0x60000010, GOOD), (2, 0xC0000010, GOOD), (0, 0x00000010, GOOD)])
    assert drops(actions) == [(0, 0x00000010, "behind", [(0x00000010, DROP_BEHIND)])]

    # The beam steps to just behind B, which leaves element A behind both
    # and so the oldest
    actions = feed(aligner, [(0, 0xC0000000, GOOD), (0, 0xC0000001, GOOD)])
    assert drops(actions)[0] == (1, 0x60000010, "behind", [(0x60000010, DROP_BEHIND)])
