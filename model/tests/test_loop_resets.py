# ============================================================================
# test_loop_resets.py  Loop checker on domain resets and host commits
# ============================================================================
import shutil

import pytest

from model import check_dump, check_loop
from model.gen_case import generate
from model.loop import emulate_loop, write_loop_run
from model.loop_case import pack_pairs
from model.scenario import Case
from model.tests.test_check_loop import rewrite_dump

LOOP = {"weight_latency": 8, "base_seed": 21, "source": {"seed": 9},
        "drift": [{"channel": 1, "port": 40, "gain_db_per_integration": 0.4, "phase_deg_per_integration": 3}]}

# The testbench's commit takes effect where integration 4 opens. The solver
# reset falls 7 us into the correlation stream of integration 5, the SDRAM
# reset halfway through the set of integration 7, and the weight link reset
# halfway through the set of integration 9 until the next set waits.
RESETS = [{"type": "domain_reset", "domain": "solver", "sample": 1805, "hold_us": 20},
          {"type": "domain_reset", "domain": "sdram", "sample": 2596, "hold_us": 1},
          {"type": "domain_reset", "domain": "tx_link", "sample": 3196, "hold_us": 650}]


def make_run(directory, scenario):
    case = Case(scenario)
    generate(case, str(directory))
    run = emulate_loop(case)
    write_loop_run(case, run, str(directory / "run"))
    return directory, directory / "run", run


def copy_run(made, tmp_path):
    target = tmp_path / "run"
    shutil.copytree(made[1], target)
    return target


def run_check(outdir, folder, capsys):
    code = check_loop.main([str(outdir), str(folder)])
    return code, capsys.readouterr().out


def edit_lines(path, edit):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(edit(lines)) + "\n")


@pytest.fixture(scope="module")
def resets(tmp_path_factory):
    scenario = {"samples": 3700, "length": 300, "seed": 5, "loop": LOOP, "events": RESETS}
    return make_run(tmp_path_factory.mktemp("resets"), scenario)


def test_follows_solver_sdram_and_link_resets(resets, capsys):
    outdir, folder, run = resets
    assert run.aborted == [5]
    assert [item.sent for item in run.sets if not item.accepted] == [142, 141]
    code, out = run_check(outdir, folder, capsys)
    assert code == 0, out
    assert "integration 5: dumped as solved, the solver reset at 6493.875 us aborted its solve" in out
    assert "set 1 accepted at 8570.730 us: the model's solve of integration 6, integration 5 not solved, " \
           "after the solver reset at 6493.875 us" in out
    assert "set 0 accepted at 10595.730 us: the model's solve of integration 8, the set of integration 7 " \
           "lost to the sdram reset at 9163.500 us" in out
    assert "sdram reset at 9163.500 us: first weight frame after it from set 0" in out
    assert "tx_link reset at 11188.500 us: first weight frame 215.3 us after its release" in out
    assert "set 2 accepted at 12876.616 us: the model's solve of integration 10, the set of integration 9 " \
           "lost to the tx_link reset at 11188.500 us" in out
    assert "solver reset at 6493.875 us: no set on the wire was accepted across it" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 0


def test_gains_return_to_1_only_at_a_logged_solver_reset(resets, tmp_path, capsys):
    outdir = resets[0]
    folder = copy_run(resets, tmp_path)
    log = (folder / "resets.log").read_text()

    # The solver reset logged after the last set instead
    late = "reset solver 14640000000.0 14660000000.0"
    edit_lines(folder / "resets.log", lambda lines: [late if "solver" in line else line for line in lines])
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 1: 27" in out and "weights differ from the model's solve of integration 5" in out

    # A reset that the scenario makes and the log lacks
    (folder / "resets.log").write_text("".join(line + "\n" for line in log.splitlines() if "solver" not in line))
    assert run_check(outdir, folder, capsys)[0] == 2


def test_rejects_sets_across_resets_and_an_early_restart(resets, tmp_path, capsys):
    outdir = resets[0]
    folder = copy_run(resets, tmp_path)

    # The SDRAM reset moved into set 2, the weight link released 100 us later
    def edit(lines):
        result = []
        for line in lines:
            fields = line.split()
            if fields[1] == "sdram":
                fields[2:] = ["8137500000.0", "8138500000.0"]
            if fields[1] == "tx_link":
                fields[3] = "%.1f" % (float(fields[3]) + 100e6)
            result.append(" ".join(fields))
        return result

    edit_lines(folder / "resets.log", edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "sdram reset at 8137.500 us: set 1 from 7747.914 to 8570.730 us was accepted, the reset cuts it" in out
    assert "sdram reset at 8137.500 us: first weight frame after it from set 1, sets count from 0 after it" in out
    assert "tx_link reset at 11188.500 us: first weight frame 115.3 us after its release, 64 keep-alive frames " \
           "take 215.3 us" in out


def test_leaves_out_the_row_open_at_an_sdram_reset(resets, tmp_path, capsys):
    outdir = resets[0]
    folder = copy_run(resets, tmp_path)

    # Row 7 of the two sets accepted after the reset, and one word of row 8
    # in the second. The beams are left as formed.
    def edit(lines):
        result = []
        for line in lines:
            fields = line.split()
            if fields[0] == "frame" and (9163.5e6 < float(fields[1]) < 10596.5e6 or float(fields[1]) > 11838.5e6) \
                    and fields[5][4:] != "ffff":
                index = int(fields[3])
                if 3584 // 188 <= index <= 4095 // 188:
                    fields[10 + 20] = "%08x" % (int(fields[10 + 20], 16) ^ 0x00010000)
                if float(fields[1]) > 11838.5e6 and index == 4096 // 188 + 1:
                    fields[10 + 100] = "%08x" % (int(fields[10 + 100], 16) ^ 0x00000001)
            result.append(" ".join(fields))
        return result

    edit_lines(folder / "weight_receiver.log", edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 0: row 7 of base set 0 (stream words 3584 to 4095) differs, its contents are not guaranteed " \
           "after the SDRAM reset at 9163.500 us and are left out" in out
    assert "set 0 accepted at 10595.730 us" in out
    assert "set 2: 1 of 54144 weights differ from the model's solve of integration 10" in out


# ----------------------------------------------------------------------------
# A commit that switches the base weight set and the reference beams
# ----------------------------------------------------------------------------
def rotated(word):
    real, imag = (word >> 16) & 0xFFFF, word & 0xFFFF
    imag = imag - 0x10000 if imag & 0x8000 else imag
    return ((-imag & 0xFFFF) << 16) | real


@pytest.fixture(scope="module")
def switched(tmp_path_factory):
    loop = dict(LOOP, base_set1="rotated_reference")
    table = [int(word) for word in pack_pairs(Case({"samples": 10, "loop": loop}).loop.table).reshape(-1)]
    scenario = {"samples": 3000, "length": 300, "seed": 5, "loop": loop, "events": [
        {"type": "host", "sample": 1900, "writes": [{"address": 0x2C, "words": [1]},
                                                   {"address": 0x24, "words": [0x0200]},
                                                   {"address": 0x1000, "words": [rotated(word) for word in table]}],
         "commit": True}]}
    return make_run(tmp_path_factory.mktemp("switched"), scenario)


def test_follows_a_commit_of_the_other_base_set(switched, capsys):
    outdir, folder, run = switched
    assert run.tags == {0: 0, 1: 0, 2: 0, 3: 0, 4: 1, 5: 1, 6: 1, 7: 2, 8: 2}
    assert run.references[8] == (0, 2)
    code, out = run_check(outdir, folder, capsys)
    assert code == 0, out
    assert "integration 6 (B 2800) status 0x0081 tag 1: not solved, closed where the commit took effect" in out
    assert "integration 7 (B 3100) status 0x0081 tag 2: not solved, opened before the weights settled" in out
    assert "set 2 accepted at 8387.032 us: the model's refresh on base set 1" in out
    assert "set 3 accepted at 10595.730 us: the model's solve of integration 8 on base set 1" in out
    assert "integration 8 tag 2: solved on beams formed with set 2 (tag 2)" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 0


def test_rejects_a_solve_on_beams_of_the_old_base_set(switched, tmp_path, capsys):
    outdir = switched[0]
    folder = copy_run(switched, tmp_path)
    dump = folder / "dump.txt"

    def edit(header):
        if header.integration == 7:
            header.status &= ~0x80

    rewrite_dump(dump, edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "integration 7 tag 2: solved on beams formed with set 0 (tag 1), set 1 (tag 1), set 2 (tag 2)" in out
    assert "integration 7 (B 3100) status 0x0001 tag 2: solved, opened before the weights settled, " \
           "bit 7 should be set" in out


def test_settings_follow_host_log(switched, tmp_path, capsys):
    # Without the logged writes the commit keeps base set 0 and the old references
    outdir = switched[0]
    folder = copy_run(switched, tmp_path)
    edit_lines(folder / "host.log", lambda lines: [line if not line.startswith("write") else
                                                   " ".join(line.split()[:2] + ["0", "2"] + line.split()[4:])
                                                   for line in lines])
    code, out = run_check(outdir, folder, capsys)
    assert code == 1
    assert "set 2: 752 of 54144 weights differ from the model's refresh" in out
    assert check_dump.main([str(outdir), str(folder / "dump.txt")]) == 1
    assert "integration 7 (B 3100) channel 0 packet 21: 94 words differ" in capsys.readouterr().out

    # A commit the scenario has but host.log lacks
    edit_lines(folder / "host.log", lambda lines: [line for line in lines if not line.startswith("commit")])
    assert run_check(outdir, folder, capsys)[0] == 2
    (folder / "host.log").unlink()
    assert run_check(outdir, folder, capsys)[0] == 2


def test_gains_read_across_a_solver_reset(resets, tmp_path, capsys):
    # The last gains record reads the old gains, then zeros while the solver
    # domain is in reset, then gains of 1
    outdir = resets[0]
    folder = copy_run(resets, tmp_path)

    def edit(lines):
        values = [int(value) for value in lines[-1].split()]
        values[600:610] = [0] * 10
        values[610:] = [16384 if index % 2 == 0 else 0 for index in range(610, len(values))]
        return lines[:-1] + [" ".join(str(value) for value in values)]

    edit_lines(folder / "gains.log", edit)
    code, out = run_check(outdir, folder, capsys)
    assert code == 1 and "gains after set 3: value 600 is 0" in out
    with open(folder / "resets.log", "a") as handle:
        handle.write("reset solver 13837500000.0 13857500000.0\n")
    code, out = run_check(outdir, folder, capsys)
    assert code == 0, out
    assert "gains after set 3: the model's, with the next state from value 600" in out
