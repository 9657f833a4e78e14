# ============================================================================
# test_receiver.py  Frame-level receive side on small scenarios
# ============================================================================
from model.emulate import closed_integrations
from model.integration import AFTER_RESET, DROP_BEHIND, DROP_CRC, GOOD, SHORT
from model.receiver import FIFO_WORDS, simulate
from model.scenario import Case


def test_clean_run_releases_every_sample():
    case = Case({"samples": 40, "length": 10})
    timeline = simulate(case)
    assert [release.sample for release in timeline.releases] == list(range(1000, 1040))
    assert all(release.slots == (slot, slot, slot) for slot, release in enumerate(timeline.releases))
    assert not timeline.charges and not timeline.windows
    statuses = [integration.status for integration in closed_integrations(case, timeline)]
    assert statuses == [AFTER_RESET, GOOD, GOOD]


def test_crc_error_marks_the_integration_of_its_sample():
    case = Case({"samples": 40, "length": 10, "first_sample": 5,
                 "events": [{"type": "crc_error", "link": "elem_b", "sample": 20, "lane": 1}]})
    timeline = simulate(case)
    assert 25 not in [release.sample for release in timeline.releases]
    reasons = sorted((charge.sample, charge.reason, charge.link) for charge in timeline.charges)
    assert reasons == [(25, "bad", 2), (25, "behind", 0), (25, "behind", 1)]

    # The drops happen while [15, 25) is open and are charged to 25, which
    # marks the next integration
    integrations = closed_integrations(case, timeline)
    assert [item.first_sample for item in integrations] == [5, 15, 25]
    assert [item.status for item in integrations] == [AFTER_RESET, GOOD, DROP_CRC | SHORT | DROP_BEHIND]


def test_beam_lag_stays_within_the_link_fifo():
    case = Case({"samples": 30, "length": 10, "beam_lag_ns": 10000,
                 "ppm": {"beam": -300, "elem_a": 300, "sample_clock": 100}})
    timeline = simulate(case)
    assert len(timeline.releases) == 30 and not timeline.charges

    # Beam, element A, element B, as section 4.3 gives them
    assert FIFO_WORDS == (512, 1024, 1024)


def test_step_and_clock_stop_open_windows():
    case = Case({"samples": 400, "length": 50, "events": [
        {"type": "step", "link": "all", "sample": 100, "delta": 7},
        {"type": "clock_stop", "link": "beam", "from_sample": 250, "to_sample": 260}]})
    timeline = simulate(case)
    samples = [release.sample for release in timeline.releases]
    assert 1099 in samples and 1100 not in samples and 1107 in samples
    assert [window.kind for window in timeline.windows] == ["step", "clock_stop"]
    step = next(release for release in timeline.releases if release.sample == 1107)
    assert step.step and step.slots == (100, 100, 100)

    # While the beam link is stopped, both element FIFOs fill and overflow
    assert any(charge.flags & 0x10 for charge in timeline.charges)
    assert all(not 250 <= release.slots[0] <= 260 for release in timeline.releases)


def test_sync_word_errors():
    # One bit in error costs that frame as a CRC error on its lane
    case = Case({"samples": 40, "length": 10})
    case.frames["elem_a"][20, 2, 0] ^= 0x0100
    timeline = simulate(case)
    assert 1020 not in [release.sample for release in timeline.releases]
    assert len(timeline.releases) == 39 and not timeline.windows
    reasons = sorted((charge.sample, charge.reason, charge.link) for charge in timeline.charges)
    assert reasons == [(1020, "bad", 1), (1020, "behind", 0), (1020, "behind", 2)]
    assert next(charge for charge in timeline.charges if charge.reason == "bad").flags == DROP_CRC

    # Two bits in error drop the lane's lock, and the link writes no record
    # until the lane has locked again four frames later
    case = Case({"samples": 40, "length": 10})
    case.frames["elem_a"][20, 2, 0] ^= 0x0101
    timeline = simulate(case)
    samples = [release.sample for release in timeline.releases]
    assert samples == list(range(1000, 1020)) + list(range(1024, 1040))
    assert [(window.kind, window.link, window.hole_slot) for window in timeline.windows] == [("sync_error", 1, 20)]
