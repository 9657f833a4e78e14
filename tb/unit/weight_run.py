#!/usr/bin/env python3
# ============================================================================
# weight_run.py  Build, run and check the weight link unit testbench
# ============================================================================
"""Usage: python3 tb/unit/weight_run.py [case ...]

Prints 'N passed, M failed' and exits 1 on a failed check, 2 when the
testbench cannot be built or run. WEIGHT_RTL names another directory holding
the RTL files and WEIGHT_BUILD another build directory."""

import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import weight_cases  # noqa: E402
from weight_cases import FRAMES, PORTS, BEAMS, unpack16  # noqa: E402

RTL = os.path.abspath(os.environ.get("WEIGHT_RTL", os.path.join(ROOT, "rtl")))
BUILD = os.path.abspath(os.environ.get("WEIGHT_BUILD", os.path.join(ROOT, "build", "weight_unit")))
CASE_LIST = os.path.join(ROOT, "tests", "cases", "weight", "cases.list")
RTL_FILES = ("weight_corrector.v", "weight_link_tx.v", "weight_frame_buffer.v", "crc16.v",
             "sync_bit.v", "reset_sync.v")
SIM_FILES = ("ODDRX2F.v", "ECLKSYNCB.v", "CLKDIVF.v")
JOBS = 2
RUN_DEADLINE = 285

BIT_PS = 1.0e6 / 560.0
KEEP_ALIVE_BITS = 118 * 16
KEEP_ALIVE_PS = KEEP_ALIVE_BITS * BIT_PS
RESTART_FRAMES = 64
FRAME_BITS = 100 * 16
# 288 frames of 98 words with two idle words between them
SET_SPAN_PS = (FRAMES * 98 + (FRAMES - 1) * 2) * 16 * BIT_PS
SET_LIMIT_PS = 823.0e6 + 3.0e6
SENT_LIMIT_PS = 3.375e6
RECOVERY_PS = 10.0e6


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build():
    if shutil.which("verilator") is None:
        raise CannotRun("verilator not found")
    sources = [os.path.join(HERE, "weight_tb.sv"),
               os.path.join(ROOT, "tb", "top", "weight_receiver.sv")]
    sources += [os.path.join(RTL, name) for name in RTL_FILES]
    sources += sorted(set(glob.glob(os.path.join(RTL, "weight_*.v"))) - set(sources))
    sources += [os.path.join(ROOT, "sim", name) for name in SIM_FILES]
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise CannotRun("missing %s" % ", ".join(missing))
    directory = os.path.join(BUILD, "obj")
    os.makedirs(directory, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1fs", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "weight_tb",
               "-Mdir", directory, "-o", "weight_tb"] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as f:
        f.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun("verilator build failed, see %s/build.log" % BUILD)
    return os.path.join(directory, "weight_tb")


def read_cases(selected):
    if not os.path.isfile(CASE_LIST):
        raise CannotRun("missing %s" % CASE_LIST)
    cases = []
    with open(CASE_LIST) as f:
        for line in f:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 5 or fields[0] not in weight_cases.CASES:
                raise CannotRun("bad line in %s: %s" % (CASE_LIST, line.strip()))
            cases.append((fields[0], int(fields[1]), [float(x) for x in fields[2:]]))
    if selected:
        unknown = set(selected) - {name for name, _, _ in cases}
        if unknown:
            raise CannotRun("unknown case %s" % ", ".join(sorted(unknown)))
        cases = [entry for entry in cases if entry[0] in selected]
    return cases


def run_case(binary, deadline, name, seed, phases):
    directory = os.path.join(BUILD, "cases", name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    case = weight_cases.CASES[name](seed)
    case.write(directory)
    command = [binary, "+script=script.txt", "+seed=%d" % seed,
               "+sdram_phase=%g" % phases[0], "+edge_phase=%g" % phases[1],
               "+core_phase=%g" % phases[2], "+limit_us=%g" % case.limit_us,
               "+ready_delay=%d" % case.ready_delay]
    timeout = max(1.0, deadline - time.monotonic())
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=directory, capture_output=True, text=True,
                                timeout=timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode() if isinstance(error.stdout, bytes) \
            else (error.stdout or "")
        output += "\nFAIL 0 completed wall-clock time-out after %.0f s\n" % timeout
        status = -1
    with open(os.path.join(directory, "sim.log"), "w") as f:
        f.write(output)
    receiver = []
    path = os.path.join(directory, "receiver.log")
    if os.path.isfile(path):
        with open(path) as f:
            receiver = f.read().splitlines()
    return case, output.splitlines(), receiver, status, time.monotonic() - started


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

class Frame:

    def __init__(self, fields):
        self.start = float(fields[1])
        self.end = float(fields[2])
        self.bit = int(fields[3])
        self.gap = int(fields[4])
        self.numbers = [int(x, 16) for x in fields[5:9]]
        self.crc = int(fields[9], 16)
        self.payload = [int(x, 16) for x in fields[10:]]
        if len(self.payload) != PORTS:
            raise ValueError
        number = self.numbers[0]
        self.good = self.crc == 0xF and len(set(self.numbers)) == 1
        self.keep_alive = number & 0xFFFF == 0xFFFF
        self.set_number = number >> 16
        channel, beam = (number >> 8) & 0xFF, number & 0xFF
        self.index = BEAMS * channel + beam if channel < 4 and beam < BEAMS else None


class Log:

    def __init__(self, output, receiver):
        self.offers = []
        self.takes = []
        self.read_starts = []
        self.sents = []
        self.resets = []
        self.aborts = []
        self.start = None
        self.posts = []
        self.fails = []
        self.port = None
        self.end = None
        self.unparsed = []
        self.frames = []
        self.accepted = []
        self.discards = []
        self.errors = []
        self.stops = []
        for line in output:
            try:
                self.parse_output(line)
            except (ValueError, IndexError):
                self.unparsed.append(line)
        for line in receiver:
            try:
                self.parse_receiver(line)
            except (ValueError, IndexError):
                self.unparsed.append(line)
        self.frames.sort(key=lambda frame: frame.start)

    def parse_output(self, line):
        fields = line.split()
        if not fields:
            return
        tag = fields[0]
        if tag == "offer":
            self.offers.append((float(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
        elif tag == "take":
            self.takes.append((float(fields[1]), int(fields[2]), int(fields[3])))
        elif tag == "read_start":
            self.read_starts.append((float(fields[1]), int(fields[2], 16)))
        elif tag == "sent":
            self.sents.append((float(fields[1]), int(fields[2])))
        elif tag == "reset":
            self.resets.append((fields[1], float(fields[2]), float(fields[3])))
        elif tag == "start":
            self.start = float(fields[1])
        elif tag == "post":
            self.posts.append((float(fields[1]), int(fields[2], 16), int(fields[3])))
        elif tag == "abort":
            self.aborts.append((float(fields[1]), float(fields[2])))
        elif tag == "port":
            self.port = {fields[2]: int(fields[3]), fields[4]: int(fields[5]),
                         fields[6]: int(fields[7])}
        elif tag in ("read_stop", "stall", "receiver"):
            float(fields[1])
        elif tag == "FAIL":
            self.fails.append((fields[2], line.strip()))
        elif tag == "END":
            self.end = float(fields[1])
        elif tag == "-" and ("$finish" in line or "Verilator" in line or "S i m u" in line):
            pass
        else:
            raise ValueError

    def parse_receiver(self, line):
        fields = line.split()
        if not fields:
            return
        tag = fields[0]
        if tag == "frame":
            self.frames.append(Frame(fields))
        elif tag == "set":
            if fields[3] != "accepted":
                raise ValueError
            self.accepted.append((float(fields[1]), int(fields[2])))
        elif tag == "discard":
            self.discards.append((float(fields[1]), int(fields[2]), int(fields[3])))
        elif tag == "error":
            self.errors.append((float(fields[1]), " ".join(fields[2:])))
        elif tag == "stop":
            self.stops.append((float(fields[1]), float(fields[2])))
        else:
            raise ValueError


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def us(value):
    return "%.3f us" % (value / 1.0e6)


def assign_frames(log):
    """Weight frames of each take, in order of arrival. A good frame of index
    0 opens the latest take before it. Every other weight frame, and a bad
    frame while that take is short of 288 good frames, belongs to that take."""
    sets = [[] for _ in log.takes]
    stray = []
    current = None
    for frame in log.frames:
        if frame.keep_alive:
            continue
        if frame.good and frame.index == 0:
            earlier = [number for number, take in enumerate(log.takes) if take[0] < frame.start]
            current = earlier[-1] if earlier else None
        if current is None:
            stray.append(frame)
        elif frame.good or sum(1 for f in sets[current] if f.good) < FRAMES:
            sets[current].append(frame)
        else:
            stray.append(frame)
    return sets, stray


def check_case(name, case, output, receiver, status, results, report):
    def record(check, messages):
        results.append((name + "/" + check, not messages, "; ".join(messages[:4])))

    log = Log(output, receiver)
    sets, stray = assign_frames(log)
    resets = log.resets

    def overlaps_reset(start, end):
        return any(start < release and end > asserted for _, asserted, release in resets)

    recovery = []
    for domain, asserted, release in resets:
        after = [f.start for f in log.frames if f.good and f.start > release]
        recovery.append((asserted, after[0] if after else release + RECOVERY_PS))

    def in_recovery(when):
        return any(begin <= when <= end for begin, end in recovery)

    # Run
    messages = []
    if status != 0:
        messages.append("exit status %s" % status)
    if log.end is None:
        messages.append("no END line")
    if not receiver:
        messages.append("no receiver log")
    messages += [text for check, text in log.fails if check not in ("port", "sent", "link")]
    messages += ["unparsed: " + line[:60] for line in log.unparsed[:2]]
    record("completed", messages)

    offers = case.offers
    outcome = {}
    for number, (when, tag, weight_set) in enumerate(log.takes):
        offer = offers.get(tag)
        outcome[number] = offer["outcome"] if offer else "unknown"
    whole = [n for n in outcome if outcome[n] == "whole"]

    # Port protocol
    messages = [text for check, text in log.fails if check == "port"]
    for when, tag, weight_set in log.takes:
        if tag not in offers:
            messages.append("take of unknown tag %d" % tag)
    for tag, offer in offers.items():
        if tag not in [take[1] for take in log.takes]:
            messages.append("set %d never taken" % tag)
    record("port", messages)

    # Base set selection
    messages = []
    for when, tag, weight_set in log.takes:
        offer = offers.get(tag)
        starts = [entry for entry in log.read_starts if abs(entry[0] - when) < 1.0e6]
        if len(starts) != 1:
            messages.append("%d read starts within 1 us of the take of %d" % (len(starts), tag))
            continue
        if offer and starts[0][1] != offer["weight_set"] << 16:
            messages.append("set %d read from %05x, weight set %d" % (tag, starts[0][1],
                                                                     offer["weight_set"]))
    record("base_select", messages)

    # Payload against the model
    messages = []
    compared = 0
    for number, frames in enumerate(sets):
        offer = offers.get(log.takes[number][1])
        if offer is None:
            continue
        expected = case.expected_set(offer["weight_set"], offer["correction"])
        for frame in frames:
            if not frame.good or frame.index is None:
                continue
            compared += 1
            wrong = [p for p in range(PORTS) if frame.payload[p] != expected[frame.index][p]]
            if wrong:
                port = wrong[0]
                messages.append("set %d frame %d: %d words wrong, port %d %s, model %s" % (
                    offer["tag"], frame.index, len(wrong), port,
                    unpack16(frame.payload[port]), unpack16(expected[frame.index][port])))
    if compared == 0:
        messages.append("no weight frame compared")
    record("payload", messages)
    report.append("%s: %d weight frames compared with the model, %d words" % (
        name, compared, compared * PORTS))
    if name == "saturate":
        for number in whole:
            offer = offers[log.takes[number][1]]
            saturated, ties = case.statistics(offer["weight_set"], offer["correction"])
            report.append("%s: %d saturated parts and %d exact ties in the set" % (
                name, saturated, ties))

    # Sample number field
    messages = []
    for number, frames in enumerate(sets):
        tag = log.takes[number][1]
        good = [frame for frame in frames if frame.good]
        numbers = {frame.set_number for frame in good}
        if len(numbers) > 1:
            messages.append("set %d carries set numbers %s" % (tag, sorted(numbers)))
        for frame in good:
            if frame.index is None:
                messages.append("set %d: field %08x is no channel and beam" % (tag,
                                                                               frame.numbers[0]))
                break
    for frame in log.frames:
        if frame.crc == 0xF and len(set(frame.numbers)) != 1:
            messages.append("lanes carry %s" % " ".join("%08x" % n for n in frame.numbers))
            break
    record("number", messages)
    report.append("%s: set numbers %s" % (name, " ".join(
        str(frames[0].set_number) if frames else "-" for frames in sets)))

    # Frame order
    messages = []
    for number, frames in enumerate(sets):
        tag = log.takes[number][1]
        indices = [frame.index for frame in frames if frame.good]
        if indices != list(range(len(indices))):
            wrong = next(i for i, index in enumerate(indices) if index != i)
            messages.append("set %d: frame %s in place %d" % (tag, indices[wrong], wrong))
        if outcome[number] == "whole" and len(indices) != FRAMES:
            messages.append("set %d: %d of %d frames" % (tag, len(indices), FRAMES))
        if outcome[number] == "whole" and len(frames) != len(indices):
            messages.append("set %d: %d bad frames" % (tag, len(frames) - len(indices)))
    for frame in [frame for frame in stray if frame.good][:1]:
        messages.append("weight frame %08x outside any set at %s" % (frame.numbers[0],
                                                                     us(frame.start)))
    record("order", messages)

    # Idle words between frames
    messages = []
    for position, frame in enumerate(log.frames):
        if frame.gap < 0:
            if position > 0 and not in_recovery(frame.start):
                messages.append("frame at %s found by a hunt" % us(frame.start))
        elif frame.gap < 2:
            messages.append("%d idle words before the frame at %s" % (frame.gap, us(frame.start)))
    if case.keeps_up:
        for number in whole:
            frames = sets[number]
            gaps = sorted({frame.gap for frame in frames[1:]})
            starts = sorted({b.bit - a.bit for a, b in zip(frames, frames[1:])})
            if (gaps and gaps != [2]) or (starts and starts != [FRAME_BITS]):
                messages.append("set %d: idle gaps %s and frame starts %s bits apart" % (
                    log.takes[number][1], gaps, starts))
    record("gaps", messages)

    # CRC
    messages = []
    bad = [frame for frame in log.frames if frame.crc != 0xF]
    for frame in bad:
        if not overlaps_reset(frame.start, frame.end):
            lanes = " ".join(str(lane) for lane in range(4) if not frame.crc >> lane & 1)
            messages.append("CRC bad on lanes %s of the frame at %s" % (lanes, us(frame.start)))
    record("crc", messages[:4])
    report.append("%s: %d frames, %d with a bad CRC" % (name, len(log.frames), len(bad)))

    # Keep-alive frames
    messages = []
    keep_alive = [frame for frame in log.frames if frame.keep_alive and frame.good]
    for frame in keep_alive:
        if any(frame.payload):
            messages.append("keep-alive at %s with a payload" % us(frame.start))
            break
    spacings = set()
    for previous, frame in zip(log.frames, log.frames[1:]):
        if overlaps_reset(previous.start, frame.end):
            continue
        distance = frame.bit - previous.bit
        if frame.keep_alive and previous.keep_alive:
            spacings.add(distance)
            if distance != KEEP_ALIVE_BITS:
                messages.append("keep-alive %d bits after the one before, at %s" % (
                    distance, us(frame.start)))
        elif distance > KEEP_ALIVE_BITS:
            messages.append("frame %d bits after the one before, at %s" % (distance,
                                                                          us(frame.start)))
    first_weight = min([frame.start for frame in log.frames if not frame.keep_alive] or [float("inf")])
    before = [frame for frame in keep_alive if frame.end < first_weight]
    last_end = max([frame.end for frame in log.frames if not frame.keep_alive] or [0.0])
    after = [frame for frame in keep_alive if frame.start > last_end]
    if len(before) < 2:
        messages.append("%d keep-alive frames before the first set" % len(before))
    if len(after) < 2:
        messages.append("%d keep-alive frames after the last set" % len(after))
    record("keep_alive", messages)
    report.append("%s: %d keep-alive frames, %d before the first set, %d after the last; "
                  "spacings %s bits" % (name, len(keep_alive), len(before), len(after),
                                        sorted(spacings)))

    # Set sent report
    messages = [text for check, text in log.fails if check == "sent"]
    delays = []
    for number in whole:
        tag = log.takes[number][1]
        frames = sets[number]
        reports = [when for when, sent_tag in log.sents if sent_tag == tag]
        if len(reports) != 1:
            messages.append("set %d reported %d times" % (tag, len(reports)))
            continue
        if not frames:
            continue
        delay = reports[0] - frames[-1].end
        delays.append(delay)
        if delay < 0:
            messages.append("set %d reported %.1f ns before its last CRC bit left" % (
                tag, -delay / 1000.0))
        elif delay > SENT_LIMIT_PS:
            messages.append("set %d reported %s after its last CRC bit" % (tag, us(delay)))
    whole_tags = [log.takes[number][1] for number in whole]
    for when, tag in log.sents:
        if tag not in whole_tags:
            messages.append("set_sent with tag %d at %s, not a whole set" % (tag, us(when)))
    reported = [tag for _, tag in log.sents if tag in whole_tags]
    if reported != sorted(reported, key=whole_tags.index):
        messages.append("reports out of order")
    if not whole:
        messages.append("no whole set")
    record("sent", messages)
    if delays:
        report.append("%s: set_sent %.1f to %.1f ns after the last CRC bit" % (
            name, min(delays) / 1000.0, max(delays) / 1000.0))

    # Receiver model acceptance
    messages = []
    expected = []
    for number in whole:
        frames = sets[number]
        if frames:
            expected.append((frames[-1].end, frames[0].set_number, log.takes[number][1]))
    if len(log.accepted) != len(expected):
        messages.append("%d sets accepted, %d whole sets" % (len(log.accepted), len(expected)))
    for (when, set_number), (end, expected_number, tag) in zip(log.accepted, expected):
        if abs(when - end) > 1.0 or set_number != expected_number:
            messages.append("accepted set %d at %s, expected set %d of tag %d at %s" % (
                set_number, us(when), expected_number, tag, us(end)))
    record("accept", messages)
    report.append("%s: receiver accepted %d sets, discarded %d" % (name, len(log.accepted),
                                                                  len(log.discards)))

    # Set rate
    if case.keeps_up:
        messages = []
        spans = []
        for number in whole:
            frames = sets[number]
            if len(frames) != FRAMES:
                messages.append("set %d incomplete" % log.takes[number][1])
                continue
            span = frames[-1].end - frames[0].start
            spans.append(span)
            if span > SET_LIMIT_PS:
                messages.append("set %d took %s" % (log.takes[number][1], us(span)))
        if not spans:
            messages.append("no set timed")
        record("rate", messages)
        if spans:
            report.append("%s: 288 frames in %s to %s (ideal %s, limit %s)" % (
                name, us(min(spans)), us(max(spans)), us(SET_SPAN_PS), us(SET_LIMIT_PS)))

    # Resets
    if resets:
        messages = []
        for number, frames in enumerate(sets):
            if outcome[number] == "cut":
                good = [frame for frame in frames if frame.good]
                if len(good) >= FRAMES:
                    messages.append("set %d meant to be cut arrived whole" %
                                    log.takes[number][1])
                report.append("%s: set %d cut after %d good frames" % (
                    name, log.takes[number][1], len(good)))
        for domain, asserted, release in resets:
            following = [frame for frame in log.frames if frame.good and frame.start > release]
            if not following or following[0].start - release > RECOVERY_PS:
                messages.append("no frame within %s of the %s reset release" % (
                    us(RECOVERY_PS), domain))
            elif not following[0].keep_alive:
                messages.append("frame %08x, not a keep-alive, first after the %s reset "
                                "release at %s" % (following[0].numbers[0], domain, us(release)))
            offered = [offer for offer in log.offers if abs(offer[0] - release) < 12000.0]
            for when, tag, weight_set, correction in offered:
                takes = [take for take in log.takes if take[1] == tag]
                if not takes or takes[0][0] < release:
                    messages.append("set %d offered at the %s release not taken" % (tag, domain))
                else:
                    report.append("%s: set offered %.1f ns after the %s release, taken %.1f ns "
                                  "later" % (name, (when - release) / 1000.0, domain,
                                             (takes[0][0] - when) / 1000.0))
        record("reset", messages)

    # Warm-up after each transmit start
    messages = []
    if log.start is None:
        messages.append("no start line")
    starts = ([log.start] if log.start is not None else []) + \
        [release for domain, _, release in resets if domain == "tx"]
    tx_asserts = [asserted for domain, asserted, _ in resets if domain == "tx"]
    exercised = 0
    for start in starts:
        stop = min([when for when in tx_asserts if when > start] + [float("inf")])
        posts = [when for when, _, _ in log.posts if start < when < stop]
        if not posts:
            continue
        exercised += 1
        frames = [frame for frame in log.frames if start < frame.start < stop]
        weight = next((n for n, frame in enumerate(frames) if not frame.keep_alive), None)
        if weight is None:
            messages.append("no weight frame after the start at %s" % us(start))
            continue
        ahead = frames[:weight]
        if not all(frame.good for frame in ahead):
            messages.append("bad frame in the warm-up after the start at %s" % us(start))
        if len(ahead) > RESTART_FRAMES and posts[0] > ahead[RESTART_FRAMES - 1].start:
            messages.append("first frame posted at %s, after the warm-up from the start at %s" % (
                us(posts[0]), us(start)))
        elif len(ahead) != RESTART_FRAMES:
            messages.append("%d keep-alive frames before the first weight frame after the "
                            "start at %s" % (len(ahead), us(start)))
        report.append("%s: %d keep-alive frames in %s before the first weight frame after the "
                      "start at %s" % (name, len(ahead), us(frames[weight].start - start),
                                       us(start)))
    if exercised != case.warm_ups:
        messages.append("%d transmit starts followed by a posted frame, %d expected" % (
            exercised, case.warm_ups))
    record("warm_up", messages)

    # No warm-up after an SDRAM reset
    if case.sdram_restarts:
        messages = []
        exercised = 0
        for domain, asserted, release in resets:
            if domain != "sdram":
                continue
            stop = min([when for _, when, _ in resets if when > release] + [float("inf")])
            posts = [when for when, _, _ in log.posts if release < when < stop]
            if not posts:
                continue
            exercised += 1
            weight = next((frame for frame in log.frames if release < frame.start < stop
                           and not frame.keep_alive), None)
            if weight is None:
                messages.append("no weight frame after the sdram reset release at %s" %
                                us(release))
                continue
            delay = weight.start - posts[0]
            if delay > KEEP_ALIVE_PS:
                messages.append("first weight frame %s after its post, sdram reset release at "
                                "%s" % (us(delay), us(release)))
            for begin, end in log.stops:
                if begin < weight.start and end > asserted:
                    messages.append("clock stopped from %s to %s across the sdram reset" % (
                        us(begin), us(end)))
            ahead = [frame for frame in log.frames if release < frame.start < weight.start]
            report.append("%s: first weight frame %s after its post and %d keep-alive frames "
                          "after the sdram reset release at %s" % (name, us(delay), len(ahead),
                                                                  us(release)))
        if exercised != case.sdram_restarts:
            messages.append("%d sdram resets followed by a posted frame, %d expected" % (
                exercised, case.sdram_restarts))
        record("no_warm_up", messages)

    # Buffer halves. The corrector posts the two halves in turn across set
    # ends and handoff aborts, from half 0 after every reset of the buffer
    # handshake, which a transmit or SDRAM reset makes.
    messages = []
    handshake = sorted(asserted for domain, asserted, _ in resets if domain in ("tx", "sdram"))
    expected = 0
    position = 0
    for when, number, half in log.posts:
        while position < len(handshake) and handshake[position] < when:
            expected = 0
            position += 1
        if half != expected:
            messages.append("frame %08x posted to half %d at %s, half %d expected" % (
                number, half, us(when), expected))
        expected = 1 - half
    if not log.posts:
        messages.append("no frame posted")
    record("halves", messages)

    # Handoff aborts. The frames posted before the abort leave whole and
    # good, the set is never accepted, and each abort falls after the
    # number of posted frames that the case is meant for.
    if case.aborts or log.aborts:
        messages = []
        if len(log.aborts) != len(case.aborts):
            messages.append("%d aborts made, %d in the case" % (len(log.aborts), len(case.aborts)))
        for (asserted, released), parity in zip(log.aborts, case.aborts):
            before = [number for when, number, _ in log.posts if when < asserted]
            if not before:
                messages.append("no frame posted before the abort at %s" % us(asserted))
                continue
            cut_number = before[-1] >> 16
            posted = sum(1 for number in before if number >> 16 == cut_number)
            frames = [frame for frame in log.frames if not frame.keep_alive and frame.set_number == cut_number]
            good = [frame for frame in frames if frame.good]
            if posted % 2 != (parity == "odd"):
                messages.append("abort at %s after %d posted frames, an %s number expected" % (
                    us(asserted), posted, parity))
            if len(good) != posted or len(frames) != posted:
                messages.append("set %d: %d frames posted before the abort at %s, %d sent, %d good" % (
                    cut_number, posted, us(asserted), len(frames), len(good)))
            if any(set_number == cut_number and when > asserted for when, set_number in log.accepted):
                messages.append("set %d accepted after the abort that cut it" % cut_number)
            report.append("%s: abort at %s after %d posted frames of set %d, %d sent" % (
                name, us(asserted), posted, cut_number, len(frames)))
        record("abort", messages)

    # Link errors and clock stops
    messages = [text for check, text in log.fails if check == "link"]
    for when, text in log.errors:
        if not in_recovery(when):
            messages.append("%s at %s" % (text, us(when)))
    for begin, end in log.stops:
        if not overlaps_reset(begin, end):
            messages.append("clock stopped from %s to %s" % (us(begin), us(end)))
    record("link", messages)
    if log.port:
        report.append("%s: read port full %d cycles, empty %d cycles, at most %d words" % (
            name, log.port["full_cycles"], log.port["empty_cycles"], log.port["most_words"]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    started = time.monotonic()
    results = []
    report = []
    try:
        cases = read_cases(sys.argv[1:])
        os.makedirs(BUILD, exist_ok=True)
        binary = build()
    except CannotRun as error:
        print("weight_run: %s" % error)
        print("0 passed, 1 failed")
        return 2
    print("weight_run: built in %.0f s from %s" % (time.monotonic() - started, RTL))
    deadline = started + RUN_DEADLINE
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [(name, pool.submit(run_case, binary, deadline, name, seed, phases))
                   for name, seed, phases in cases]
        for name, future in futures:
            case, output, receiver, status, seconds = future.result()
            report.append("%s: simulated in %.0f s" % (name, seconds))
            check_case(name, case, output, receiver, status, results, report)
    for line in report:
        print("  " + line)
    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    for name, ok, message in results:
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, "" if ok else ": " + message))
    print("%d passed, %d failed" % (passed, failed))
    with open(os.path.join(BUILD, "results.txt"), "w") as f:
        for name, ok, message in results:
            f.write("%s %s %s\n" % ("PASS" if ok else "FAIL", name, message))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
