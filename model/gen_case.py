# ============================================================================
# gen_case.py  Stimulus directory of a top-level scenario
# ============================================================================
import json
import os
import sys

import numpy as np

from .lane import LINKS
from .loop_case import pack_pairs
from .scenario import Case, ScenarioError, load


def write_words(path, words, digits):
    """One hexadecimal word a line, written from the array as a whole."""
    data = np.asarray(words).reshape(-1).astype(">u%d" % (digits // 2)).tobytes().hex().encode()
    text = np.frombuffer(data, dtype="S1").reshape(-1, digits)
    lines = np.concatenate([text, np.full((len(text), 1), b"\n", dtype="S1")], axis=1)
    with open(path, "wb") as handle:
        handle.write(lines.tobytes())


def read_words(path, digits):
    """Words of a file written by write_words, as int64."""
    with open(path, "rb") as handle:
        text = handle.read()
    width = digits + 1
    if len(text) % width or (text and text[digits::width].strip(b"\n")):
        raise ValueError("%s is not one %d-digit word a line" % (path, digits))
    rows = np.frombuffer(text, dtype="S1").reshape(-1, width)[:, :digits]
    try:
        values = np.frombuffer(bytes.fromhex(rows.tobytes().decode()), dtype=">u%d" % (digits // 2))
    except ValueError:
        raise ValueError("%s holds a word that is not hexadecimal" % path)
    return values.astype(np.int64)


def number_text(value):
    return str(int(value)) if float(value).is_integer() else repr(float(value))


def generate(case, outdir):
    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "scenario.json"), "w") as handle:
        json.dump(case.scenario, handle, indent=2)
        handle.write("\n")
    for link in LINKS:
        write_words(os.path.join(outdir, "%s.frames.hex" % link), case.frames[link], 4)
        write_words(os.path.join(outdir, "%s.control.hex" % link), case.control[link], 8)
    write_words(os.path.join(outdir, "events.hex"), case.event_words, 8)
    with open(os.path.join(outdir, "case.args"), "w") as handle:
        handle.write(case.plusargs() + "\n")
    with open(os.path.join(outdir, "reset_hold.txt"), "w") as handle:
        for slot, domain, hold in case.domain_resets():
            handle.write("%d %s %s\n" % (slot, domain, number_text(hold)))
    with open(os.path.join(outdir, "host_actions.txt"), "w") as handle:
        for event in sorted(case.events_of("host"), key=lambda item: item["sample"]):
            for write in event["writes"]:
                handle.write("%d write %04x %s\n" % (event["sample"], write["address"],
                                                     " ".join("%08x" % word for word in write["words"])))
            if event["commit"]:
                handle.write("%d commit\n" % event["sample"])
    if case.loop is not None:
        for number in range(2):
            write_words(os.path.join(outdir, "base_set%d.hex" % number), pack_pairs(case.loop.base[number]), 8)
        write_words(os.path.join(outdir, "h_table.hex"), pack_pairs(case.loop.table), 8)
        with open(os.path.join(outdir, "loop.json"), "w") as handle:
            json.dump(case.loop.description(), handle, indent=2)
            handle.write("\n")


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 2:
        print("usage: python3 -m model.gen_case SCENARIO.json OUTDIR", file=sys.stderr)
        return 2
    try:
        case = Case(load(argv[0]))
        generate(case, argv[1])
    except (ScenarioError, OSError) as error:
        print("gen_case: %s" % error, file=sys.stderr)
        return 2
    print("gen_case: %d slots written to %s" % (case.slots, argv[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
