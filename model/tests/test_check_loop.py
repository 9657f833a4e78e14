# ============================================================================
# test_check_loop.py  Loop checker on runs of the model's emulated device
# ============================================================================
import shutil

import pytest

from model import check_dump, check_loop
from model.dump import Network, dump_packet, parse_frame
from model.gen_case import generate, read_words, write_words
from model.lane import recompute_crc
from model.loop import Timing, emulate_loop, write_loop_run
from model.scenario import Case

NETWORK = Network()
DRIFT = [{"channel": 0, "port": 5, "gain_db_per_integration": 0.5, "phase_deg_per_integration": 4},
         {"channel": 2, "port": 120, "gain_db_per_integration": -0.3, "phase_deg_per_integration": -6},
         {"channel": 3, "port": 60, "gain_db_per_integration": 0.8, "phase_deg_per_integration": 0}]


def loop_scenario(samples, weight_latency=8):
    return {"samples": samples, "length": 300, "seed": 3,
            "loop": {"weight_latency": weight_latency, "base_seed": 21, "drift": DRIFT, "source": {"seed": 9}}}


def make_run(directory, scenario, timing=None):
    case = Case(scenario)
    generate(case, str(directory))
    run = emulate_loop(case, timing)
    write_loop_run(case, run, str(directory / "run"))
    return directory, directory / "run", run


@pytest.fixture(scope="module")
def clean(tmp_path_factory):
    return make_run(tmp_path_factory.mktemp("loop"), loop_scenario(2400))


def copy_run(clean, tmp_path):
    _, folder, _ = clean
    target = tmp_path / "run"
    shutil.copytree(folder, target)
    return target


def run_check(outdir, folder, capsys):
    code = check_loop.main([str(outdir), str(folder)])
    return code, capsys.readouterr().out


def rewrite_dump(path, edit):
    lines = path.read_text().splitlines()
    edited = []
    for line in lines:
        time, data = line.split()
        packet = parse_frame(bytes.fromhex(data), NETWORK)
        edit(packet.header)
        edited.append("%s %s" % (time, dump_packet(packet.header, packet.words, NETWORK,
                                                   packet.identification).hex()))
    path.write_text("\n".join(edited) + "\n")


def test_accepts_the_emulated_run(clean, capsys):
    # Tag 0 settles 4,194.304 us after the board reset, and the testbench's
    # commit takes effect where integration 4 opens. The first set is its
    # refresh.
    outdir, folder, run = clean
    assert [(item.kind, item.tag) for item in run.sets] == [("refresh", 1), ("solve", 1), ("solve", 1)]
    code, out = run_check(outdir, folder, capsys)
    assert code == 0, out
    assert "set 0: first weight frame at 4513.400 us, after integration 4 opened with tag 1 at 4453.400 us" in out
    assert "integration 4: the testbench's commit took effect at 4453.400 us, tag 0 settled at 4195.304 us" in out
    assert "set 1 accepted at 7558.216 us: the model's solve of integration 5" in out
    assert "integration 0 (B 1000) status 0x00a0 tag 0: not solved, no commit took effect since the reset" in out
    assert "integration 3 (B 1900) status 0x0081 tag 0: not solved, no commit took effect since the reset" in out
    assert "integration 4 (B 2200) status 0x0081 tag 1: not solved, opened before the weights settled" in out
    assert "integration 6 tag 1: solved on beams formed with set 0 (tag 1)" in out
    assert "weight link: 3 sets whole and in order, 0 cut by a reset" in out
    assert out.strip().splitlines()[-1] == "check_loop: 2423 passed, 0 failed"
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 0


def test_rejects_a_planted_wrong_weight(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    log = folder / "weight_receiver.log"
    lines = log.read_text().splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("frame")
                 and line.split()[5] == "00010005")
    fields = lines[index].split()
    fields[10 + 17] = "%08x" % (int(fields[10 + 17], 16) ^ 0x00010000)
    lines[index] = " ".join(fields)
    log.write_text("\n".join(lines) + "\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 1: 1 of 54144 weights differ from the model's solve of integration 5" in out


def test_rejects_frames_swapped_in_pairs(clean, tmp_path, capsys):
    # Frames of a set sent as beam 1, beam 0, beam 3, beam 2, each good, as
    # after a handoff reset that left the buffer halves out of step
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    log = folder / "weight_receiver.log"
    lines = log.read_text().splitlines()
    first = next(number for number, line in enumerate(lines) if line.startswith("frame")
                 and line.split()[5] == "00010000")
    for pair in range(0, 4, 2):
        lines[first + pair], lines[first + pair + 1] = lines[first + pair + 1], lines[first + pair]
    lines = [line for line in lines if not line.startswith("set") or line.split()[2] != "1"]
    log.write_text("\n".join(lines) + "\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 1 from 6738.257 us: channel 0 beam 1 in place 0 of 1 frames" in out
    assert "set 1 from 6735.400 us: channel 0 beam 3 in place 1 of 287 frames" in out


def test_rejects_a_set_stopped_short_without_a_reset(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    log = folder / "weight_receiver.log"
    lines = log.read_text().splitlines()
    lines = [line for line in lines if not (line.startswith("frame") and line.split()[5][:4] == "0001"
                                            and int(line.split()[5][4:6], 16) * 72 + int(line.split()[5][6:], 16)
                                            >= 177)
             and not line.startswith("set") or line.startswith("set") and line.split()[2] != "1"]
    log.write_text("\n".join(lines) + "\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 1 from 6735.400 us: 177 frames, no reset cuts it" in out


def test_rejects_a_beam_formed_one_sample_late(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    path = folder / "beam.frames.hex"
    frames = read_words(path, 4).reshape(2400, 4, 76)
    apply = [line.split() for line in (folder / "beamformer.log").read_text().splitlines()][2]
    slot = int(apply[2]) - 1000
    late = frames.copy()
    late[slot, :, 3:-1] = frames[slot - 1, :, 3:-1]
    write_words(path, recompute_crc(late), 4)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "beam frame of slot %d (sample %d), set 1" % (slot, slot + 1000) in out
    assert "beams: 2400 slots sent, 2399 formed by the rule, 1 not" in out


def test_rejects_weights_taken_into_use_one_sample_late(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    log = folder / "beamformer.log"
    lines = log.read_text().splitlines()
    fields = lines[2].split()
    fields[2] = str(int(fields[2]) + 1)
    lines[2] = " ".join(fields)
    log.write_text("\n".join(lines) + "\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 1 applied from slot %d" % (int(fields[2]) - 1000) in out
    assert "formed by the rule, 0 not" not in out


def test_rejects_a_wrong_gain(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)
    log = folder / "gains.log"
    lines = log.read_text().splitlines()
    values = lines[5].split()
    values[40] = str(int(values[40]) + 1000)
    lines[5] = " ".join(values)
    log.write_text("\n".join(lines) + "\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "gains after set 2: value 40 is" in out


def test_rejects_a_wrong_bit_7(clean, tmp_path, capsys):
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)

    def edit(header):
        if header.integration == 6:
            header.status |= 0x80

    rewrite_dump(folder / "dump.txt", edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "integration 6 (B 2800) status 0x0081 tag 1: not solved, opened 1061.2 us after settling, " \
           "bit 7 should be clear" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 1
    assert "bit 7 set, but the weights were settled 1061.2 us before it opened" in capsys.readouterr().out


def test_rejects_a_set_before_the_commit(clean, tmp_path, capsys):
    # Dumps that put the commit one integration later leave the first set
    # under tag 0
    outdir, _, _ = clean
    folder = copy_run(clean, tmp_path)

    def edit(header):
        if header.integration == 4:
            header.config_tag = 0

    rewrite_dump(folder / "dump.txt", edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 0: first weight frame at 4513.400 us, before integration 5 opened with tag 1 at 5465.914 us, " \
           "and no set is sent under tag 0" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 1
    assert "set 0: 288 weight frames from 4513.400 us, before any commit took effect, and no set is sent " \
           "under tag 0" in capsys.readouterr().out


def test_testbench_commit_follows_tag_0_settling(tmp_path, capsys):
    # A commit before tag 0 settled, and one integration after the setup
    # writes could have ended
    outdir, folder, run = make_run(tmp_path / "early", loop_scenario(2400), Timing(setup_time=2.5e-3))
    assert run.tags[2] == 0 and run.tags[3] == 1
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "integration 3: the testbench's commit took effect at 3440.914 us, tag 0 settled at 4195.304 us, " \
           "before it" in out
    assert out.strip().splitlines()[-1].endswith(" 1 failed")

    outdir, folder, run = make_run(tmp_path / "late", loop_scenario(2700), Timing(setup_time=5.5e-3))
    assert run.tags[5] == 0 and run.tags[6] == 1 and run.solved[0] == 7
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "integration 6: the testbench's commit took effect at 6478.400 us, tag 0 settled at 4195.304 us, " \
           "and integration 5 opened after the 300 us of the setup writes" in out
    assert "integration 5 (B 2500) status 0x0081 tag 0: not solved, no commit took effect since the reset" in out
    assert out.strip().splitlines()[-1].endswith(" 1 failed")

    # Tag 0 settled long before integration 5 opened, and still nothing is solved
    def edit(header):
        if header.integration == 5:
            header.status &= ~0x80

    rewrite_dump(folder / "dump.txt", edit)
    code, out = run_check(outdir, folder, capsys)
    assert "integration 5 (B 2500) status 0x0001 tag 0: solved, no commit took effect since the reset, " \
           "bit 7 should be set" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 1
    assert "bit 7 clear, but no commit took effect since the reset" in capsys.readouterr().out


def test_cannot_run_without_its_inputs(clean, tmp_path, capsys):
    outdir, _, _ = clean
    for name, damage in (("gains.log", None), ("beamformer.log", "apply 1 x 3\n"),
                         ("weight_receiver.log", "hello 1 2\n"), ("beam.frames.hex", "0000\n")):
        folder = copy_run(clean, tmp_path / name)
        if damage is None:
            (folder / name).unlink()
        else:
            with open(folder / name, "a") as handle:
                handle.write(damage)
        assert run_check(outdir, folder, capsys)[0] == 2
    assert check_loop.main([str(outdir)]) == 2
    assert check_loop.main([str(tmp_path), str(tmp_path)]) == 2


# ----------------------------------------------------------------------------
# Host write statuses
# ----------------------------------------------------------------------------
def host_event(sample, address, words, commit=False):
    return {"type": "host", "sample": sample, "writes": [{"address": address, "words": words}], "commit": commit}


@pytest.fixture(scope="module")
def host_writes(tmp_path_factory):
    # WEIGHT_SET and a commit, then H_TABLE while the commit is armed, while
    # its refresh set is not yet settled, and once it is
    scenario = loop_scenario(2460)
    scenario["events"] = [host_event(1830, 0x2C, [1], commit=True), host_event(1950, 0x1000, [0x10000000] * 64),
                          host_event(2110, 0x1000, [0x10000000] * 64), host_event(2420, 0x1000, [0x10000000] * 64)]
    return make_run(tmp_path_factory.mktemp("host"), scenario)


def edit_host_log(folder, line, edit):
    path = folder / "host.log"
    lines = path.read_text().splitlines()
    fields = lines[line - 1].split()
    edit(fields)
    lines[line - 1] = " ".join(fields)
    path.write_text("\n".join(lines) + "\n")


def test_host_statuses_follow_the_table_lock(host_writes, capsys):
    outdir, folder, run = host_writes
    assert [line.split()[3] for line in run.host_log if line.startswith("write")] == ["0", "2", "2", "0"]
    code, out = run_check(outdir, folder, capsys)
    assert code == 0, out
    assert "host.log line 1: write 0x002c of 1 word, status 0 at 6579.250 us: done" in out
    assert "host.log line 3: write 0x1000 of 64 words, status 2 at 6984.250 us: table locked, " \
           "the commit of line 2 armed" in out
    assert "host.log line 4: write 0x1000 of 64 words, status 2 at 7524.250 us: table locked, " \
           "weights not settled" in out
    assert "host.log line 5: write 0x1000 of 64 words, status 0 at 8570.500 us: table free, weights settled" in out
    assert "host writes: 2 H_TABLE refused while locked, 1 done while free, 0 near a lock change, " \
           "1 to other registers done, 0 refused in a domain reset" in out


def test_rejects_a_refused_write_logged_as_done(host_writes, tmp_path, capsys):
    outdir = host_writes[0]
    folder = copy_run(host_writes, tmp_path)
    edit_host_log(folder, 4, lambda fields: fields.__setitem__(slice(2, 4), ["64", "0"]))
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "host.log line 4: write 0x1000 of 64 words, status 0 at 7524.250 us: table locked, weights not " \
           "settled, expected status 2 with no word executed" in out
    assert out.strip().splitlines()[-1].endswith(" 1 failed")


def test_rejects_a_done_write_logged_as_refused(host_writes, tmp_path, capsys):
    outdir = host_writes[0]
    folder = copy_run(host_writes, tmp_path)
    edit_host_log(folder, 5, lambda fields: fields.__setitem__(slice(2, 4), ["0", "2"]))
    edit_host_log(folder, 1, lambda fields: fields.__setitem__(3, "2"))
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "host.log line 5: write 0x1000 of 64 words, status 2 at 8570.500 us: table free, weights settled, " \
           "expected status 0 with every word executed" in out
    assert "host.log line 1: write 0x002c of 1 word, status 2 at 6579.250 us: expected status 0 and every " \
           "word executed, the register takes writes at any time" in out


def test_takes_either_status_near_settling(host_writes, tmp_path, capsys):
    # The refresh set of tag 2 settles the weights at 8468.032 us
    outdir = host_writes[0]
    for count, status in (("0", "2"), ("64", "0")):
        folder = copy_run(host_writes, tmp_path / status)
        edit_host_log(folder, 4, lambda fields: fields.__setitem__(slice(2, 5), [count, status, "8475000000.0"]))
        code, out = run_check(outdir, folder, capsys)
        assert code == 0, out
        assert "host.log line 4: write 0x1000 of 64 words, status %s at 8475.000 us: the lock may have changed " \
               "during the request, either status taken" % status in out
        assert "host writes: 1 H_TABLE refused while locked, 1 done while free, 1 near a lock change" in out
