#!/usr/bin/env python3
# ============================================================================
# loop_disable_run.py  Loop disable sweep of integration control
# ============================================================================
"""Usage: python3 tb/unit/loop_disable_run.py

Prints one PASS or FAIL line per sweep and check group and 'N passed, M
failed'. Exit status 1 on a failed check, 2 when the test cannot run.
LOOP_DISABLE_RTL names another directory holding integration_control.v, and
LOOP_DISABLE_BUILD another build directory."""

import concurrent.futures
import os
import shutil
import subprocess
import sys
import time
from collections import namedtuple

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

RTL = os.path.abspath(os.environ.get("LOOP_DISABLE_RTL", os.path.join(ROOT, "rtl")))
BUILD = os.path.abspath(os.environ.get("LOOP_DISABLE_BUILD",
                                       os.path.join(ROOT, "build", "loop_disable")))
BENCH = os.path.join(HERE, "loop_disable_tb.v")
JOBS = 3
RUN_TIMEOUT = 60

LENGTH = 8
FIRST_RELEASE = 40
FIRST_CYCLE = 5
# Samples released from the enable on, enough for the anchored integration
# to close and be dumped
SAMPLES_AFTER = 10
SHOWN = 3

# ============================================================================
# Sweeps
# ============================================================================
# The two release patterns are one sample every 60 cycles with the slot
# taken at once, and one every 10 cycles behind a slot held 60 cycles, so
# integration control spends most of each sample in DISPATCH. Integration 0
# is bad, so the second windows hold the boundary of integration 1, the
# first that closes good and is solved. A commit sweep arms a commit one
# cycle before each pulse, and the long pulses start every fifth cycle.
Sweep = namedtuple("Sweep", "name spacing hold period commit lengths first last step needs")

MAIN = ("before", "anchor", "accumulate", "boundary")
SECOND = ("good boundary",)
SWEEPS = (
    Sweep("spacing_60",           60, 0,  60, False, (1,),      FIRST_CYCLE,     600,  1, MAIN),
    Sweep("spacing_60_commit",    60, 0,  60, True,  (1,),      FIRST_CYCLE + 1, 600,  1, MAIN),
    Sweep("spacing_60_second",    60, 0,  60, False, (1,),      990,             1010, 1, SECOND),
    Sweep("dispatch_wait",        10, 60, 62, False, (1,),      FIRST_CYCLE,     620,  1, MAIN),
    Sweep("dispatch_wait_commit", 10, 60, 62, True,  (1,),      FIRST_CYCLE + 1, 620,  1, MAIN),
    Sweep("dispatch_wait_second", 10, 60, 62, False, (1,),      970,             1100, 1, SECOND),
    Sweep("long_spacing_60",      60, 0,  60, False, (30, 300), FIRST_CYCLE,     600,  5, MAIN),
    Sweep("long_dispatch_wait",   10, 60, 62, False, (30, 300), FIRST_CYCLE,     620,  5, MAIN),
)
GROUPS = ("finished", "coverage", "abandon", "closure", "anchor", "commit", "records")


class CannotRun(Exception):
    pass


# ============================================================================
# Build and run
# ============================================================================

def build():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun("%s not found" % tool)
    source = os.path.join(RTL, "integration_control.v")
    for path in (BENCH, source):
        if not os.path.isfile(path):
            raise CannotRun("missing %s" % path)
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "loop_disable_tb.vvp")
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-s", "loop_disable_tb",
               "-o", binary, BENCH, source]
    result = subprocess.run(command, capture_output=True, text=True)
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as f:
        f.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun("iverilog failed, see %s" % log)
    return binary


def plan(sweep):
    runs = [(sweep, -1, 0)]
    for length in sweep.lengths:
        for start in range(sweep.first, sweep.last + 1, sweep.step):
            runs.append((sweep, start, length))
    return runs


def simulate(binary, sweep, start, length):
    enable = max(start + length if start >= 0 else sweep.last, FIRST_RELEASE)
    samples = (enable - FIRST_RELEASE) // sweep.period + 1 + SAMPLES_AFTER
    limit = FIRST_RELEASE + samples * (sweep.spacing + sweep.hold + 40) + 1000
    command = ["vvp", "-n", binary, "+spacing=%d" % sweep.spacing, "+hold=%d" % sweep.hold,
               "+samples=%d" % samples, "+first=%d" % FIRST_RELEASE, "+limit=%d" % limit]
    if start >= 0:
        command += ["+pulse=%d" % start, "+length=%d" % length]
        if sweep.commit:
            command.append("+commit=%d" % (start - 1))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "vvp did not finish in %d s" % RUN_TIMEOUT
    if result.returncode != 0:
        return None, "vvp exit status %d: %s" % (result.returncode,
                                                result.stderr.strip()[:200])
    return result.stdout, None


# ============================================================================
# Parsing and the grid as the rules give it
# ============================================================================
FIELDS = {"LOOP": 2, "RELEASE": 2, "APPLY": 2, "GOOD": 1, "BAD": 1, "ABANDON": 1,
          "TAKE": 4, "DUMP": 6, "STREAM": 4, "COMMIT": 1, "END": 2, "TIMEOUT": 2}


class Log:
    def __init__(self, text):
        self.lines = {tag: [] for tag in FIELDS}
        self.errors = []
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            tag = words[0]
            try:
                values = [int(word) for word in words[1:]]
            except ValueError:
                values = None
            if tag not in FIELDS or values is None or len(values) != FIELDS[tag]:
                self.errors.append("unparsed line '%s'" % line.strip()[:80])
                continue
            self.lines[tag].append(values)
        if self.lines["TIMEOUT"]:
            self.errors.append("time-out at cycle %d" % self.lines["TIMEOUT"][0][0])
        elif not self.lines["END"]:
            self.errors.append("no END line")

    def __getitem__(self, tag):
        return self.lines[tag]


class Integration:
    def __init__(self, number, opened, kind, first_sample, tag):
        self.number = number
        self.opened = opened
        self.kind = kind
        self.first_sample = first_sample
        self.tag = tag
        self.closed = None
        self.closed_at = None
        self.abandoned_at = None


class Grid:
    """Integrations as opened, closed and abandoned at the ports. An open is
    a config_apply, a boundary when event_good or event_bad comes with it
    and an anchor otherwise. Integrations are numbered in order from 0,
    abandoned ones included, and a commit advances the tag at the next
    config_apply after it."""

    def __init__(self, log):
        self.integrations = []
        self.anomalies = []
        self.commit_opens = []
        releases = log["RELEASE"]
        commits = sorted(cycle for cycle, in log["COMMIT"])
        events = [(cycle, 0, "abandon") for cycle, in log["ABANDON"]]
        events += [(cycle, 1, "good") for cycle, in log["GOOD"]]
        events += [(cycle, 1, "bad") for cycle, in log["BAD"]]
        events += [(cycle, 2, "apply") for cycle, _ in log["APPLY"]]
        tag = 0
        current = None
        closed_now = None
        for cycle, _, kind in sorted(events):
            if kind == "abandon":
                if current is None:
                    self.anomalies.append("abandonment at %d with no integration open" % cycle)
                else:
                    current.abandoned_at = cycle
                current = None
            elif kind in ("good", "bad"):
                if current is None:
                    self.anomalies.append("%s close at %d with no integration open"
                                          % (kind, cycle))
                else:
                    current.closed = kind
                    current.closed_at = cycle
                    closed_now = current
                current = None
            else:
                boundary = closed_now is not None and closed_now.closed_at == cycle
                if current is not None:
                    self.anomalies.append("integration %d still open at the anchor at %d"
                                          % (current.number, cycle))
                if boundary:
                    first_sample = closed_now.first_sample + LENGTH
                else:
                    before = [sample for when, sample in releases if when < cycle]
                    if not before:
                        self.anomalies.append("anchor at %d before any release" % cycle)
                    first_sample = before[-1] if before else None
                takes = [c for c in commits if c < cycle]
                if takes:
                    tag += 1
                    commits = [c for c in commits if c >= cycle]
                current = Integration(len(self.integrations), cycle,
                                      "boundary" if boundary else "anchor", first_sample, tag)
                if takes:
                    self.commit_opens.append(current)
                self.integrations.append(current)

    def open_at(self, cycle):
        """The integration open after every event stamped up to cycle. An
        output stamped at the first edge of a pulse was registered one edge
        earlier, before the device saw the disable."""
        found = None
        for integration in self.integrations:
            if integration.opened > cycle:
                break
            ends = [c for c in (integration.closed_at, integration.abandoned_at) if c is not None]
            found = integration if not ends or min(ends) > cycle else None
        return found

    def first_opened_after(self, cycle):
        for integration in self.integrations:
            if integration.opened > cycle:
                return integration
        return None


# ============================================================================
# Checks of one run
# ============================================================================

def check_run(sweep, start, length, log):
    """Returns a message per check group, empty when the group passed and
    None when it does not apply."""
    out = {group: None for group in GROUPS}
    loop = [tuple(values) for values in log["LOOP"]]
    wanted = [(start, 0), (start + length, 1)]
    problems = list(log.errors)
    if loop != wanted:
        problems.append("loop changes %s, expected %s" % (loop, wanted))
    out["finished"] = "; ".join(problems)
    if log.errors:
        return out

    grid = Grid(log)
    releases = log["RELEASE"]
    release_of = {sample: cycle for cycle, sample in releases}
    dumps = {number: (cycle, first, size, status, tag)
             for cycle, number, first, size, status, tag in log["DUMP"]}
    solved = {number: (cycle, tag) for cycle, refresh, number, tag in log["STREAM"]
              if refresh == 0}
    refreshed = [(number, tag) for cycle, refresh, number, tag in log["STREAM"] if refresh == 1]
    enable = start + length

    # Abandonment of the integration open at the pulse
    victim = grid.open_at(start)
    abandoned = [i for i in grid.integrations if i.abandoned_at is not None]
    expected = 1 if victim else 0
    problems = []
    if len(log["ABANDON"]) != expected:
        problems.append("%d abandonments, %d expected (%s)" % (
            len(log["ABANDON"]), expected,
            "integration %d open" % victim.number if victim else "grid not anchored"))
    if victim and abandoned and abandoned[0] is not victim:
        problems.append("integration %d abandoned, %d was open"
                        % (abandoned[0].number, victim.number))
    if victim and victim.abandoned_at is not None and victim.abandoned_at <= start:
        problems.append("abandoned at %d, before the pulse" % victim.abandoned_at)
    out["abandon"] = "; ".join(problems)

    # The open integration is never closed, dumped or solved
    problems = []
    if victim:
        if victim.closed:
            problems.append("integration %d closed %s at %d"
                            % (victim.number, victim.closed, victim.closed_at))
        if victim.number in dumps:
            problems.append("integration %d dumped at %d" % (victim.number, dumps[victim.number][0]))
        if victim.number in solved:
            problems.append("integration %d solved at %d"
                            % (victim.number, solved[victim.number][0]))
    out["closure"] = "; ".join(problems)

    # Anchor at the first sample released after the enable
    problems = []
    after = [(cycle, sample) for cycle, sample in releases if cycle >= enable]
    anchor = grid.first_opened_after(start)
    if not after:
        problems.append("no sample released after the enable at %d" % enable)
    elif anchor is None:
        problems.append("nothing opened after the pulse")
    elif anchor.kind != "anchor":
        problems.append("integration %d opened at a boundary at %d" % (anchor.number, anchor.opened))
    elif anchor.first_sample != after[0][1]:
        problems.append("anchored at %s released at %s, expected %d released at %d" % (
            anchor.first_sample, release_of.get(anchor.first_sample), after[0][1], after[0][0]))
    else:
        flags = [first for cycle, seq, use, first in log["TAKE"]
                 if seq == anchor.first_sample % 512]
        if flags != [1]:
            problems.append("dispatch of anchor sample %d flagged first %s"
                            % (anchor.first_sample, flags))
    skipped = {sample % 512 for cycle, sample in releases
               if cycle >= start and (not after or sample < after[0][1])}
    used = sorted(seq for cycle, seq, use, first in log["TAKE"] if use and seq in skipped)
    if used:
        problems.append("sample %d released during the disable was used" % (used[0] + 512))
    out["anchor"] = "; ".join(problems)

    # A commit armed before the pulse
    if sweep.commit:
        problems = []
        commit_cycle = log["COMMIT"][0][0] if log["COMMIT"] else None
        early = [i for i in grid.integrations if commit_cycle is not None and
                 commit_cycle < i.opened <= start]
        target = early[0] if early else anchor
        taken = grid.commit_opens[0] if grid.commit_opens else None
        if commit_cycle is None:
            problems.append("no COMMIT line")
        elif taken is None:
            problems.append("no config_apply after the commit at %d" % commit_cycle)
        elif taken is not target or (not early and taken.kind != "anchor"):
            problems.append("tag advanced at the %s at %d, expected at %s" % (
                taken.kind, taken.opened, "the config_apply at %d" % target.opened
                if early else "the anchor after the enable"))
        if anchor is not None and anchor.kind == "anchor":
            if anchor.number not in dumps:
                problems.append("integration %d, anchored after the enable, not dumped"
                                % anchor.number)
            elif dumps[anchor.number][4] != 1:
                problems.append("integration %d, anchored after the enable, dumped with tag %d"
                                % (anchor.number, dumps[anchor.number][4]))
        if taken is not None and not any(refresh and tag == 1 and cycle > taken.opened
                                         for cycle, refresh, number, tag in log["STREAM"]):
            problems.append("no refresh under tag 1 after the commit took effect")
        out["commit"] = "; ".join(problems)

    out["records"] = check_records(grid, dumps, solved, refreshed)
    return out


def check_records(grid, dumps, solved, refreshed):
    problems = list(grid.anomalies)
    closed = [i for i in grid.integrations if i.closed]
    by_number = {i.number: i for i in grid.integrations}
    for integration in closed:
        want_good = integration.number != 0
        if (integration.closed == "good") != want_good:
            problems.append("integration %d closed %s" % (integration.number, integration.closed))
        if integration.number not in dumps:
            problems.append("integration %d closed at %d, not dumped"
                            % (integration.number, integration.closed_at))
            continue
        _, first, size, status, tag = dumps[integration.number]
        want = (integration.first_sample, LENGTH, integration.closed == "good", integration.tag)
        got = (first, size, bool(status & 1), tag)
        if got != want:
            problems.append("integration %d dumped as first/length/good/tag %s, expected %s"
                            % (integration.number, got, want))
    for number in sorted(dumps):
        if number not in by_number or not by_number[number].closed:
            problems.append("dump of integration %d, which was not closed" % number)
    for number, (cycle, tag) in sorted(solved.items()):
        integration = by_number.get(number)
        if integration is None or integration.closed != "good":
            problems.append("integration %d solved, it did not close good" % number)
        elif tag != integration.tag:
            problems.append("integration %d solved under tag %d" % (number, tag))
        elif any(o.opened == integration.closed_at for o in grid.commit_opens):
            problems.append("integration %d solved, a commit took effect at its close" % number)
    for number, tag in refreshed:
        if tag == 0:
            problems.append("refresh of integration %d under tag 0" % number)
    return "; ".join(problems[:SHOWN])


def check_coverage(sweep, log):
    """The window must hold what the sweep needs: cycles before the first
    release, the first anchor, an accumulate and a boundary, each from its
    release to the take of its dispatch. Behind a held slot, the accumulate
    and the boundary must be released while the slot still holds the sample
    before them, so integration control waits in DISPATCH."""
    if log.errors:
        return "baseline run: " + "; ".join(log.errors), "baseline run failed"
    grid = Grid(log)
    takes = {seq: cycle for cycle, seq, use, first in log["TAKE"]}
    releases = log["RELEASE"]
    spans = []
    for index, (cycle, sample) in enumerate(releases):
        taken = takes.get(sample % 512)
        if taken is None:
            continue
        following = releases[index + 1][0] if index + 1 < len(releases) else taken
        waited = index > 0 and takes.get((sample - 1) % 512, 0) > cycle
        opened = [i for i in grid.integrations if cycle < i.opened <= following]
        kind = opened[0].kind if opened else "accumulate"
        if kind == "boundary" and grid.integrations[opened[0].number - 1].closed == "good":
            kind = "good boundary"
        spans.append((kind, cycle, taken, waited))

    def inside(kind):
        wait = sweep.hold > 0 and kind != "anchor"
        return [span for span in spans if span[0] == kind and sweep.first <= span[1]
                and span[2] <= sweep.last and (span[3] or not wait)]

    problems = []
    for need in sweep.needs:
        if need == "before":
            if not releases or releases[0][0] <= sweep.first:
                problems.append("no cycle before the first release")
        elif not inside(need):
            problems.append("no %s%s inside the window" % (
                need, " behind a DISPATCH wait" if sweep.hold > 0 and need != "anchor" else ""))
    if log["ABANDON"]:
        problems.append("abandonment without a pulse")
    boundary = inside(sweep.needs[-1])
    detail = "window %d to %d, first release %d, %s released %s, taken %s" % (
        sweep.first, sweep.last, releases[0][0] if releases else -1, sweep.needs[-1],
        boundary[0][1] if boundary else "-", boundary[0][2] if boundary else "-")
    return "; ".join(problems), detail


# ============================================================================
# Main
# ============================================================================

def main():
    started = time.monotonic()
    try:
        binary = build()
    except CannotRun as error:
        print("loop_disable_run: %s" % error)
        print("0 passed, 1 failed")
        return 2
    print("loop_disable_run: %s, build %s" % (os.path.join(RTL, "integration_control.v"), BUILD))

    runs = [run for sweep in SWEEPS for run in plan(sweep)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        outputs = list(pool.map(lambda run: simulate(binary, *run), runs))

    tallies = {}
    notes = []
    cannot_run = False
    for (sweep, start, length), (text, error) in zip(runs, outputs):
        log = Log(text or "")
        if error:
            log.errors.insert(0, error)
        if start < 0:
            message, detail = check_coverage(sweep, log)
            notes.append("%s: %s" % (sweep.name, detail))
            results = {"finished": "; ".join(log.errors), "coverage": message}
        else:
            results = check_run(sweep, start, length, log)
        for group, message in results.items():
            if message is None:
                continue
            tally = tallies.setdefault((sweep.name, group), [0, []])
            tally[0] += 1
            if message:
                tally[1].append("pulse %d+%d: %s" % (start, length, message)
                                if start >= 0 else message)
        if log.errors:
            cannot_run = True

    for note in notes:
        print("  " + note)
    passed = failed = 0
    for sweep in SWEEPS:
        for group in GROUPS:
            if (sweep.name, group) not in tallies:
                continue
            count, failures = tallies[(sweep.name, group)]
            if failures:
                failed += 1
                print("FAIL %s/%s: %d of %d runs; %s" % (sweep.name, group, len(failures), count,
                                                       " | ".join(failures[:SHOWN])))
            else:
                passed += 1
                print("PASS %s/%s: %d runs" % (sweep.name, group, count))
    print("%d runs on %d jobs in %.0f s" % (len(runs), JOBS, time.monotonic() - started))
    print("%d passed, %d failed" % (passed, failed))
    if cannot_run:
        return 2
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
