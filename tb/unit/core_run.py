#!/usr/bin/env python3
# ============================================================================
# core_run.py  Build, run and check the core_datapath unit testbench
# ============================================================================
"""Usage: python3 tb/unit/core_run.py [scenario ...]

Builds core_tb with Verilator under build/core/tb, runs every scenario, checks
the broadcast vectors, correlator sums, dump records, cuts, event counts, the
aligner's releases, charges and drop timing, link FIFO flushes and read
offsets, the correlation stream and the settled flag against core_model,
checks that no set is streamed under tag 0, the pace of the correlator in the
throughput scenarios and the loop pulses fired inside a dispatch wait, and
prints 'N passed, M failed'.
Exit status 1 on any failure, 2 when the test cannot run. CORE_RTL names
another directory holding the seven RTL files, for runs on a modified copy, and
CORE_BUILD another build directory. The cell models of sim/ are found with
-y."""

import os
import shutil
import subprocess
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import core_model  # noqa: E402

RTL = os.path.abspath(os.environ.get("CORE_RTL", os.path.join(ROOT, "rtl")))
BUILD = os.path.abspath(os.environ.get("CORE_BUILD", os.path.join(
    ROOT, "build", "core", "tb" if "CORE_RTL" not in os.environ
    else "tb_" + os.path.basename(RTL))))
SOURCES = [os.path.join(ROOT, "tb/unit/core_tb.sv"),
           os.path.join(ROOT, "tb/unit/core_fifo_model.sv")] + [
    os.path.join(RTL, name) for name in (
        "core_datapath.v", "stream_aligner.v", "vector_broadcast.v",
        "ref_correlator.v", "registered_multiplier.v", "integration_control.v", "solver_stream.v")]
TIMER_MARGIN = 4000
PIPELINE_DEPTH = 7
VECTOR_PERIOD = 100
PERIOD_EIGHTHS = 3375
# Longest wait of a read-side flush. A released sample holds its beam record
# until it has been broadcast and correlated, so no more samples are in flight
# than the beam link FIFO's six records. All but one of them still need the
# broadcaster, which takes one at a time for four vector periods, and a
# margin covers dispatch and the release path. The stages from the aligner's
# event register to the correlator hold only five, so flush_six reaches five.
IN_FLIGHT = 6
FLUSH_BOUND = (IN_FLIGHT - 1) * 4 * VECTOR_PERIOD + 100
STARTUP = core_model.STARTUP_SETTLE
VARIANTS = {
    "default": {"TIMER_MARGIN": TIMER_MARGIN, "STARTUP_SETTLE": STARTUP},
    "late": {"TIMER_MARGIN": TIMER_MARGIN, "STARTUP_SETTLE": STARTUP, "LATE_POINTER": 1,
             "LEVEL_LAG": 3},
    "beams74": {"TIMER_MARGIN": TIMER_MARGIN, "STARTUP_SETTLE": STARTUP, "BEAMS": 74,
                "VECTOR_PERIOD": 76},
    "grade7": {"TIMER_MARGIN": TIMER_MARGIN, "STARTUP_SETTLE": STARTUP, "VECTOR_PERIOD": 76,
               "PERIOD_EIGHTHS": 2565, "CORRELATOR_CHANNELS": 2},
}

# Correlator pace. A run of one sample takes 380 / CORRELATOR_CHANNELS issue
# cycles, and the next starts within 16 cycles of the last issue when its
# reference beam words were read WAIT_MARGIN cycles or more before the
# previous run finished. Where it was offered that early but a vector burst
# held its reference reads, the start may come up to BEAMS cycles later.
ISSUE_CYCLES = 380
TAKE_SLACK = 16
WAIT_MARGIN = 40
# The startup wait is measured from the first edge out of reset to the first
# edge that sees settled high. The specification gives it as STARTUP cycles
# after the core reset without saying which edge is the first counted, so
# one cycle more is allowed.
STARTUP_SLACK = 1
RUN_TIMEOUT = 300


class CannotRun(Exception):
    pass


class BuildFailed(CannotRun):
    pass


def build(variant):
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    directory = os.path.join(BUILD, variant)
    os.makedirs(directory, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
               "--top-module", "core_tb", "-Mdir", directory, "-o", "core_tb",
               "-y", os.path.join(ROOT, "sim")]
    command += ["-G%s=%d" % item for item in VARIANTS[variant].items()]
    if "CORRELATOR_CHANNELS" in VARIANTS[variant]:
        command.append("+define+CORE_CORRELATOR_CHANNELS")
    missing = [source for source in SOURCES if not os.path.isfile(source)]
    if missing:
        raise CannotRun("missing %s" % ", ".join(missing))
    command += SOURCES
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(directory, "build.log"), "w") as f:
        f.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise BuildFailed("verilator build of %s failed, see %s/build.log"
                        % (variant, directory))
    return os.path.join(directory, "core_tb")


def parse(lines):
    out = {"V": [], "D": [], "X": [], "G": 0, "B": 0, "A": 0, "FAIL": [],
           "S": [], "T": [], "P": [], "C": [], "Q": [], "STALL": {},
           "drops": {"crc": [0, 0, 0], "other": [0, 0, 0], "overflow": [0, 0, 0]},
           "flushed": [], "partial": [], "lost": [], "flush_waits": [],
           "end": None, "rmw": None, "in_flight": None, "order": [], "U": [],
           "startup": None, "closes": [], "E": [], "R": [], "offset": {},
           "O": [], "F": [], "K": [], "J": [], "PULSE": [], "overflow": []}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        tag = fields[0]
        if tag == "V":
            out["V"].append((int(fields[1]), int(fields[2]), int(fields[3]),
                             int(fields[4]), fields[5]))
        elif tag == "D":
            out["D"].append({"cycle": int(fields[1]), "number": int(fields[2]),
                             "first": int(fields[3]), "length": int(fields[4]),
                             "status": int(fields[5]), "tag": int(fields[6]),
                             "bank": int(fields[7]), "words": []})
            out["order"].append(("D", len(out["D"]) - 1))
        elif tag == "W":
            if not out["D"]:
                out["FAIL"].append("W line before any D line")
            else:
                out["D"][-1]["words"].append(fields[2])
        elif tag == "X":
            out["X"].append(int(fields[1]))
            out["order"].append(("X", len(out["X"]) - 1))
        elif tag in ("G", "B", "A"):
            out[tag] += 1
            if tag != "A":
                out["closes"].append(int(fields[1]))
        elif tag == "R":
            out["drops"][fields[2]][int(fields[1])] += 1
            out["R"].append((int(fields[1]), fields[2], int(fields[3])))
        elif tag == "E":
            out["E"].append(tuple(int(f) for f in fields[1:7]))
        elif tag == "FLUSH":
            link = {"beam": 0, "elem_a": 1, "elem_b": 2}[fields[1]]
            out["flushed"] += [(link, int(s)) for s in fields[2:]]
        elif tag in ("PARTIAL", "LOST"):
            link = {"beam": 0, "elem_a": 1, "elem_b": 2}[fields[1]]
            out[tag.lower()].append((link, int(fields[2])))
        elif tag == "FLUSHWAIT":
            out["flush_waits"].append(int(fields[2]))
        elif tag == "S":
            out["S"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif tag in ("T", "P", "C"):
            out[tag].append((int(fields[1]), int(fields[2])))
        elif tag == "Q":
            out["Q"].append(int(fields[1]))
        elif tag in ("O", "F", "J"):
            out[tag].append(int(fields[1]))
        elif tag == "K":
            out["K"].append((int(fields[1]), int(fields[2])))
        elif tag == "PULSE":
            out["PULSE"].append(tuple(int(f) for f in fields[1:4]))
        elif tag == "OVERFLOW":
            link = {"beam": 0, "elem_a": 1, "elem_b": 2}[fields[1]]
            out["overflow"].append((link, int(fields[2]), int(fields[3])))
            out["FAIL"].append(line.strip())
        elif tag == "U":
            out["U"].append(int(fields[1]))
        elif tag == "STARTUP":
            out["startup"] = int(fields[1])
        elif tag == "STALL":
            out["STALL"][int(fields[2])] = (int(fields[1]), int(fields[3]))
        elif tag == "FAIL":
            out["FAIL"].append(line.strip())
        elif tag == "RMW":
            out["rmw"] = (int(fields[1]), int(fields[5]))
        elif tag == "INFLIGHT":
            out["in_flight"] = int(fields[1])
        elif tag == "OFFSET":
            out["offset"][fields[1]] = int(fields[2])
        elif tag == "END":
            out["end"] = (int(fields[1]), int(fields[2]))
        elif tag in ("START", "CMD", "RELEASED", "-", "%Warning:"):
            pass
        elif tag.startswith("%") or "Assertion" in line:
            out["FAIL"].append(line.strip())
    return out


def check(scenario, out, results):
    name = scenario.name
    beams = scenario.beams

    def record(check_name, ok, message=""):
        results.append((name + "/" + check_name, ok, message))

    record("completed", out["end"] is not None and not out["FAIL"],
           "no END line" if out["end"] is None else "; ".join(out["FAIL"][:5]))

    removed = out["flushed"] + out["partial"] + out["lost"]
    try:
        control, drops = core_model.run_reference(scenario, removed)
    except core_model.ScenarioError as error:
        record("scenario", False, str(error))
        return

    # broadcast vectors
    expected = core_model.expected_vectors(control, beams)
    observed = [(v[1], v[2], v[3], v[4]) for v in out["V"]]
    if len(observed) != len(expected):
        record("vectors", False, "%d vectors, expected %d" % (len(observed), len(expected)))
    else:
        bad = [i for i, (a, b) in enumerate(zip(observed, expected)) if a != b]
        record("vectors", not bad, "" if not bad else
               "vector %d differs: channel/bank/first %s, expected %s"
               % (bad[0], observed[bad[0]][:3], expected[bad[0]][:3]))

    # dump records and correlator sums. An integration whose stream was
    # stopped is not dumped, and one whose stream may or may not end in time
    # may be missing.
    expected_dumps = [i for i in control.closed if i.dump != "no"]
    dumps = out["D"]
    problems = []
    pairs = []
    position = 0
    for number, dump in enumerate(dumps):
        while position < len(expected_dumps) and \
                expected_dumps[position].dump == "maybe" and \
                expected_dumps[position].number != dump["number"]:
            position += 1
        if position == len(expected_dumps):
            problems.append("dump of integration %d not expected" % dump["number"])
            break
        pairs.append((number, dump, expected_dumps[position]))
        position += 1
    missing = [i.number for i in expected_dumps[position:] if i.dump == "yes"]
    if missing:
        problems.append("no dump of integrations %s" % missing)
    cut_during = set()
    for position, (kind, _) in enumerate(out["order"]):
        if kind == "X":
            before = [i for k, i in out["order"][:position] if k == "D"]
            if before:
                cut_during.add(before[-1])
    for number, dump, integration in pairs:
        header = (dump["number"], dump["first"], dump["length"], dump["status"],
                  dump["tag"], dump["bank"])
        want = (integration.number, integration.first_sample, integration.length,
                integration.status, integration.tag, integration.bank)
        if header != want:
            problems.append("dump %d header %s, expected %s" % (dump["number"], header, want))
        words = core_model.correlation_words(integration)
        if len(dump["words"]) < len(words) and number in cut_during:
            words = words[:len(dump["words"])]
        if dump["words"] != words:
            wrong = [i for i, (a, b) in enumerate(zip(dump["words"], words)) if a != b]
            first = wrong[0] if wrong else min(len(words), len(dump["words"]))
            problems.append("dump %d: %d of %d words differ, first at %d"
                            % (dump["number"], len(wrong), len(words), first))
    record("dumps", not problems, "; ".join(problems[:4]))

    # cuts at the boundary after a held dump, or after a dump that may start
    # late behind its stream
    expected_cuts = 0
    late = set()
    for index, integration in enumerate(control.closed[:-1]):
        if integration.number in scenario.holds and integration.dump == "yes":
            expected_cuts += 1
        if integration.dump == "maybe":
            late.add(integration.number)
    order = [kind for kind, _ in out["order"]]
    cut_ok = expected_cuts <= len(out["X"]) <= expected_cuts + len(late)
    for position, kind in enumerate(order):
        if kind == "X":
            before = [out["D"][i]["number"] for k, i in out["order"][:position] if k == "D"]
            if not before or before[-1] not in scenario.holds | late:
                cut_ok = False
    record("cuts", cut_ok, "%d cuts, expected %d%s" % (
        len(out["X"]), expected_cuts, " to %d" % (expected_cuts + len(late)) if late else ""))

    # event counters
    counts = {"good": out["G"], "bad": out["B"], "abandoned": out["A"]}
    message = []
    if counts != control.counts:
        message.append("integrations %s, expected %s" % (counts, control.counts))
    if out["drops"] != drops:
        message.append("drops %s, expected %s" % (out["drops"], drops))
    record("events", not message, "; ".join(message))

    check_aligner(scenario, control, out, record)
    if scenario.pace is not None:
        check_pace(scenario, control, out, record)
    if scenario.pulses:
        fired = sorted(sample for _, sample, _ in out["PULSE"])
        outside = [f for f in out["FAIL"] if "loop pulse" in f]
        record("pulse", fired == sorted(scenario.pulses) and not outside,
               "pulses fired for %s, expected %s%s" % (
                   fired, sorted(scenario.pulses), "; " + outside[0] if outside else ""))
    check_stream(scenario, control, out, record)
    check_settle(scenario, out, record)
    check_tag_zero(scenario, out, record)

    # accumulator revisit distance, asserted cycle by cycle in the testbench
    if out["rmw"] is not None and control.used:
        reads, closest = out["rmw"]
        record("revisit", reads > 0 and closest >= PIPELINE_DEPTH,
               "%d reads, closest revisit %d cycles" % (reads, closest))

    # released samples in flight, the basis of the flush bound
    record("in_flight", out["in_flight"] is not None and out["in_flight"] <= IN_FLIGHT,
           "no INFLIGHT line" if out["in_flight"] is None else
           "%d samples in flight, at most %d expected" % (out["in_flight"], IN_FLIGHT))

    # largest read offset of each link FIFO, and reads deep enough into an
    # element FIFO to need the tenth offset bit where the scenario asks
    offsets = out["offset"]
    deepest = max(offsets.get("elem_a", 0), offsets.get("elem_b", 0))
    record("offsets", len(offsets) == 3 and deepest >= scenario.offset_least,
           "offsets read %s, an element offset of %d expected"
           % (offsets, scenario.offset_least))

    # link FIFO flushes: held records kept, the rest removed, bounded wait
    if scenario.flush_expect is not None or out["flush_waits"]:
        want = scenario.flush_expect or {}
        waits = out["flush_waits"]
        message = []
        if len(waits) != want.get("flushes", 0):
            message.append("%d flushes, expected %d" % (len(waits), want.get("flushes", 0)))
        for key, found in (("discarded", out["flushed"]), ("partial", out["partial"]),
                           ("lost", out["lost"])):
            if len(found) < want.get(key, 0):
                message.append("%d records %s, at least %d expected"
                               % (len(found), key, want[key]))
        if waits and max(waits) < want.get("wait", 0):
            message.append("longest wait %d cycles, a held record should keep it above %d"
                           % (max(waits), want["wait"]))
        if waits and max(waits) > FLUSH_BOUND:
            message.append("flush waited %d cycles, bound %d" % (max(waits), FLUSH_BOUND))
        removed = [sample for link, sample in out["flushed"] + out["partial"] + out["lost"]
                   if link == 0 and sample in want.get("kept", ())]
        if removed:
            message.append("beam records of %s removed, they were held" % removed)
        if out["in_flight"] is not None and out["in_flight"] < want.get("in_flight", 0):
            message.append("%d samples in flight, at least %d expected"
                           % (out["in_flight"], want["in_flight"]))
        record("flush", not message, "; ".join(message))
        if waits:
            print("     flush: %d flushes, longest wait %d cycles; %d records discarded, "
                  "%d cut, %d lost" % (len(waits), max(waits), len(out["flushed"]),
                                       len(out["partial"]), len(out["lost"])))

    if scenario.throughput:
        # judge only samples whose records were all in the FIFOs before the
        # previous sample started, so the path and not delivery set the pace
        starts = [v[0] for v in out["V"] if v[1] == 0]
        ready = []
        for records, _, _, _ in control.used:
            ready.append(max(r.cycle + (beams if r.link == 0 else core_model.PORTS) + 2
                             for r in records))
        gaps = [starts[i + 1] - starts[i] for i in range(min(len(starts), len(ready)) - 1)
                if ready[i + 1] + 20 <= starts[i]]
        if len(gaps) < scenario.throughput:
            record("throughput", False, "only %d backlogged samples" % len(gaps))
        else:
            worst = max(gaps)
            mean = sum(gaps) / len(gaps)
            record("throughput", worst <= 410,
                   "worst %d, mean %.1f cycles per time sample" % (worst, mean))
            print("     throughput: worst %d, mean %.1f cycles per time sample over %d "
                  "backlogged samples" % (worst, mean, len(gaps)))


def check_pace(scenario, control, out, record):
    """A clean run at full rate: every sample released, no record dropped,
    discarded by a full link FIFO or flushed, and the correlator's runs
    start no further apart than its bound wherever the next sample was
    already waiting."""
    problems = []
    sent = sorted(set(r.sample for link in scenario.records for r in link))
    released = sorted(e[2] for e in out["E"] if e[1])
    if released != sent:
        problems.append("%d samples released, %d sent, %s missing" % (
            len(released), len(sent), sorted(set(sent) - set(released))[:4]))
    if out["R"]:
        problems.append("%d records dropped, the first on link %d at %d" % (
            len(out["R"]), out["R"][0][0], out["R"][0][2]))
    if out["overflow"]:
        problems.append("%d records discarded by a full link FIFO, the first of %d on "
                        "link %d at %d" % (len(out["overflow"]), out["overflow"][0][1],
                                           out["overflow"][0][0], out["overflow"][0][2]))
    removed = out["flushed"] + out["partial"] + out["lost"]
    if removed:
        problems.append("%d records flushed" % len(removed))
    record("clean_run", not problems, "; ".join(problems))

    # run starts per element link, paired in order with offers, reference
    # reads and finishes
    bound = ISSUE_CYCLES // scenario.channels + TAKE_SLACK
    held_bound = bound + scenario.beams
    used = len(control.used)
    offers, ready, finished = out["O"], out["F"], out["J"]
    problems = []
    judged = []
    held = []
    spacing = []
    for link in (1, 2):
        starts = [c for c, number in out["K"] if number == link]
        if not len(starts) == len(offers) == len(ready) == len(finished) == used:
            problems.append("link %d: %d runs, %d offers, %d reference reads, %d finished for "
                            "%d samples" % (link, len(starts), len(offers), len(ready),
                                            len(finished), used))
            continue
        spacing += [b - a for a, b in zip(starts, starts[1:])]
        waiting = [starts[k + 1] - starts[k] for k in range(len(starts) - 1)
                   if ready[k + 1] <= finished[k] - WAIT_MARGIN]
        offered = [starts[k + 1] - starts[k] for k in range(len(starts) - 1)
                   if offers[k + 1] <= finished[k] - WAIT_MARGIN]
        judged += waiting
        held += offered
        if len(waiting) < scenario.pace:
            problems.append("link %d: %d gaps with the next sample waiting, at least %d "
                            "needed" % (link, len(waiting), scenario.pace))
        problems += ["link %d: runs %d cycles apart with the next sample waiting, bound %d"
                     % (link, gap, bound) for gap in waiting if gap > bound]
        problems += ["link %d: runs %d cycles apart with the next sample offered, bound %d"
                     % (link, gap, held_bound) for gap in offered if gap > held_bound]
    record("correlator_pace", not problems, "; ".join(problems[:4]))
    if spacing:
        print("     correlator: %d gaps judged, worst %s, bound %d; %d offered early, worst %s, "
              "bound %d; all run starts %d to %d cycles apart, mean %.1f"
              % (len(judged), max(judged) if judged else "none", bound, len(held),
                 max(held) if held else "none", held_bound, min(spacing), max(spacing),
                 sum(spacing) / len(spacing)))


def check_aligner(scenario, control, out, record):
    """Releases in order and charges per integration against the reference,
    and every drop and release between the arrival that allows it and, where
    the reference gives one, the arrival it must not wait for."""
    resets = sorted(c for c, name, _, _, _ in scenario.commands if name == "reset")

    def segment(cycle):
        return sum(1 for r in resets if r < cycle)

    # released samples and charges
    problems = []
    observed = [(segment(e[0]), e[2]) for e in out["E"] if e[1]]
    expected = [(r["segment"], r["sample"]) for r in control.releases]
    if observed != expected:
        wrong = next(i for i in range(len(observed) + 1)
                     if i == len(observed) or i == len(expected) or observed[i] != expected[i])
        problems.append("%d releases, expected %d, release %d is %s, expected %s" % (
            len(observed), len(expected), wrong,
            observed[wrong][1] if wrong < len(observed) else "missing",
            expected[wrong][1] if wrong < len(expected) else "none"))
    charges = Counter()
    count = 0
    key = None
    for cycle, release, sample, flags, second, second_sample in out["E"]:
        if release:
            key = control.release_keys[count] if count < len(control.release_keys) \
                else (segment(cycle), "extra")
            count += 1
            continue
        if key is None or key[0] != segment(cycle):
            key = (segment(cycle), None)
        charges[key + (sample, flags)] += 1
        if second:
            charges[key + (second_sample, flags)] += 1

    def listed(counter):
        return ", ".join("%s of integration %s flags %02x" % (c[2], c[1], c[3])
                         for c in sorted(counter.elements(), key=str)[:4]) or "none"

    if charges != control.charges:
        problems.append("charges missing: %s; unexpected: %s" % (
            listed(control.charges - charges), listed(charges - control.charges)))
    record("aligner", not problems, "; ".join(problems[:4]))

    # drop timing
    problems = []
    margins = []
    for link in range(3):
        seen = [(kind, cycle) for number, kind, cycle in out["R"]
                if number == link and kind != "overflow"]
        want = control.dropped[link]
        kinds = [k for k, _ in seen]
        wanted = [d["kind"] for d in want]
        if kinds != wanted:
            wrong = next(i for i in range(len(kinds) + 1) if i == len(kinds) or
                         i == len(wanted) or kinds[i] != wanted[i])
            problems.append("link %d: %d drops, expected %d, drop %d is %s, expected %s" % (
                link, len(kinds), len(wanted), wrong,
                kinds[wrong] if wrong < len(kinds) else "missing",
                "%s of %d" % (wanted[wrong], want[wrong]["sample"])
                if wrong < len(wanted) else "none"))
        # drops are paired in order up to the first one of another kind
        for (kind, cycle), drop in zip(seen, want):
            if kind != drop["kind"]:
                break
            if cycle < drop["earliest"]:
                problems.append("link %d: drop of %d at %d, before the arrival at %d that "
                                "allows it" % (link, drop["sample"], cycle, drop["earliest"]))
            if drop["deadline"] is not None:
                margins.append(drop["deadline"] - cycle)
                if cycle > drop["deadline"]:
                    problems.append("link %d: drop of %d under rule %d at %d, after the "
                                    "arrival at %d that ends the wait" % (
                                        link, drop["sample"], drop["rule"], cycle,
                                        drop["deadline"]))
    record("drop_timing", not problems, "; ".join(problems[:4]))

    # release timing, each release paired with the first of its sample
    problems = []
    releases = {}
    for e in out["E"]:
        if e[1]:
            releases.setdefault((segment(e[0]), e[2]), []).append(e[0])
    prompt = []
    for want in control.releases:
        cycles = releases.get((want["segment"], want["sample"]))
        if not cycles:
            continue
        cycle = cycles.pop(0)
        if cycle < want["earliest"]:
            problems.append("release of %d at %d, before its records arrived at %d" % (
                want["sample"], cycle, want["earliest"]))
        if want["deadline"] is not None:
            prompt.append(want["deadline"] - cycle)
            if cycle > want["deadline"]:
                problems.append("release of %d at %d waited for the record arriving at %d" % (
                    want["sample"], cycle, want["deadline"]))
    record("release_timing", not problems, "; ".join(problems[:4]))
    if margins or prompt:
        print("     aligner: %d drops under rule 1 or 5%s, %d releases that must not wait%s" % (
            len(margins), ", closest %d cycles before the deadline" % min(margins)
            if margins else "", len(prompt),
            ", closest %d cycles before the deadline" % min(prompt) if prompt else ""))


def split_sets(words):
    """Cut the stream into sets at each header; a set without a trailer was
    stopped or given up."""
    sets, problems = [], []
    current = None
    for cycle, kind, value in words:
        if kind == 1:
            if current is not None:
                sets.append(current)
            current = {"header": value, "cycle": cycle, "last": cycle, "data": [],
                       "trailer": None}
        elif current is None:
            problems.append("word of kind %d outside a set at %d" % (kind, cycle))
        elif kind == 0:
            current["data"].append("%016x" % value)
            current["last"] = cycle
        else:
            current["trailer"] = value
            current["last"] = cycle
            sets.append(current)
            current = None
    if current is not None:
        sets.append(current)
    return sets, problems


def check_stream(scenario, control, out, record):
    observed, problems = split_sets(out["S"])
    field = (1 << 59) - 1
    number_mask = 0xFFFFFFFF
    index = 0
    matched = []
    for want in control.sets:
        if index == len(observed):
            if not want.may_be_absent:
                problems.append("%s set of integration %d missing" % (
                    "refresh" if want.refresh else "solved", want.number))
            continue
        got = observed[index]
        header = got["header"] & field
        expected = want.header() & field
        if want.refresh:
            header &= ~number_mask
            expected &= ~number_mask
        if header != expected:
            if want.may_be_absent:
                continue
            problems.append("set %d at %d: header %015x, expected %015x" % (
                index, got["cycle"], got["header"] & field, want.header() & field))
            index += 1
            continue
        index += 1
        matched.append((got, want))
        number = got["header"] & number_mask
        trailer = (want.tag << 32) | number
        if want.refresh:
            if got["data"] or got["trailer"] != trailer:
                problems.append("refresh set at %d: %d data words, trailer %s" % (
                    got["cycle"], len(got["data"]),
                    "none" if got["trailer"] is None else "%012x" % got["trailer"]))
            continue
        words = core_model.stream_words(want.integration)
        data = got["data"]
        wrong = [i for i, (a, b) in enumerate(zip(data, words)) if a != b]
        if wrong or len(data) > len(words):
            problems.append("solved set %d: %d words differ, first at %d" % (
                want.number, len(wrong), wrong[0] if wrong else len(words)))
        ended = got["trailer"] is not None
        if ended and (got["trailer"] != trailer or len(data) != len(words)):
            problems.append("solved set %d: trailer %012x after %d words" % (
                want.number, got["trailer"], len(data)))
        if want.outcome == "complete" and not ended:
            problems.append("solved set %d stopped after %d words" % (want.number, len(data)))
        if want.outcome in ("given_up", "stopped") and ended:
            problems.append("solved set %d ended, expected it %s" % (want.number, want.outcome))
        if want.prefix is not None and len(data) != want.prefix:
            problems.append("solved set %d %s after %d words, expected %d" % (
                want.number, want.outcome, len(data), want.prefix))
    if index < len(observed):
        problems.append("%d sets more than expected, the first at %d" % (
            len(observed) - index, observed[index]["cycle"]))
    record("stream", not problems, "; ".join(problems[:4]))

    # Order against the broadcast bus and the dump: a solved set starts after
    # the quiet period of its bank, ends before its dump starts, and a set
    # given up lets the dump start between the stall limit and the end of the
    # stall.
    problems = []
    beams = scenario.beams
    for got, want in matched:
        if want.refresh:
            continue
        bank = want.integration.bank
        beats = [v[0] + beams - 1 for v in out["V"] if v[2] == bank and v[0] < got["cycle"]]
        if beats and got["cycle"] - max(beats) <= core_model.QUIET:
            problems.append("solved set %d starts %d cycles after the last beat" % (
                want.number, got["cycle"] - max(beats)))
        dumps = [d for d in out["D"] if d["number"] == want.number and
                 d["cycle"] > want.cycle]
        if dumps and dumps[0]["cycle"] <= got["last"]:
            problems.append("dump of %d starts at %d, before its set ends at %d" % (
                want.number, dumps[0]["cycle"], got["last"]))
        if want.outcome == "given_up":
            stall = out["STALL"].get(want.number)
            if stall is None or not dumps:
                problems.append("set %d: no stall or no dump after it" % want.number)
            else:
                wait = dumps[0]["cycle"] - stall[0]
                if not core_model.STALL_LIMIT - 2 <= wait <= stall[1]:
                    problems.append("set %d given up %d cycles into a stall of %d" % (
                        want.number, wait, stall[1]))
                print("     stream: set %d given up, dump %d cycles into the stall" % (
                    want.number, wait))
    solved = sum(1 for got in observed if not got["header"] >> 58 & 1)
    if len(out["Q"]) != solved:
        problems.append("%d event_solved pulses for %d solved sets" % (len(out["Q"]), solved))
    record("stream_order", not problems, "; ".join(problems[:4]))


def check_settle(scenario, out, record):
    """Under tag 0 settled rises STARTUP cycles after the core reset ends,
    and under any other tag WEIGHT_LATENCY + 16 sample periods after the
    report of the tag in force. It falls where a commit takes effect or the
    core is reset."""
    delay = (scenario.weight_latency + 16) * scenario.period
    resets = [(c, c + a + 3) for c, name, a, _, _ in scenario.commands if name == "reset"]
    applies = [c for c, _ in out["C"]]
    releases = out["U"]
    problems = []
    if out["startup"] != STARTUP:
        problems.append("testbench built with STARTUP_SETTLE %s, the model has %d"
                        % (out["startup"], STARTUP))
    if not releases:
        problems.append("no release of the power-up reset")

    # the register model returns the tag to 0 at a core reset
    def tag_at(cycle):
        tag = 0
        for c, value in sorted(out["C"] + [(r, 0) for r in releases]):
            if c < cycle:
                tag = value
        return tag

    def interrupted(low, high):
        return any(low < c <= high for c in applies) or \
            any(low < r <= high for r, _ in resets)

    rises = [c for c, v in out["T"] if v == 1]
    falls = [c for c, v in out["T"] if v == 0]
    reports = [(c, tag) for c, tag in out["P"] if tag == tag_at(c) and tag != 0]

    # tag 0: the startup count from each release of the reset
    startups = []
    for release in releases:
        later = [c for c in applies if c > release] + \
            [r for r, _ in resets if r > release] + [scenario.end]
        due = [c for c in rises if release < c <= min(later)]
        if release + STARTUP + STARTUP_SLACK + 2 < min(later) and not due:
            problems.append("no rise of settled %d cycles after the reset released at %d"
                            % (STARTUP, release))
    delays = []
    for rise in rises:
        if tag_at(rise) == 0:
            release = max([r for r in releases if r < rise], default=None)
            measured = rise - release if release is not None else None
            startups.append(measured)
            if measured is None or not STARTUP <= measured <= STARTUP + STARTUP_SLACK:
                problems.append("settled under tag 0 at %d, %s cycles after the reset was "
                                "released, expected %d to %d" % (rise, measured, STARTUP,
                                                                 STARTUP + STARTUP_SLACK))
            continue
        causes = [c for c, _ in reports if c < rise and not interrupted(c, rise)]
        if not causes:
            problems.append("settled at %d without a report of the tag in force" % rise)
            continue
        measured = rise - causes[-1]
        delays.append(measured)
        if abs(measured - delay) > 4:
            problems.append("settled %d cycles after the report at %d, expected %.1f" % (
                measured, causes[-1], delay))
    for report, _ in reports:
        state = [v for c, v in out["T"] if c <= report]
        if state and state[-1] == 1:
            continue
        if report + delay + 8 >= scenario.end or interrupted(report, report + delay + 8):
            continue
        if not any(report < r <= report + delay + 8 for r in rises):
            problems.append("report at %d never settled the weights" % report)
    for fall in falls:
        if not any(0 <= fall - c <= 3 for c in applies) and \
                not any(low <= fall <= high for low, high in resets):
            problems.append("settled dropped at %d without a commit or reset" % fall)
    for apply in applies:
        state = [v for c, v in out["T"] if c <= apply]
        if state and state[-1] == 1 and not any(0 <= f - apply <= 3 for f in falls):
            problems.append("commit at %d left the weights settled" % apply)
    wrong = [(c, tag) for c, tag in out["P"] if tag != tag_at(c)]
    print("     settle: %d reports, %d of another tag, %d rises under tag 0 after %s cycles "
          "(%d expected), %d after reports after %s cycles (%.1f expected), %d falls"
          % (len(out["P"]), len(wrong), len(startups), startups, STARTUP, len(delays), delays,
             delay, len(falls)))
    record("settle", not problems, "; ".join(problems[:4]))


def check_tag_zero(scenario, out, record):
    """No refresh set under tag 0, and with cfg_solve_enable from the
    register model no set at all. Every commit that takes effect brings a
    refresh set of its tag."""
    sets, _ = split_sets(out["S"])
    problems = []
    tag_of = [((got["header"] >> 32) & 0xFFFF, bool(got["header"] >> 58 & 1), got["cycle"])
              for got in sets]
    for tag, refresh, cycle in tag_of:
        if tag == 0 and (refresh or not scenario.solve_tied):
            problems.append("%s set under tag 0 at %d" % ("refresh" if refresh else "solved", cycle))
    # the first set after a commit, before the next boundary
    closes = sorted(out["closes"])
    for apply, tag in out["C"]:
        following = [c for c in closes if c > apply] + [scenario.end]
        first = [(value, refresh, cycle) for value, refresh, cycle in tag_of if cycle > apply]
        if not first or first[0] != (tag, True, first[0][2]) or first[0][2] >= following[0]:
            problems.append("no refresh set of tag %d between the commit at %d and the next "
                            "boundary at %d" % (tag, apply, following[0]))
    record("tag_zero", not problems, "; ".join(problems[:4]))


def run(selection):
    cases = []
    for scenario in core_model.scenarios():
        cases.append(("default", scenario))
    cases.append(("late", core_model.nominal("nominal_late_pointer")))
    late_peek = core_model.exception_peek()
    late_peek.name += "_late_pointer"
    cases.append(("late", late_peek))
    cases.append(("beams74", core_model.nominal("nominal_74_beams", beams=74)))
    cases.append(("default", core_model.loop_toggle_dispatch()))
    grade7 = core_model.GRADE7_CYCLES_PER_SAMPLE
    cases.append(("grade7", core_model.nominal_grade7()))
    cases.append(("grade7", core_model.unsettled(core_model.nominal_grade7())))
    cases.append(("grade7", core_model.throughput_320()))
    cases.append(("grade7", core_model.loop_toggle_dispatch("loop_toggle_dispatch_grade7",
                                                            period=grade7)))
    if selection:
        cases = [(v, s) for v, s in cases if s.name in selection]
        if not cases:
            raise CannotRun("no scenario named %s" % ", ".join(selection))

    binaries = {}
    results = []
    for variant, scenario in cases:
        settings = VARIANTS[variant]
        if settings.get("PERIOD_EIGHTHS", PERIOD_EIGHTHS) != scenario.period * 8:
            raise CannotRun("%s is timed for %.3f cycles a sample, the %s build for %.3f"
                            % (scenario.name, scenario.period, variant,
                               settings.get("PERIOD_EIGHTHS", PERIOD_EIGHTHS) / 8))
        scenario.channels = settings.get("CORRELATOR_CHANNELS", 1)

        # A variant that does not build fails each of its scenarios and
        # leaves the others to run.
        if variant not in binaries:
            try:
                binaries[variant] = build(variant)
            except BuildFailed as error:
                binaries[variant] = error
        if isinstance(binaries[variant], BuildFailed):
            results.append((scenario.name + "/completed", False,
                            "cannot run: %s" % binaries[variant]))
            print("FAIL %s/completed: cannot run: %s" % (scenario.name, binaries[variant]))
            continue
        directory = os.path.join(BUILD, "cases", scenario.name)
        os.makedirs(directory, exist_ok=True)
        scenario.write(directory)
        command = [binaries[variant], "+dir=" + directory] + scenario.plusargs()
        try:
            result = subprocess.run(command, capture_output=True, text=True,
                                    timeout=RUN_TIMEOUT)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "FAIL time-out after %d s\n" % RUN_TIMEOUT
        with open(os.path.join(directory, "run.log"), "w") as f:
            f.write(text)
        out = parse(text.splitlines())
        before = len(results)
        check(scenario, out, results)
        for check_name, ok, message in results[before:]:
            print("%s %s%s" % ("PASS" if ok else "FAIL", check_name,
                               "" if ok or not message else ": " + message))
    return results


def main():
    try:
        results = run(sys.argv[1:])
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("0 passed, 1 failed")
        return 2
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
