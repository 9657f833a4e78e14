# ============================================================================
# test_check_dump.py  Dump checker on dumps from the model's own encoder
# ============================================================================
import json
import shutil

import pytest

from model import check_dump
from model.dump import FLAG_CUT, FLAG_LAST, Network, dump_packet, parse_frame
from model.emulate import TICK0_S, closed_integrations, device_view, emulate, write_dump, write_emulated_weight_log
from model.gen_case import generate
from model.integration import TIME_SAMPLE_S
from model.receiver import simulate
from model.scenario import Case
from model.settle import AcceptedSet, SettledRule, power_up_time, startup_seconds, write_weight_log

NETWORK = Network()


def write_case(directory, scenario, view=None):
    case = Case(scenario)
    generate(case, str(directory))
    frames = emulate(case, view=view)
    path = directory / "dump.txt"
    write_dump(str(path), frames)
    write_emulated_weight_log(str(directory / "weight_receiver.log"), case, view)
    return path, path.read_text().splitlines()


def rewrite(line, edit):
    time, data = line.split()
    packet = parse_frame(bytes.fromhex(data), NETWORK)
    header, words = packet.header, packet.words.copy()
    edit(header, words)
    return "%s %s" % (time, dump_packet(header, words, NETWORK, packet.identification).hex())


def run(directory, lines, capsys=None):
    path = directory / "edited.txt"
    path.write_text("\n".join(lines) + "\n")
    code = check_dump.main([str(directory), str(path)])
    return code, capsys.readouterr().out if capsys else ""


@pytest.fixture(scope="module")
def clean(tmp_path_factory):
    directory = tmp_path_factory.mktemp("clean")
    path, lines = write_case(directory, {"samples": 1000, "length": 300, "seed": 9,
                                         "events": [{"type": "crc_error", "link": "elem_a",
                                                     "sample": 650, "lane": 0}]})
    return directory, lines


def test_accepts_the_model_dump(clean, capsys):
    directory, lines = clean
    assert len(lines) == 3 * 92
    assert check_dump.main([str(directory), str(directory / "dump.txt")]) == 0
    assert capsys.readouterr().out.strip().splitlines()[-1] == "check_dump: 276 passed, 0 failed"


def test_rejects_one_corrupted_word(clean, capsys):
    directory, lines = clean

    def edit(header, words):
        words[17, 1] += 1

    code, out = run(directory, lines[:100] + [rewrite(lines[100], edit)] + lines[101:], capsys)
    assert code == 1
    assert "channel 0 packet 8: 1 words differ, first stream word 1041" in out
    assert out.strip().splitlines()[-1] == "check_dump: 275 passed, 1 failed"


def test_rejects_a_wrong_status_flag(clean, capsys):
    directory, lines = clean

    # Integration 2 holds the CRC error: claim it good
    def edit(header, words):
        header.status = 0x0001

    edited = [rewrite(line, edit) if index >= 184 else line for index, line in enumerate(lines)]
    code, out = run(directory, edited, capsys)
    assert code == 1 and "integration 2 (B 1600): status 0x0001, model 0x00ca" in out


def test_rejects_a_missing_packet(clean, capsys):
    directory, lines = clean
    code, out = run(directory, lines[:120] + lines[121:], capsys)
    assert code == 1 and "1 packets missing, first channel 1 packet 5" in out


def test_rejects_frames_that_are_not_dump_packets(clean, capsys):
    directory, lines = clean
    time, data = lines[5].split()
    broken = "%s %s" % (time, data[:-2] + ("00" if data[-2:] != "00" else "11"))
    code, out = run(directory, lines[:5] + [broken] + lines[6:], capsys)
    assert code == 1 and "bad FCS" in out
    code, out = run(directory, lines + ["99999999 ERROR"], capsys)
    assert code == 1 and "RGMII error" in out


def test_rejects_a_dump_the_model_does_not_have(clean, capsys):
    directory, lines = clean

    def edit(header, words):
        header.first_sample += 300
        header.integration += 1

    code, out = run(directory, lines[:92] + [rewrite(line, edit) for line in lines[92:184]] + lines[184:],
                    capsys)
    assert code == 1


def test_cannot_run_without_its_inputs(clean, tmp_path, capsys):
    directory, lines = clean
    assert check_dump.main([str(directory), str(tmp_path / "none.txt")]) == 2
    assert check_dump.main([str(tmp_path), str(directory / "dump.txt")]) == 2
    (tmp_path / "scenario.json").write_text(json.dumps({"samples": 1000}))
    (tmp_path / "junk.txt").write_text("12 zz\n")
    assert check_dump.main([str(tmp_path), str(tmp_path / "junk.txt")]) == 2
    assert check_dump.main([str(directory)]) == 2


def test_relock_after_a_clock_stop(tmp_path, capsys):
    # The device stays unlocked 14 slots longer than the nominal run
    scenario = Case({"samples": 1300, "length": 300, "events": [
        {"type": "clock_stop", "link": "elem_b", "from_sample": 450, "to_sample": 470, "mid_frame": True}]}).scenario
    path, lines = write_case(tmp_path, scenario, view=device_view(scenario, relock_slots=14, startup_slots=6))
    assert check_dump.main([str(tmp_path), str(path)]) == 0
    capsys.readouterr()

    def edit(header, words):
        words[3, 0] -= 2

    code, out = run(tmp_path, lines[:95] + [rewrite(lines[95], edit)] + lines[96:], capsys)
    assert code == 1 and "words differ" in out


def test_dumps_cut_short(tmp_path, capsys):
    path, lines = write_case(tmp_path, {"samples": 500, "length": 100})
    assert any(parse_frame(bytes.fromhex(line.split()[1]), NETWORK).header.flags == 3 for line in lines)
    assert check_dump.main([str(tmp_path), str(path)]) == 0


def test_frames_cut_by_an_ethernet_reset(tmp_path, capsys):
    path, lines = write_case(tmp_path, {"samples": 1000, "length": 300, "events": [
        {"type": "eth_reset", "from_sample": 700}]})
    assert check_dump.main([str(tmp_path), str(path)]) == 0
    capsys.readouterr()

    # A frame cut short in the reset is allowed, a full one with a bad FCS is not
    time, data = lines[50].split()
    during = "%d" % (TICK0_S * 1e9 + 705 * 3375)
    truncated = "%s %s" % (during, data[:300])
    flipped = "%s %s" % (during, data[:200] + ("0" if data[200] != "0" else "1") + data[201:])
    ordered = sorted(lines + [truncated], key=lambda line: int(line.split()[0]))
    assert run(tmp_path, ordered, capsys)[0] == 0
    ordered = sorted(lines + [flipped], key=lambda line: int(line.split()[0]))
    code, out = run(tmp_path, ordered, capsys)
    assert code == 1 and "bad FCS" in out

    # The reset loses one run of packets of the dump it meets, and no more
    missing = [index for index, (before, after) in enumerate(zip(lines, lines[1:]))
               if parse_frame(bytes.fromhex(after.split()[1]), NETWORK).identification
               != parse_frame(bytes.fromhex(before.split()[1]), NETWORK).identification + 1]
    assert len(missing) == 1
    code, out = run(tmp_path, lines[:missing[0] - 5] + lines[missing[0] - 4:], capsys)
    assert code == 1 and "packets missing in 2 runs, 1 Ethernet reset loses one run of up to 5" in out


# ----------------------------------------------------------------------------
# Header-only packets of a cut dump
# ----------------------------------------------------------------------------
def emptied(line, flags=FLAG_LAST | FLAG_CUT, count=0):
    time, data = line.split()
    packet = parse_frame(bytes.fromhex(data), NETWORK)
    header = packet.header
    header.flags, header.count = flags, count
    return "%s %s" % (time, dump_packet(header, packet.words[:count], NETWORK, packet.identification).hex())


def test_accepts_header_only_packets_that_end_cut_dumps(tmp_path, capsys):
    path, lines = write_case(tmp_path, {"samples": 500, "length": 100})
    cut = [index for index, line in enumerate(lines)
           if parse_frame(bytes.fromhex(line.split()[1]), NETWORK).header.flags == 3]
    assert len(cut) >= 2
    edited = [emptied(line) if index in cut else line for index, line in enumerate(lines)]
    code, out = run(tmp_path, edited, capsys)
    assert code == 0
    assert out.strip().splitlines()[-1] == "check_dump: %d passed, 0 failed" % len(lines)

    # Words are still required in every other packet of a cut dump
    code, out = run(tmp_path, edited[:cut[0]] + [emptied(lines[cut[0]], count=5)] + edited[cut[0] + 1:],
                    capsys)
    assert code == 1 and "count 5, expected" in out
    code, out = run(tmp_path, edited[:cut[0] - 1] + [emptied(lines[cut[0] - 1], flags=0)] + edited[cut[0]:],
                    capsys)
    assert code == 1 and "count 0, expected" in out


def test_accepts_a_header_only_packet_in_the_last_place(clean, capsys):
    directory, lines = clean
    assert parse_frame(bytes.fromhex(lines[183].split()[1]), NETWORK).header.flags == FLAG_LAST
    code, out = run(directory, lines[:183] + [emptied(lines[183])] + lines[184:], capsys)
    assert code == 0


def test_rejects_an_empty_packet_without_the_cut_flag(clean, capsys):
    directory, lines = clean
    code, out = run(directory, lines[:100] + [emptied(lines[100], flags=0)] + lines[101:], capsys)
    assert code == 1
    assert "channel 0 packet 8: first word 1024 and count 0, expected 1024 and 128" in out

    # Flagged last without the cut flag, in the last place
    code, out = run(directory, lines[:183] + [emptied(lines[183], flags=FLAG_LAST)] + lines[184:], capsys)
    assert code == 1 and "channel 3 packet 22: first word 2816 and count 0, expected 2816 and 2" in out

    # Flagged cut without the last flag
    code, out = run(directory, lines[:100] + [emptied(lines[100], flags=FLAG_CUT)] + lines[101:], capsys)
    assert code == 1 and "count 0, expected 1024 and 128" in out


# ----------------------------------------------------------------------------
# Status bit 7 from the settled rule
# ----------------------------------------------------------------------------
def test_rejects_bit_7_missing_without_a_commit(clean, capsys):
    # Tag 0 is never solved, however long the weights have been settled
    directory, lines = clean

    def edit(header, words):
        header.status &= ~0x80

    code, out = run(directory, lines[:92] + [rewrite(line, edit) for line in lines[92:184]] + lines[184:], capsys)
    assert code == 1
    assert "integration 1 (B 1300): status 0x0001, model 0x0081" in out
    assert "bit 7 clear, but no commit took effect since the reset" in out


def test_rejects_bit_7_missing_before_settling(clean, capsys):
    directory, lines = clean

    def edit(header, words):
        header.status &= ~0x80

    code, out = run(directory, [rewrite(line, edit) for line in lines[:92]] + lines[92:], capsys)
    assert code == 1
    assert "integration 0 (B 1000): status 0x0020, model 0x00a0" in out
    assert "bit 7 clear, but no commit took effect since the reset" in out


def test_bit_7_after_tag_0_settled(tmp_path, capsys):
    # Tag 0 settles 2^19 core cycles after power-up, and the integrations
    # opened later still carry bit 7, because nothing is solved before a
    # commit
    path, lines = write_case(tmp_path, {"samples": 1700, "length": 300, "seed": 9})
    case = Case(json.loads((tmp_path / "scenario.json").read_text()))
    settle = power_up_time() + startup_seconds(case.scenario["ppm"]["board"])
    closed = closed_integrations(case, simulate(case))
    later = [item for item in closed if item.open_time > settle + 6e-6]
    assert later and later[0].number == 4
    assert check_dump.main([str(tmp_path), str(path)]) == 0
    capsys.readouterr()

    def edit(header, words):
        if header.integration == 4:
            header.status &= ~0x80

    code, out = run(tmp_path, [rewrite(line, edit) for line in lines], capsys)
    assert code == 1
    assert "integration 4 (B 2200): status 0x0001, model 0x0081" in out
    assert "bit 7 clear, but no commit took effect since the reset" in out


def test_rejects_a_set_under_tag_0(clean, tmp_path, capsys):
    # Without a commit the emulated device sends no set, and a set in the
    # weight log fails the run
    directory, lines = clean
    assert (directory / "weight_receiver.log").read_text() == ""
    target = tmp_path / "set"
    shutil.copytree(directory, target)
    end_ps = (2e-3 + TICK0_S) * 1e12
    write_weight_log(str(target / "weight_receiver.log"), [(end_ps, 0, end_ps - 823e6, None)])
    code, out = run(target, lines, capsys)
    assert code == 1
    assert "set 0: 288 weight frames from 1577.000 us, before any commit took effect, and no set is sent " \
           "under tag 0" in out
    assert out.strip().splitlines()[-1] == "check_dump: 276 passed, 1 failed"


def test_cannot_run_without_the_weight_log(clean, tmp_path, capsys):
    directory, lines = clean
    target = tmp_path / "nolog"
    shutil.copytree(directory, target)
    (target / "weight_receiver.log").unlink()
    assert check_dump.main([str(target), str(target / "dump.txt")]) == 2
    (target / "weight_receiver.log").write_text("set 12.5 0 taken\n")
    assert check_dump.main([str(target), str(target / "dump.txt")]) == 2


def test_settled_rule_after_resets_and_commits():
    sets = [AcceptedSet(0, 1000e6, 100e6, 0), AcceptedSet(1, 2000e6, 1200e6, 1), AcceptedSet(2, 3000e6, 2100e6, 2)]
    rule = SettledRule(sets, weight_latency=4, tick0_s=0.0)
    delay = 20 * TIME_SAMPLE_S

    # Tag 0 settles 2^19 core cycles after the power-up reset, whatever the sets
    startup = (1 << 19) / 125e6
    assert rule.predict(1e-6 + startup - 6e-6) is False
    assert rule.predict(1e-6 + startup) is None
    assert rule.predict(1e-6 + startup + 6e-6) is True

    # After a commit the first set that starts after it settles
    rule.clear(0.5e-3, "commit")
    assert rule.predict(1e-3 + delay + 6e-6) is False
    assert rule.predict(2e-3 + delay - 6e-6) is False
    assert rule.predict(2e-3 + delay) is None
    assert rule.predict(2e-3 + delay + 6e-6) is True
    rule.clear(2.05e-3, "commit")
    assert rule.predict(2.5e-3) is False and rule.predict(3e-3 + delay + 6e-6) is True
    rule.clear(2.2e-3, "commit")
    assert rule.predict(3.5e-3) is False

    # After a reset, 2^19 core cycles again, which a fast board oscillator
    # shortens (20.9 us at +5,000 ppm)
    rule.clear(5e-3, "reset")
    assert rule.predict(5e-3 + startup - 6e-6) is False and rule.predict(5e-3 + startup + 6e-6) is True
    fast = SettledRule(sets, weight_latency=4, ppm_board=5000.0, tick0_s=0.0)
    fast.clear(5e-3, "reset")
    assert fast.predict(5e-3 + startup - 10e-6) is True

    # With the sets' tags known, only a set of the new tag settles
    sets = [AcceptedSet(0, 1000e6, 100e6, 0, tag=0), AcceptedSet(1, 2000e6, 1200e6, 1, tag=1),
            AcceptedSet(2, 3000e6, 2100e6, 2, tag=2)]
    rule = SettledRule(sets, weight_latency=4, tick0_s=0.0)
    rule.clear(1.1e-3, "commit", 2)
    assert rule.predict(2e-3 + delay + 6e-6) is False and rule.predict(3e-3 + delay + 6e-6) is True
    rule = SettledRule(sets, weight_latency=4, tick0_s=0.0)
    rule.clear(1.1e-3, "commit")
    assert rule.predict(2e-3 + delay + 6e-6) is True


def test_sync_word_errors(tmp_path, capsys):
    # A damaged sync word costs its frame's record, dropped for CRC
    path, lines = write_case(tmp_path, {"samples": 1000, "length": 300, "events": [
        {"type": "sync_error", "link": "elem_b", "sample": 450, "lane": 1, "bit": 3}]})
    statuses = {parse_frame(bytes.fromhex(line.split()[1]), NETWORK).header.status for line in lines[92:184]}
    assert statuses == {0x00ca}
    assert check_dump.main([str(tmp_path), str(path)]) == 0
    capsys.readouterr()

    def edit(header, words):
        header.status = 0x0001

    code, out = run(tmp_path, lines[:92] + [rewrite(line, edit) for line in lines[92:184]] + lines[184:], capsys)
    assert code == 1 and "integration 1 (B 1300): status 0x0001, model 0x00ca" in out


# ----------------------------------------------------------------------------
# Host commits, domain resets and the run logs
# ----------------------------------------------------------------------------
def host_case(directory):
    """A scenario without a loop whose host moves the reference beams and
    commits in slot 700. The commit takes effect where integration 3 opens,
    a refresh set of tag 1 follows, and integrations 4 on are solved."""
    scenario = {"samples": 2100, "length": 300, "seed": 4, "events": [
        {"type": "host", "sample": 700, "writes": [{"address": 0x24, "words": [0x0504]}], "commit": True}]}
    case = Case(scenario)
    generate(case, str(directory))
    closed = closed_integrations(case, simulate(case))
    tag_one = {item.number for item in closed if item.number >= 3}

    def marks(integration):
        status = integration.status | (0 if integration.number >= 4 else 0x80)
        one = integration.number in tag_one
        return status, int(one), (4, 5) if one else None

    write_dump(str(directory / "dump.txt"), emulate(case, marks=marks))
    opened = closed[3].open_time
    sets = [(opened + 883e-6, 0, opened + 60e-6)]
    write_weight_log(str(directory / "weight_receiver.log"),
                     [((end + TICK0_S) * 1e12, number, (start + TICK0_S) * 1e12, None) for end, number, start in sets])
    response = (700 * TIME_SAMPLE_S + 3e-6 + TICK0_S) * 1e12
    (directory / "host.log").write_text("write 0024 1 0 %.1f\ncommit %.1f\n" % (response, response))
    return opened


def test_follows_a_host_commit(tmp_path, capsys):
    opened = host_case(tmp_path)
    assert check_dump.main([str(tmp_path), str(tmp_path / "dump.txt")]) == 0
    capsys.readouterr()

    # The reference beams of the commit set the correlator words
    host = (tmp_path / "host.log").read_text()
    (tmp_path / "host.log").write_text(host.replace("write 0024 1 0", "write 0024 0 2"))
    assert check_dump.main([str(tmp_path), str(tmp_path / "dump.txt")]) == 1
    assert "integration 3 (B 1900) channel 0 packet 20: 60 words differ" in capsys.readouterr().out

    # A commit 10 us after the opening takes effect one integration later
    late = (opened + 10e-6 + TICK0_S) * 1e12
    (tmp_path / "host.log").write_text("write 0024 1 0 %.1f\ncommit %.1f\n" % (late, late))
    assert check_dump.main([str(tmp_path), str(tmp_path / "dump.txt")]) == 1
    assert "integration 3 (B 1900): configuration tag 1, expected 0" in capsys.readouterr().out

    # Within 5 us of the opening either integration may take it
    near = (opened + 4e-6 + TICK0_S) * 1e12
    (tmp_path / "host.log").write_text("write 0024 1 0 %.1f\ncommit %.1f\n" % (near - 2e6, near))
    assert check_dump.main([str(tmp_path), str(tmp_path / "dump.txt")]) == 0

    (tmp_path / "host.log").unlink()
    assert check_dump.main([str(tmp_path), str(tmp_path / "dump.txt")]) == 2


def test_domain_resets_need_the_reset_log(tmp_path, capsys):
    path, lines = write_case(tmp_path, {"samples": 1300, "length": 300, "events": [
        {"type": "domain_reset", "domain": "solver", "sample": 400, "hold_us": 20},
        {"type": "core_reset", "sample": 600}]})
    assert check_dump.main([str(tmp_path), str(path)]) == 2
    tick = TIME_SAMPLE_S * 1e12
    (tmp_path / "resets.log").write_text("reset board 0 %.1f\nreset solver %.1f %.1f\nreset core %.1f %.1f\n" % (
        TICK0_S * 1e12 / 2, TICK0_S * 1e12 + 400 * tick, TICK0_S * 1e12 + 400 * tick + 20e6,
        TICK0_S * 1e12 + 600 * tick + 1.5e6, TICK0_S * 1e12 + 600 * tick + 1.5e6))
    assert check_dump.main([str(tmp_path), str(path)]) == 0
    (tmp_path / "resets.log").write_text("reset solver 1 2\n")
    assert check_dump.main([str(tmp_path), str(path)]) == 2
