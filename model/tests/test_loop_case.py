# ============================================================================
# test_loop_case.py  Loop case generation, beamformer rule and h table
# ============================================================================
import json
import random

import numpy as np
import pytest

from model import gen_case, solver
from model.corrector import corrected_weight
from model.gen_case import read_words
from model.lane import decode_frames, split_words
from model.loop_case import (BEAMS, CHANNELS, PORTS, complete_loop, complex_weights, corrected_weights,
                             expected_sums, form_beams, unpack_pairs, LoopCase)
from model.scenario import Case, ScenarioError, complete
from model.sums import correlator_sums

LOOP = {"weight_latency": 6, "base_seed": 31, "reference": [4, 9],
        "drift": [{"channel": 1, "port": 7, "gain_db_per_integration": 1.0, "phase_deg_per_integration": 10.0}],
        "source": {"seed": 12}}
SCENARIO = {"samples": 700, "length": 300, "seed": 2, "loop": LOOP}


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    directory = tmp_path_factory.mktemp("loop_case")
    source = directory / "case.json"
    source.write_text(json.dumps(SCENARIO))
    assert gen_case.main([str(source), str(directory / "out")]) == 0
    return directory / "out", Case(SCENARIO)


def test_gen_case_writes_the_loop_files(written):
    outdir, case = written
    description = json.loads((outdir / "loop.json").read_text())
    assert description == {"weight_latency": 6, "gain_shift": 3, "table_shift": case.loop.table_shift,
                           "reference": [4, 9], "length": 300}
    scenario = json.loads((outdir / "scenario.json").read_text())
    assert (scenario["reference_x"], scenario["reference_y"]) == (4, 9)
    for number in range(2):
        words = read_words(outdir / ("base_set%d.hex" % number), 8)
        assert len(words) == 54144
        assert np.array_equal(unpack_pairs(words).reshape(CHANNELS, BEAMS, PORTS, 2), case.loop.base[number])
    table = read_words(outdir / "h_table.hex", 8)
    assert len(table) == 752
    assert np.array_equal(unpack_pairs(table).reshape(CHANNELS, PORTS, 2), case.loop.table)

    # The reference beams are the same in both sets, the others are not
    base = case.loop.base
    assert np.array_equal(base[0][:, [4, 9]], base[1][:, [4, 9]])
    assert not np.array_equal(base[0][:, 0], base[1][:, 0])
    assert not base[0][:, 4, 94:].any() and not base[0][:, 9, :94].any()


def test_rotated_reference_base_set():
    case = Case(dict(SCENARIO, samples=10, loop=dict(LOOP, base_set1="rotated_reference")))
    base = case.loop.base
    assert np.array_equal(base[0], Case(dict(SCENARIO, samples=10)).loop.base[0])
    others = [beam for beam in range(BEAMS) if beam not in (4, 9)]
    assert np.array_equal(base[1][:, others], base[0][:, others])
    assert np.array_equal(base[1][:, [4, 9], :, 0], -base[0][:, [4, 9], :, 1])
    assert np.array_equal(base[1][:, [4, 9], :, 1], base[0][:, [4, 9], :, 0])
    assert base[0][:, [4, 9]].any()
    assert case.loop.description()["base_set1"] == "rotated_reference"
    with pytest.raises(ScenarioError):
        complete({"samples": 10, "loop": dict(LOOP, base_set1="rotated")})


def test_beams_stay_well_inside_eight_bits(written):
    outdir, case = written
    frames = read_words(outdir / "beam.frames.hex", 4).reshape(700, 4, 76)
    _, numbers, crc_ok, payload = decode_frames(frames)
    assert crc_ok.all() and list(numbers[:3, 0]) == [1000, 1001, 1002]
    real, imag = split_words(payload)
    assert max(np.abs(real).max(), np.abs(imag).max()) < 100
    power = (real ** 2 + imag ** 2).mean(axis=0)
    assert 300 < power[:, 4].mean() < 500 and 300 < power[:, 9].mean() < 500

    # The placeholder beams follow the rule with base set 0
    element_real = np.concatenate([case.parts["elem_a"][0], case.parts["elem_b"][0]], axis=-1)
    element_imag = np.concatenate([case.parts["elem_a"][1], case.parts["elem_b"][1]], axis=-1)
    for channel in range(CHANNELS):
        beam_real, beam_imag = form_beams(case.loop.base[0, channel], element_real[:, channel],
                                          element_imag[:, channel])
        assert np.array_equal(beam_real, real[:, channel]) and np.array_equal(beam_imag, imag[:, channel])


def test_drift_steps_each_integration(written):
    _, case = written
    loop = LoopCase(dict(case.loop.settings, drift=[]), 300)
    drifted = [np.array(part, dtype=float) for part in case.loop.elements(0, 700)]
    plain = [np.array(part, dtype=float) for part in loop.elements(0, 700)]
    for steps, rows in ((0, slice(0, 300)), (1, slice(300, 600)), (2, slice(600, 700))):
        with_drift = drifted[0][rows, 1, 7] + 1j * drifted[1][rows, 1, 7]
        without = plain[0][rows, 1, 7] + 1j * plain[1][rows, 1, 7]
        ratio = np.vdot(without, with_drift) / np.vdot(without, without)
        expected = 10 ** (steps / 20.0) * np.exp(1j * np.radians(10.0 * steps))
        assert abs(ratio - expected) < 0.02
        assert np.array_equal(drifted[0][rows, 1, 8], plain[0][rows, 1, 8])


def test_h_gives_unit_gain_from_the_expected_sums(written):
    _, case = written
    loop = case.loop
    weights = complex_weights(loop.base[0][:, list(loop.reference)])
    source = loop.settings["source"]
    correlation, power = expected_sums(weights, loop.response, source["source_power"], source["noise_power"])
    worst = 0
    for channel in range(CHANNELS):
        for port in range(PORTS):
            sums = (int(round(correlation[channel, port].real * 2963)),
                    int(round(correlation[channel, port].imag * 2963)))
            total = int(round(power[channel, port // 94] * 2963))
            estimate = solver.gain_estimate(sums, tuple(int(value) for value in loop.table[channel, port]),
                                            total, loop.table_shift)
            worst = max(worst, abs(estimate[0] - solver.GAIN_ONE), abs(estimate[1]))
    assert worst <= 2


def test_h_gives_unit_gain_from_quantized_samples():
    loop = LoopCase(complete_loop({"weight_latency": 0, "base_seed": 8}, 0, 1), 2963)
    real, imag = loop.elements(0, 2963)
    estimates = []
    for polarization, beam in enumerate(loop.reference):
        beam_real, beam_imag = form_beams(loop.base[0, 0, beam][None], real[:, 0], imag[:, 0])
        ports = slice(94 * polarization, 94 * (polarization + 1))
        correlations, total = correlator_sums(real[:, 0, ports], imag[:, 0, ports], beam_real[:, 0], beam_imag[:, 0])
        for port, value in enumerate(correlations):
            estimate = solver.gain_estimate(tuple(int(part) for part in value),
                                            tuple(int(part) for part in loop.table[0, 94 * polarization + port]),
                                            total, loop.table_shift)
            estimates.append(complex(*estimate) / solver.GAIN_ONE)
    estimates = np.array(estimates)
    assert abs(np.mean(estimates) - 1) < 0.02
    assert np.std(estimates) < 0.1


def test_beam_rule_rounds_ties_away_and_saturates():
    weights = np.zeros((3, PORTS, 2), dtype=np.int64)
    weights[0, 0] = (1 << 14, 0)
    weights[1, 0] = (-(1 << 14), 0)
    weights[2, :] = (32767, 32767)
    real = np.zeros((2, PORTS), dtype=np.int64)
    imag = np.zeros((2, PORTS), dtype=np.int64)
    real[0, 0], imag[0, 0] = 1, -3
    real[1], imag[1] = 127, -128
    beam_real, beam_imag = form_beams(weights, real, imag)
    assert (beam_real[0, 0], beam_imag[0, 0]) == (1, -2)
    assert (beam_real[0, 1], beam_imag[0, 1]) == (-1, 2)
    assert (beam_real[1, 2], beam_imag[1, 2]) == (127, -128)


def test_corrected_weights_match_the_corrector():
    generator = random.Random(5)
    base = np.array([[[[generator.randint(-32768, 32767), generator.randint(-32768, 32767)]
                       for _ in range(3)] for _ in range(2)] for _ in range(2)], dtype=np.int64)
    corrections = np.array([[[generator.randint(-(1 << 17), (1 << 17) - 1) for _ in range(2)]
                             for _ in range(3)] for _ in range(2)], dtype=np.int64)
    corrections[0, 0] = (1 << 14, 0)
    result = corrected_weights(base, corrections)
    for channel in range(2):
        for beam in range(2):
            for port in range(3):
                assert tuple(result[channel, beam, port]) == corrected_weight(
                    tuple(int(v) for v in base[channel, beam, port]), tuple(int(v) for v in corrections[channel, port]))
    assert np.array_equal(result[0, :, 0], base[0, :, 0])


def test_scenario_rejects_bad_loops():
    for loop in ({"base_seed": 1}, {"weight_latency": 1}, dict(LOOP, reference=[3, 3]),
                 dict(LOOP, colour=1), dict(LOOP, source={"seed": 1, "hue": 2}),
                 dict(LOOP, drift=[{"channel": 4, "port": 0, "gain_db_per_integration": 0,
                                    "phase_deg_per_integration": 0}]),
                 dict(LOOP, gain_shift=16)):
        with pytest.raises(ScenarioError):
            complete({"samples": 10, "loop": loop})
    with pytest.raises(ScenarioError):
        complete({"samples": 10, "reference_x": 2, "loop": LOOP})
    with pytest.raises(ScenarioError):
        complete({"samples": 10, "loop": LOOP, "events": [{"type": "step", "link": "all", "sample": 3, "delta": 1}]})
