# ============================================================================
# test_gen_case.py  Stimulus directory written from a small scenario
# ============================================================================
import json

import numpy as np

from model import gen_case
from model.lane import decode_frames, split_words

SCENARIO = {
    "samples": 12,
    "first_sample": 0xFFFFFFFA,
    "seed": 4,
    "beam_lag_ns": 2500,
    "ppm": {"beam": 150, "board": -20.5},
    "skew_bits": {"elem_b": [0, 1.5, 32, 3]},
    "events": [
        {"type": "crc_error", "link": "elem_a", "sample": 2, "lane": 3, "word": 93, "bit": 15},
        {"type": "sample_number_error", "link": "beam", "sample": 3, "value": 77, "lanes": [1], "fix_crc": True},
        {"type": "stall", "link": "elem_b", "sample": 4, "words": 9},
        {"type": "skip", "link": "beam", "sample": 5},
        {"type": "clock_stop", "link": "elem_b", "from_sample": 6, "to_sample": 8, "mid_frame": True},
        {"type": "step", "link": "all", "sample": 9, "delta": 100},
        {"type": "core_reset", "sample": 1},
        {"type": "eth_reset", "from_sample": 2, "to_sample": 4},
        {"type": "rx_reset", "link": "elem_a", "sample": 10},
        {"type": "board_reset", "sample": 11},
    ],
}


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_gen_case_writes_the_stimulus(tmp_path):
    source = tmp_path / "case.json"
    source.write_text(json.dumps(SCENARIO))
    outdir = tmp_path / "out"
    assert gen_case.main([str(source), str(outdir)]) == 0

    scenario = json.loads((outdir / "scenario.json").read_text())
    assert scenario["length"] == 300 and scenario["reference_y"] == 1
    assert scenario["ppm"]["elem_a"] == 0 and scenario["skew_bits"]["beam"] == [0, 0, 0, 0]
    assert scenario["events"][1]["fix_crc"] is True and scenario["events"][0]["word"] == 93

    frames = {}
    for link, payload in (("beam", 72), ("elem_a", 94), ("elem_b", 94)):
        words = read_hex(outdir / ("%s.frames.hex" % link))
        assert len(words) == 12 * 4 * (payload + 4)
        frames[link] = np.array(words, dtype=np.uint16).reshape(12, 4, payload + 4)
        _, numbers, crc_ok, data = decode_frames(frames[link])
        expected = [(0xFFFFFFFA + slot + (100 if slot >= 9 else 0)) & 0xFFFFFFFF for slot in range(12)]
        if link == "beam":
            expected[3] = 77
        assert list(numbers[:, 1]) == expected
        real, imag = split_words(data)
        assert real.min() >= -128 and real.max() <= 127 and imag.min() >= -128

    _, _, crc_ok, _ = decode_frames(frames["elem_a"])
    assert crc_ok.sum() == 47 and not crc_ok[2, 3]
    _, numbers, crc_ok, _ = decode_frames(frames["beam"])
    assert crc_ok.all() and numbers[3, 0] != numbers[3, 1]

    assert read_hex(outdir / "beam.control.hex")[5] == 1 << 16
    control_b = read_hex(outdir / "elem_b.control.hex")
    assert control_b[4] == 9 and control_b[6] == 1 << 18 and control_b[7:9] == [1 << 17, 1 << 17]
    assert control_b[9] == 0
    events = read_hex(outdir / "events.hex")
    assert events == [0, 1, 2, 2, 2, 0, 0, 0, 0, 0, 1 << 3, 1 << 5]

    arguments = (outdir / "case.args").read_text().split()
    assert arguments[:3] == ["+samples=12", "+lag_ps=2500000", "+ppm_beam=150"]
    assert "+ppm_board=-20.5" in arguments
    assert "+skew_elem_b_1_fs=2678571" in arguments and "+skew_elem_b_2_fs=57142857" in arguments
    assert len(arguments) == 7 + 12


def test_gen_case_rejects_a_bad_scenario(tmp_path):
    source = tmp_path / "case.json"
    for scenario in ({"length": 300}, {"samples": 10, "beam_lag_ns": 20000},
                     {"samples": 10, "events": [{"type": "skip", "link": "beam", "sample": 10}]},
                     {"samples": 10, "events": [{"type": "flood", "sample": 1}]},
                     {"samples": 10, "colour": 1}):
        source.write_text(json.dumps(scenario))
        assert gen_case.main([str(source), str(tmp_path / "out")]) == 2
    assert gen_case.main([str(tmp_path / "missing.json"), str(tmp_path / "out")]) == 2
