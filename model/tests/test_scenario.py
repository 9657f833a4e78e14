# ============================================================================
# test_scenario.py  Element link lags of a scenario
# ============================================================================
import pytest

from model.receiver import sender_schedule
from model.scenario import Case, ScenarioError, complete


def test_element_lags_default_to_zero():
    scenario = complete({"samples": 10})
    assert scenario["element_lag_ns"] == {"elem_a": 0, "elem_b": 0}
    assert "+lag_elem" not in Case({"samples": 10}).plusargs()


@pytest.mark.parametrize("beam, elem_a, elem_b", [
    (10000, 0, 10000),
    (10000, 10000, 0),
    (9500, 0, 0),
    (0, 0, 0),
    (2500.5, 2500.5, 1000),
])
def test_lags_within_the_sender_timing_are_accepted(beam, elem_a, elem_b):
    scenario = complete({"samples": 10, "beam_lag_ns": beam, "element_lag_ns": {"elem_a": elem_a, "elem_b": elem_b}})
    assert scenario["element_lag_ns"] == {"elem_a": elem_a, "elem_b": elem_b}


@pytest.mark.parametrize("fields", [
    {"beam_lag_ns": 1000, "element_lag_ns": {"elem_a": 1500}},
    {"beam_lag_ns": 10000, "element_lag_ns": {"elem_b": 10000.5}},
    {"beam_lag_ns": 10000, "element_lag_ns": {"elem_a": -1}},
    {"beam_lag_ns": 0, "element_lag_ns": {"elem_b": 1}},
    {"element_lag_ns": {"elem_a": 20000, "elem_b": 0}},
    {"element_lag_ns": {"beam": 0}},
    {"element_lag_ns": {"elem_a": "0"}},
    {"element_lag_ns": [0, 0]},
])
def test_lags_outside_the_sender_timing_are_refused(fields):
    with pytest.raises(ScenarioError):
        complete(dict({"samples": 10}, **fields))


def test_element_lag_reaches_the_plusargs_and_the_schedule():
    case = Case({"samples": 20, "beam_lag_ns": 10000, "element_lag_ns": {"elem_a": 0, "elem_b": 10000}})
    arguments = case.plusargs().split()
    assert "+lag_ps=10000000" in arguments and "+lag_elem_b_ps=10000000" in arguments
    assert not any(argument.startswith("+lag_elem_a_ps") for argument in arguments)

    # Element B and the beam start together, 10 us after element A
    finish = {link: [time for _, time, _ in sender_schedule(case, link)] for link in ("beam", "elem_a", "elem_b")}
    assert len(finish["elem_a"]) == len(finish["elem_b"]) == 20
    assert all(9.9e-6 < b - a < 10.1e-6 for a, b in zip(finish["elem_a"], finish["elem_b"]))
