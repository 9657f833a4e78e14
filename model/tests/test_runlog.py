# ============================================================================
# test_runlog.py  Reset and host logs, configuration tags and settings
# ============================================================================
import numpy as np
import pytest

from model.runlog import (ConfigurationTracker, HostActions, HostResponse, RunLogError, TableBanks,
                          match_host_log, next_tag, read_host_log, read_resets, run_resets)
from model.scenario import Case

TICK = 3.375e-6
REFERENCE = (0, 1)


def test_reads_the_reset_log(tmp_path):
    path = tmp_path / "resets.log"
    path.write_text("reset solver 4478007301.0 4498015301.0\n\nreset eth_tx 500000000 500008184\n")
    resets = read_resets(path, 400e-6)
    assert [(reset.domain, round(reset.start * 1e6, 3), round(reset.end * 1e6, 3)) for reset in resets] == \
        [("solver", 4078.007, 4098.015), ("eth_tx", 100.0, 100.008)]
    # The PHY drops the frames on the pins, as an Ethernet transmit reset does
    path.write_text("reset phy 2500000000 19277000000\n")
    assert [(reset.domain, round(reset.start * 1e6, 3)) for reset in read_resets(path, 400e-6)] == \
        [("eth_tx", 2100.0)]
    for bad in ("reset solver 12\n", "reset gpu 1 2\n", "reset core 5 2\n", "set 1 2 3\n"):
        path.write_text(bad)
        with pytest.raises(RunLogError):
            read_resets(path, 0.0)


def test_matches_the_reset_log_with_the_scenario(tmp_path):
    case = Case({"samples": 100, "events": [{"type": "core_reset", "sample": 50},
                                            {"type": "domain_reset", "domain": "sdram", "sample": 20,
                                             "hold_us": 3}]})
    # A board reset before slot 0 is the power-up one and is left out
    (tmp_path / "resets.log").write_text("reset board 0 2000000\nreset sdram 468000000 471000000\n"
                                         "reset core 569000000 569000000\n")
    resets, logged = run_resets(case, str(tmp_path), TICK, 400e-6)
    assert logged and [reset.domain for reset in resets] == ["sdram", "core"]
    (tmp_path / "resets.log").write_text("reset sdram 468000000 471000000\n")
    with pytest.raises(RunLogError, match="0 core resets"):
        run_resets(case, str(tmp_path), TICK, 400e-6)
    (tmp_path / "resets.log").write_text("reset core 569000000 569000000\n")
    with pytest.raises(RunLogError, match="fewer sdram resets"):
        run_resets(case, str(tmp_path), TICK, 400e-6)
    (tmp_path / "resets.log").unlink()
    with pytest.raises(RunLogError, match="missing"):
        run_resets(case, str(tmp_path), TICK, 400e-6)


def test_matches_host_responses_with_the_requests(tmp_path):
    case = Case({"samples": 100, "events": [
        {"type": "host", "sample": 10, "writes": [{"address": 0x1000, "words": list(range(70))}], "commit": True},
        {"type": "host", "sample": 20, "writes": [{"address": 0x24, "words": [0x0302]}]}]})
    path = tmp_path / "host.log"
    path.write_text("write 1000 64 0 440000000\nwrite 1000 64 0 441000000\nwrite 1100 3 2 442000000\n"
                    "commit 443000000\nwrite 0024 1 0 470000000\n")
    actions = match_host_log(case, read_host_log(path, 400e-6), TICK)
    assert len(actions.writes) == 64 + 3 + 1 and actions.writes[66] == (pytest.approx(42e-6), 0x1108, 66)
    assert actions.commits == [pytest.approx(43e-6)] and len(actions.refused) == 1

    # A refusal logged with the request's own count executed nothing
    path.write_text("write 1000 64 2 440000000\nwrite 1100 6 2 442000000\ncommit 443000000\n"
                    "write 0024 1 0 470000000\n")
    actions = match_host_log(case, read_host_log(path, 400e-6), TICK)
    assert [write[1] for write in actions.writes] == [0x24] and len(actions.refused) == 2

    for text in ("write 1000 64 0 440000000\ncommit 443000000\n",
                 "write 1000 64 0 440000000\nwrite 1100 6 0 442000000\nwrite 0028 1 0 1\n",
                 "write 1000 65 0 440000000\n", "write 1000 x 0 1\n"):
        path.write_text(text)
        with pytest.raises(RunLogError):
            match_host_log(case, read_host_log(path, 400e-6), TICK)


def table_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def test_h_banks_copy_the_table_in_force_at_each_commit():
    banks = TableBanks()
    banks.write(3, table_word(100, -5))
    banks.commit()
    assert tuple(banks.table()[0, 3]) == (100, -5)

    # An edit of one word keeps the rest of the table in force
    banks.write(4, table_word(-7, 7))
    banks.commit()
    assert tuple(banks.table()[0, 3]) == (100, -5) and tuple(banks.table()[0, 4]) == (-7, 7)

    # A core reset returns bank 0 to force and clears neither bank
    banks.core_reset()
    banks.write(5, table_word(1, 2))
    banks.commit()
    assert [tuple(banks.table()[0, index]) for index in (3, 4, 5)] == [(100, -5), (-7, 7), (1, 2)]

    # After an odd number of commits the reset copies bank 0 over the shadow
    banks = TableBanks()
    banks.write(3, table_word(100, -5))
    banks.commit()
    banks.write(4, table_word(-7, 7))
    banks.core_reset()
    assert tuple(banks.table()[0, 4]) == (-7, 7) and tuple(banks.banks[1, 4]) == (-7, 7)


def tracker(writes=(), commits=(), resets=()):
    actions = HostActions(writes=list(writes), commits=list(commits))
    return ConfigurationTracker(REFERENCE, actions, list(resets))


def test_a_commit_takes_effect_at_the_next_opening_with_its_settings():
    follow = tracker(writes=[(1.0e-3, 0x24, 0x0504), (1.0e-3, 0x28, 0x0205), (1.0e-3, 0x2C, 1),
                             (1.0e-3, 0x1000 + 4 * 200, table_word(9, 8))], commits=[1.1e-3])
    assert follow.observe(0.5e-3, 0).good
    outcome = follow.observe(1.5e-3, 1)
    assert outcome.good and outcome.settings.reference == (4, 5)
    assert (outcome.settings.gain_shift, outcome.settings.table_shift, outcome.settings.weight_set) == (5, 2, 1)
    assert tuple(outcome.settings.table[1, 12]) == (9, 8)
    assert follow.observe(2.5e-3, 1).good

    # The same dumps, the tag not stepping where it must
    follow = tracker(commits=[1.1e-3])
    assert not follow.observe(1.5e-3, 0).good
    assert follow.observe(2.5e-3, 1).good


def test_a_commit_near_an_opening_may_take_effect_there_or_at_the_next():
    for tag, next_tag in ((1, 1), (0, 1)):
        follow = tracker(commits=[1.5e-3 - 3e-6])
        assert follow.observe(1.5e-3, tag).good and follow.observe(2.5e-3, next_tag).good
    follow = tracker(commits=[1.5e-3 + 3e-6])
    assert follow.observe(1.5e-3, 1).good
    follow = tracker(commits=[1.5e-3 + 8e-6])
    outcome = follow.observe(1.5e-3, 1)
    assert not outcome.good and outcome.expected == "0"


def test_commits_before_one_opening_count_once_and_a_reset_clears_them():
    follow = tracker(commits=[1.1e-3, 1.2e-3])
    assert follow.observe(1.5e-3, 1).good and not follow.observe(2.5e-3, 2).good

    follow = tracker(writes=[(1.0e-3, 0x24, 0x0504)], commits=[1.1e-3, 2.1e-3], resets=[2.2e-3])
    assert follow.observe(1.5e-3, 1).good
    outcome = follow.observe(2.5e-3, 0)
    assert outcome.good and outcome.settings.reference == REFERENCE


def test_the_tag_goes_from_65535_to_1():
    assert [next_tag(tag) for tag in (0, 1, 65534, 65535)] == [1, 2, 65535, 1]

    # A tracker that has followed 65,535 commits expects 1 at the next, never 0
    follow = tracker(commits=[1.1e-3, 2.1e-3])
    follow.tag = 65534
    assert follow.observe(1.5e-3, 65535).good
    outcome = follow.observe(2.5e-3, 0)
    assert not outcome.good and outcome.expected == "1"
    follow = tracker(commits=[1.1e-3, 2.1e-3])
    follow.tag = 65534
    assert follow.observe(1.5e-3, 65535).good and follow.observe(2.5e-3, 1).good


def test_the_testbench_commit_of_a_loop_case_is_taken_once():
    case = Case({"samples": 10, "loop": {"weight_latency": 4, "base_seed": 3}})
    follow = ConfigurationTracker(REFERENCE, HostActions(), [], case.loop)
    assert follow.observe(0.5e-3, 0).good
    outcome = follow.observe(1.5e-3, 1)
    assert outcome.good and np.array_equal(outcome.settings.table, case.loop.table)
    assert outcome.settings.gain_shift == 3 and outcome.settings.table_shift == case.loop.table_shift
    assert not follow.observe(2.5e-3, 2).good


def test_responses_repeated_for_one_request_count_once(tmp_path):
    case = Case({"samples": 100, "events": [{"type": "host", "sample": 10, "commit": True},
                                            {"type": "host", "sample": 30, "commit": True}]})
    responses = [HostResponse(1, "commit", 35e-6), HostResponse(2, "commit", 36e-6), HostResponse(3, "commit", 105e-6)]
    assert len(match_host_log(case, responses, TICK).commits) == 2
