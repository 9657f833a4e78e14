# ============================================================================
# test_gen_case.py  Stimulus directory written from a small scenario
# ============================================================================
import json

import numpy as np

from model import gen_case
from model.lane import decode_frames, split_words
from model.scenario import Case

SCENARIO = {
    "samples": 12,
    "first_sample": 0xFFFFFFFA,
    "seed": 4,
    "beam_lag_ns": 2500,
    "ppm": {"beam": 150, "board": -20.5, "rxc": 80},
    "skew_bits": {"elem_b": [0, 1.5, 32, 3]},
    "events": [
        {"type": "crc_error", "link": "elem_a", "sample": 2, "lane": 3, "word": 93, "bit": 15},
        {"type": "sample_number_error", "link": "beam", "sample": 3, "value": 77, "lanes": [1], "fix_crc": True},
        {"type": "stall", "link": "elem_b", "sample": 4, "words": 9},
        {"type": "skip", "link": "beam", "sample": 5},
        {"type": "clock_stop", "link": "elem_b", "from_sample": 6, "to_sample": 8, "mid_frame": True},
        {"type": "step", "link": "all", "sample": 9, "delta": 100},
        {"type": "core_reset", "sample": 1},
        {"type": "eth_reset", "from_sample": 2},
        {"type": "rx_reset", "link": "elem_a", "sample": 10},
        {"type": "board_reset", "sample": 11},
        {"type": "sync_error", "link": "beam", "sample": 7, "lane": 2, "bit": 5},
        {"type": "domain_reset", "domain": "solver", "sample": 3, "hold_us": 20},
        {"type": "domain_reset", "domain": "eth_rx", "sample": 3},
        {"type": "domain_reset", "domain": "tx_link", "sample": 4, "hold_us": 2.5},
        {"type": "host", "sample": 6, "writes": [{"address": 0x1000 + 4 * 680, "words": list(range(70))},
                                                 {"address": 0x2C, "words": [1]}], "commit": True},
        {"type": "host", "sample": 5, "writes": [{"address": 0x24, "words": [0x0302]}]},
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
    assert frames["beam"][7, 2, 0] == 0x1ACF ^ (1 << 5) and frames["beam"][7, 1, 0] == 0x1ACF

    assert read_hex(outdir / "beam.control.hex")[5] == 1 << 16
    control_b = read_hex(outdir / "elem_b.control.hex")
    assert control_b[4] == 9 and control_b[6] == 1 << 18 and control_b[7:9] == [1 << 17, 1 << 17]
    assert control_b[9] == 0
    events = read_hex(outdir / "events.hex")
    assert events == [0, 1, 1 << 10, (1 << 6) | (1 << 9), 1 << 8, 0, 0, 0, 0, 0, 1 << 3, 1 << 5]
    assert (outdir / "reset_hold.txt").read_text() == "2 eth_tx 0\n3 solver 20\n3 eth_rx 0\n4 tx_link 2.5\n"
    actions = (outdir / "host_actions.txt").read_text().splitlines()
    assert actions[0] == "5 write 0024 00000302"
    assert actions[1] == "6 write 1aa0 " + " ".join("%08x" % word for word in range(70))
    assert actions[2:] == ["6 write 002c 00000001", "6 commit"]
    requests = Case(scenario).host_requests()
    assert [(slot, kind, address, len(words or [])) for slot, kind, address, words in requests] == [
        (5, "write", 0x24, 1), (6, "write", 0x1AA0, 64), (6, "write", 0x1BA0, 6), (6, "write", 0x2C, 1),
        (6, "commit", None, 0)]

    arguments = (outdir / "case.args").read_text().split()
    assert arguments[:3] == ["+samples=12", "+lag_ps=2500000", "+ppm_beam=150"]
    assert "+ppm_board=-20.5" in arguments and "+ppm_rxc=80" in arguments
    assert "+skew_elem_b_1_fs=2678571" in arguments and "+skew_elem_b_2_fs=57142857" in arguments
    assert len(arguments) == 8 + 12


def test_gen_case_rejects_a_bad_scenario(tmp_path):
    source = tmp_path / "case.json"
    solver = {"type": "domain_reset", "domain": "solver", "sample": 2, "hold_us": 5}
    for events in ([{"type": "skip", "link": "beam", "sample": 10}], [{"type": "flood", "sample": 1}],
                   [{"type": "eth_reset", "from_sample": 2, "to_sample": 4}],
                   [{"type": "sync_error", "link": "beam", "sample": 2, "lane": 4, "bit": 0}],
                   [{"type": "domain_reset", "domain": "core", "sample": 2}],
                   [{"type": "domain_reset", "domain": "sdram", "sample": 2}],
                   [solver, dict(solver, hold_us=9)],
                   [{"type": "host", "sample": 1}],
                   [{"type": "host", "sample": 1, "writes": [{"address": 0x20, "words": [3000]}]}],
                   [{"type": "host", "sample": 1, "writes": [{"address": 0x2C, "words": [1, 2]}]}],
                   [{"type": "host", "sample": 1, "writes": [{"address": 0x1BBC, "words": [1, 2]}]}],
                   [{"type": "host", "sample": 1, "writes": [{"address": 0x1002, "words": [1]}]}],
                   [{"type": "host", "sample": 1, "writes": [], "commit": 1}]):
        source.write_text(json.dumps({"samples": 10, "events": events}))
        assert gen_case.main([str(source), str(tmp_path / "out")]) == 2, events
    for scenario in ({"length": 300}, {"samples": 10, "beam_lag_ns": 20000}, {"samples": 10, "colour": 1},
                     {"samples": 10, "ppm": {"rxc": 2000}}):
        source.write_text(json.dumps(scenario))
        assert gen_case.main([str(source), str(tmp_path / "out")]) == 2
    assert gen_case.main([str(tmp_path / "missing.json"), str(tmp_path / "out")]) == 2


def test_skip_of_several_frames(tmp_path):
    case = Case({"samples": 12, "events": [{"type": "skip", "link": "elem_b", "sample": 4, "frames": 6}]})
    assert [slot for slot in range(12) if case.control["elem_b"][slot] & (1 << 16)] == list(range(4, 10))
    assert not case.control["beam"].any() and not case.control["elem_a"].any()

    source = tmp_path / "case.json"
    for frames in (0, 9, 1.5):
        source.write_text(json.dumps({"samples": 12, "events": [
            {"type": "skip", "link": "elem_b", "sample": 4, "frames": frames}]}))
        assert gen_case.main([str(source), str(tmp_path / "out")]) == 2, frames
