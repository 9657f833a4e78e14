# ============================================================================
# check_loop.py  Checks a loop run against the model's closed loop
# ============================================================================
import json
import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from .check_dump import CannotRun, read_dump
from .dump import FrameError, Network, parse_frame
from .gen_case import read_words
from .integration import GOOD, TIME_SAMPLE_S
from .lane import LANES, PAYLOAD_WORDS, lane_frames, sample_words
from .loop import (COMMIT_DELAY_S, HEADER_DELAY_S, KEEP_ALIVE_RESTART_S, NOT_SETTLED, SDRAM_INIT_S, SET_S,
                   STALL_LIMIT_S, LoopModel, WeightSchedule, all_beams, case_elements)
from .loop_case import BEAMS, CHANNELS, PORTS, SET_WORDS, TABLE_WORDS, unpack_pairs
from .receiver import simulate, tick_seconds
from .runlog import (STATUS_DONE, ConfigurationTracker, RunLogError, core_reset_times, run_host_actions,
                     run_resets)
from .scenario import (CONTROL_SKIP, CONTROL_STOP_MID_FRAME, CONTROL_STOPPED, H_TABLE_WORDS, REGISTER_H_TABLE, Case,
                       ScenarioError, complete)
from .settle import (KEEP_ALIVE, TICK0_S, TOLERANCE_S, LogError, SettledRule, power_up_time, read_weight_log,
                     startup_seconds)

MAX_LINES = 60
GAIN_VALUES = 2 * TABLE_WORDS

# The testbench applies a set by its own tick times, which the checker
# knows exactly once the tick origin is right, so only rounding is allowed
APPLY_TOLERANCE_S = 1e-9
END_ALLOWANCE_S = 3e-3
GAINS_READ_MAX_S = 1e-3
BEAM_FRAME_WORDS = PAYLOAD_WORDS["beam"] + 4
ELEMENT_FRAME_WORDS = PAYLOAD_WORDS["elem_a"] + 4
LOOP_DOMAINS = ("solver", "sdram", "tx_link")
# Resets that may cut a set on the weight link
CUTTING_DOMAINS = LOOP_DOMAINS + ("board",)
SET_FRAMES = 288
FRAME_S = 2.857e-6

# Time after a reset's end during which the corrector takes no set, so
# that the sets of several solves may merge into one
BLOCKED_S = {"solver": 0.0, "sdram": SDRAM_INIT_S, "tx_link": 0.0}

# State read back while the solver domain is in reset
REFUSED = -1

# SDRAM rows of 512 words (bank and row, address bits 16 to 9)
ROW_WORDS = 512
BANKS = 4

# The testbench polls STATUS once a slot until bit 22 rises, then writes the
# 752 words of H_TABLE and commits, which took 172 to 235 us in the runs
SETUP_WRITE_MAX_S = 300e-6
# A commit streams a refresh set of its tag within the loop's bound
REFRESH_BOUND_S = 2e-3

# Host write statuses
STATUS_IN_RESET = 1
STATUS_LOCKED = 2
STATUS_NONE = -1
# host.log gives the end of a response, and the words were executed between
# the end of the previous response and this bound before it (a request takes
# 1.5 to 11 us, most of it waiting behind a dump frame)
REQUEST_S = 11e-6


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
@dataclass
class Apply:
    line: int
    number: int
    sample: int
    time_ps: float
    slot: int = -1
    accepted: object = None


@dataclass
class GainsLine:
    line: int
    number: int
    time_ps: float
    values: np.ndarray


@dataclass
class DumpedIntegration:
    number: int
    first_sample: int
    status: int
    tag: int
    open_time: float = None
    close_time: float = None
    slots: list = field(default_factory=list)
    settings: object = None

    @property
    def solved(self):
        return bool(self.status & GOOD) and not self.status & NOT_SETTLED

    @property
    def header_time(self):
        return self.close_time + HEADER_DELAY_S

    @property
    def commit_time(self):
        return self.close_time + COMMIT_DELAY_S


@dataclass
class Step:
    """One step of the solver's chain of states: a solve, or a solver
    reset, which returns every gain to 1. An optional solve may or may not
    have been made."""
    kind: str
    time: float
    integration: DumpedIntegration = None
    reset: object = None
    optional: bool = False
    note: str = ""


@dataclass
class Candidate:
    name: str
    state: int
    position: int
    weight_set: int
    tag: object
    path: list


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))


def read_hex(path, digits, count):
    try:
        words = read_words(path, digits)
    except (OSError, ValueError) as error:
        raise CannotRun(str(error))
    if len(words) != count:
        raise CannotRun("%s holds %d words, expected %d" % (path, len(words), count))
    return words


def read_beamformer_log(path):
    lines = read_lines(path)
    entries = [(number, text.split()) for number, text in enumerate(lines, start=1) if text.strip()]
    if not entries or entries[0][1] != ["initial", "0"]:
        raise CannotRun("%s: first line is not 'initial 0'" % path)
    applies = []
    for number, fields in entries[1:]:
        try:
            if len(fields) != 4 or fields[0] != "apply":
                raise ValueError
            applies.append(Apply(number, int(fields[1]), int(fields[2]), float(fields[3])))
        except ValueError:
            raise CannotRun("%s line %d: not 'apply SET FIRST_SAMPLE TIME_PS'" % (path, number))
    return applies


def read_gains_log(path):
    """Records of 'gains SET TIME_PS' and 1,504 signed values, on one line or
    more."""
    lines = read_lines(path)
    tokens = [(number, token) for number, text in enumerate(lines, start=1) for token in text.split()]
    records = []
    position = 0
    while position < len(tokens):
        number, token = tokens[position]
        if token != "gains" or position + 3 + GAIN_VALUES > len(tokens):
            raise CannotRun("%s line %d: not 'gains SET TIME_PS' and %d values" % (path, number, GAIN_VALUES))
        try:
            values = np.array([int(value) for _, value in tokens[position + 3:position + 3 + GAIN_VALUES]],
                              dtype=np.int64)
            records.append(GainsLine(number, int(tokens[position + 1][1]), float(tokens[position + 2][1]),
                                     values))
        except ValueError:
            raise CannotRun("%s line %d: gains record with a value that is not an integer" % (path, number))
        position += 3 + GAIN_VALUES
    return records


def read_dumped_integrations(path):
    """First header of every integration in a dump file, in file order."""
    integrations = []
    seen = set()
    network = Network()
    for frame in read_dump(path):
        if frame.data is None:
            continue
        try:
            header = parse_frame(frame.data, network).header
        except (FrameError, ValueError):
            continue
        key = (header.integration, header.first_sample)
        if key not in seen:
            seen.add(key)
            integrations.append(DumpedIntegration(header.integration, header.first_sample, header.status,
                                                  header.config_tag))
    if not integrations:
        raise CannotRun("%s holds no dump packet" % path)
    return integrations


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0
        self.failures = 0

    def info(self, text):
        self.lines.append(text)

    def result(self, good, text=None):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        if text is not None and (good or self.failures < MAX_LINES):
            self.lines.append(text)
        if not good:
            self.failures += 1


def microseconds(seconds):
    return "%.3f us" % (seconds * 1e6)


class Times:
    """Messages give simulation times, as the logs do."""

    def __init__(self, tick0_s):
        self.tick0 = tick0_s

    def __call__(self, seconds):
        return microseconds(seconds + self.tick0)


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------
class LoopChecker:
    def __init__(self, outdir, folder, tick0_s=TICK0_S):
        self.report = Report()
        self.tick0 = tick0_s
        self.at = Times(tick0_s)
        self.load_case(outdir)
        self.load_run(folder)

    def load_case(self, outdir):
        path = os.path.join(outdir, "scenario.json")
        try:
            with open(path) as handle:
                scenario = complete(json.load(handle))
        except (OSError, ValueError) as error:
            raise CannotRun("cannot read %s: %s" % (path, error))
        except ScenarioError as error:
            raise CannotRun("%s: %s" % (path, error))
        if "loop" not in scenario:
            raise CannotRun("%s is not a loop case" % path)
        self.case = case = Case(scenario)
        loop = case.loop

        # The stimulus as the testbench loaded it, which must be the case's own
        path = os.path.join(outdir, "loop.json")
        try:
            with open(path) as handle:
                description = json.load(handle)
        except (OSError, ValueError) as error:
            raise CannotRun("cannot read %s: %s" % (path, error))
        if description != loop.description():
            raise CannotRun("%s does not match scenario.json" % path)
        self.base = np.stack([unpack_pairs(read_hex(os.path.join(outdir, "base_set%d.hex" % number), 8, SET_WORDS))
                              .reshape(CHANNELS, BEAMS, PORTS, 2) for number in range(2)])
        self.table = unpack_pairs(read_hex(os.path.join(outdir, "h_table.hex"), 8, TABLE_WORDS)) \
            .reshape(CHANNELS, PORTS, 2)
        if not np.array_equal(self.base, loop.base) or not np.array_equal(self.table, loop.table):
            raise CannotRun("base sets or h table in %s do not match scenario.json" % outdir)
        for link in ("elem_a", "elem_b"):
            path = os.path.join(outdir, "%s.frames.hex" % link)
            words = read_hex(path, 4, case.slots * LANES * ELEMENT_FRAME_WORDS)
            case.replace_frames(link, words.reshape(case.slots, LANES, ELEMENT_FRAME_WORDS))
        self.element_real, self.element_imag = case_elements(case)
        self.weight_latency = loop.weight_latency
        self.tick = tick_seconds(scenario)
        self.slot_of = {int(number): slot for slot, number in enumerate(case.numbers["elem_a"])}

    def load_run(self, folder):
        try:
            self.log = read_weight_log(os.path.join(folder, "weight_receiver.log"), payload=True)
        except LogError as error:
            raise CannotRun(str(error))
        self.applies = read_beamformer_log(os.path.join(folder, "beamformer.log"))
        self.gains = read_gains_log(os.path.join(folder, "gains.log"))
        path = os.path.join(folder, "beam.frames.hex")
        self.beam_frames = read_hex(path, 4, self.case.slots * LANES * BEAM_FRAME_WORDS) \
            .reshape(self.case.slots, LANES, BEAM_FRAME_WORDS)
        self.integrations = read_dumped_integrations(os.path.join(folder, "dump.txt"))
        for apply in self.applies:
            if apply.sample not in self.slot_of:
                raise CannotRun("beamformer.log line %d: sample %d is not in the case" % (apply.line, apply.sample))
            apply.slot = self.slot_of[apply.sample]
        try:
            self.resets, logged = run_resets(self.case, folder, self.tick, self.tick0)
            self.actions = run_host_actions(self.case, folder, self.tick, self.tick0)
        except RunLogError as error:
            raise CannotRun(str(error))
        self.reset_times = core_reset_times(self.case, self.resets) if logged else None
        self.loop_resets = [reset for reset in self.resets if reset.domain in LOOP_DOMAINS]

    # ------------------------------------------------------------------------
    # Weight changes, check (e)
    # ------------------------------------------------------------------------
    def check_applies(self):
        """Each apply names the next accepted set and starts at the first
        slot whose tick lies at or after the set's end plus the latency."""
        sets = list(self.log.sets)
        unused = list(sets)
        previous_slot = -1
        for apply in self.applies:
            match = next((item for item in unused if item.number == apply.number), None)
            if match is None:
                self.report.result(False, "beamformer.log line %d: set %d was not accepted before it is applied"
                                   % (apply.line, apply.number))
                continue
            unused = unused[unused.index(match) + 1:]
            apply.accepted = match
            due = match.end_s - self.tick0 + self.weight_latency * TIME_SAMPLE_S
            allowed = [slot for slot in range(int(due / self.tick) - 1, int(due / self.tick) + 3)
                       if slot * self.tick >= due - APPLY_TOLERANCE_S
                       and (slot - 1) * self.tick < due + APPLY_TOLERANCE_S]
            good = apply.slot in allowed and apply.slot > previous_slot
            self.report.result(good, None if good else
                               "set %d applied from slot %d (sample %d), expected slot %s for its end at %.3f us"
                               % (apply.number, apply.slot, apply.sample,
                                  " or ".join(str(slot) for slot in allowed), match.end_ps * 1e-6))
            previous_slot = max(previous_slot, apply.slot)

        # A set that was accepted but never applied must be due after the run
        applied = {id(apply.accepted) for apply in self.applies if apply.accepted is not None}
        for item in sets:
            due = item.end_s - self.tick0 + self.weight_latency * TIME_SAMPLE_S
            if id(item) not in applied and due < (self.case.slots - 1) * self.tick - TOLERANCE_S:
                self.report.result(False, "set %d accepted at %.3f us was never applied"
                                   % (item.number, item.end_ps * 1e-6))

    # ------------------------------------------------------------------------
    # Beams on the link, check (a)
    # ------------------------------------------------------------------------
    def check_beams(self):
        schedule = WeightSchedule(self.base[0])
        for apply in self.applies:
            if apply.accepted is not None:
                weights = unpack_pairs(apply.accepted.weights).reshape(CHANNELS, BEAMS, PORTS, 2)
                schedule.apply(apply.slot, weights, "set %d" % apply.number, apply.accepted)
        self.schedule = schedule
        slots = np.arange(self.case.slots)
        real, imag = all_beams(schedule, self.element_real, self.element_imag, slots)
        expected = self.case.link_events("beam", lane_frames(self.case.numbers["beam"], sample_words(real, imag)))
        control = self.case.control["beam"]
        sent = (control & (CONTROL_SKIP | CONTROL_STOPPED | CONTROL_STOP_MID_FRAME)) == 0
        wrong = np.any(expected != self.beam_frames, axis=(1, 2)) & sent
        labels = {}
        for positions, _, label in schedule.segments(slots):
            for position in positions:
                labels[position] = label
        for slot in np.flatnonzero(wrong)[:10]:
            lane, word = np.argwhere(expected[slot] != self.beam_frames[slot])[0]
            self.report.info("beam frame of slot %d (sample %d), %s: lane %d word %d is %04x, rule %04x"
                             % (slot, self.case.numbers["beam"][slot], labels[slot], lane, word,
                                self.beam_frames[slot, lane, word], expected[slot, lane, word]))
        self.report.passed += int(np.sum(sent & ~wrong))
        self.report.failed += int(np.sum(wrong))
        self.report.info("beams: %d slots sent, %d formed by the rule, %d not"
                         % (int(np.sum(sent)), int(np.sum(sent & ~wrong)), int(np.sum(wrong))))

    # ------------------------------------------------------------------------
    # Integrations, their tags and settings
    # ------------------------------------------------------------------------
    def place_integrations(self):
        timeline = simulate(self.case, self.reset_times)
        opening = {}
        for release in timeline.releases:
            opening.setdefault(release.sample, release.time)
        self.core_resets = timeline.resets
        for integration in self.integrations:
            integration.open_time = opening.get(integration.first_sample)
            integration.close_time = opening.get((integration.first_sample + self.case.length) & 0xFFFFFFFF)
            integration.slots = [self.slot_of.get((integration.first_sample + offset) & 0xFFFFFFFF)
                                 for offset in range(self.case.length)]

    def follow_tags(self):
        """Configuration tag and settings of every integration, from the
        commits of host.log and the testbench's own commit."""
        case = self.case
        tracker = ConfigurationTracker((case.reference_x, case.reference_y), self.actions,
                                       [reset.time for reset in self.core_resets], case.loop)
        for integration in self.integrations:
            if integration.open_time is None:
                continue
            outcome = tracker.observe(integration.open_time, integration.tag)
            integration.settings = outcome.settings
            if not outcome.good:
                self.report.result(False, "integration %d (B %d): configuration tag %d, expected %s"
                                   % (integration.number, integration.first_sample, integration.tag,
                                      outcome.expected))

    # ------------------------------------------------------------------------
    # Domain resets on the weight link
    # ------------------------------------------------------------------------
    def weight_frames_after(self, time):
        start_ps = (time + self.tick0) * 1e12
        return [entry for entry in self.log.timeline
                if entry[0] >= start_ps and entry[2] & 0xFFFF != KEEP_ALIVE]

    def check_cut_sets(self):
        """The set on the wire when a solver, SDRAM or weight link reset
        starts is cut and never accepted. After an SDRAM reset the sets are
        numbered from 0, and after a weight link reset the first weight
        frame follows 64 keep-alive frames."""
        for reset in self.loop_resets:
            label = "%s reset at %s" % (reset.domain, self.at(reset.start))
            spanning = [item for item in self.log.sets if item.start_s - self.tick0 < reset.start - TOLERANCE_S
                        and item.end_s - self.tick0 > reset.start + TOLERANCE_S]
            if spanning:
                self.report.result(False, "%s: set %d from %.3f to %.3f us was accepted, the reset cuts it"
                                   % (label, spanning[0].number, spanning[0].start_ps * 1e-6,
                                      spanning[0].end_ps * 1e-6))
            else:
                self.report.result(True, "%s: no set on the wire was accepted across it" % label)
            following = self.weight_frames_after(reset.end)
            if reset.domain == "sdram" and following:
                number = following[0][2] >> 16
                self.report.result(number == 0, "%s: first weight frame after it from set %d%s"
                                   % (label, number, "" if number == 0 else ", sets count from 0 after it"))
            if reset.domain == "tx_link" and following:
                wait = following[0][0] * 1e-12 - self.tick0 - reset.end
                good = wait >= KEEP_ALIVE_RESTART_S - TOLERANCE_S
                self.report.result(good, "%s: first weight frame %.1f us after its release%s"
                                   % (label, wait * 1e6, "" if good else ", 64 keep-alive frames take %.1f us"
                                      % (KEEP_ALIVE_RESTART_S * 1e6)))

    # ------------------------------------------------------------------------
    # Frame order on the weight link
    # ------------------------------------------------------------------------
    def weight_runs(self):
        """Weight frames in arrival order, split where the set number changes
        or a frame of channel 0 beam 0 follows others, as lists of (start_ps,
        end_ps, set number, index, good)."""
        runs = []
        for start_ps, end_ps, number, good in self.log.timeline:
            if number & 0xFFFF == KEEP_ALIVE:
                continue
            channel, beam = (number >> 8) & 0xFF, number & 0xFF
            index = BEAMS * channel + beam if channel < CHANNELS and beam < BEAMS else -1
            frame = (start_ps, end_ps, number >> 16, index, good)
            if not runs or runs[-1][-1][2] != frame[2] or index == 0:
                runs.append([])
            runs[-1].append(frame)
        return runs

    def check_set_order(self):
        """Every set leaves in the frame order of the specification, section
        11, channel 0 beam 0 first, each frame good. A set may stop short,
        and its last frame may be bad, only where a solver, SDRAM, weight
        link or board reset cuts it. Every set whose 288 frames all arrive
        good and in order is accepted."""
        accepted = {item.start_ps for item in self.log.sets}
        whole = cut = 0
        for run in self.weight_runs():
            first, last = run[0], run[-1]
            start, end = first[0] * 1e-12 - self.tick0, last[1] * 1e-12 - self.tick0
            label = "set %d from %.3f us" % (first[2], first[0] * 1e-6)
            indices = [frame[3] for frame in run]
            wrong = next((place for place, index in enumerate(indices) if index != place), None)
            if wrong is not None:
                index = indices[wrong]
                self.report.result(False, "%s: %s in place %d of %d frames" % (
                    label, "channel %d beam %d" % divmod(index, BEAMS) if index >= 0 else "a frame of no channel",
                    wrong, len(run)))
                continue
            bad = [place for place, frame in enumerate(run) if not frame[4]]
            if len(run) == SET_FRAMES and not bad:
                whole += 1
                good = first[0] in accepted
                self.report.result(good, None if good else "%s: 288 good frames in order, not accepted" % label)
                continue
            resets = [reset for reset in self.resets if reset.domain in CUTTING_DOMAINS
                      and start - TOLERANCE_S <= reset.start <= end + FRAME_S + TOLERANCE_S]
            good = bool(resets) and bad in ([], [len(run) - 1])
            cut += good
            self.report.result(good, "%s: %d frames%s, %s" % (
                label, len(run), ", the last bad" if bad == [len(run) - 1] else
                ", %d bad" % len(bad) if bad else "",
                "cut by the %s reset at %s" % (resets[0].domain, self.at(resets[0].start)) if good else
                "no reset cuts it" if not resets else "bad frames before its last"))
        self.report.info("weight link: %d sets whole and in order, %d cut by a reset" % (whole, cut))

    # ------------------------------------------------------------------------
    # Nothing under tag 0
    # ------------------------------------------------------------------------
    def check_tag_zero(self):
        """No set is sent under tag 0, so the first weight frame follows the
        opening where the first commit takes effect. The testbench's own
        commit follows bit 22 of STATUS, which rises 2^19 core cycles after
        the power-up reset."""
        tagged = [integration for integration in self.integrations
                  if integration.tag != 0 and integration.open_time is not None]
        first = tagged[0] if tagged else None
        frames = [entry for entry in self.log.timeline if entry[2] & 0xFFFF != KEEP_ALIVE]
        if frames:
            start = frames[0][0] * 1e-12 - self.tick0
            number = frames[0][2] >> 16
            good = first is not None and start >= first.open_time - TOLERANCE_S
            self.report.result(good, "set %d: first weight frame at %.3f us, %s" % (
                number, frames[0][0] * 1e-6,
                "no integration with a tag above 0 was dumped, and no set is sent under tag 0" if first is None
                else "after integration %d opened with tag %d at %s" % (first.number, first.tag,
                                                                         self.at(first.open_time))
                if good else "before integration %d opened with tag %d at %s, and no set is sent under tag 0"
                % (first.number, first.tag, self.at(first.open_time))))
        if first is None or any(time < first.open_time + TOLERANCE_S for time in self.actions.commits):
            return
        settle = power_up_time(self.tick0) + startup_seconds(self.case.scenario["ppm"]["board"])
        before = [integration for integration in self.integrations
                  if integration.open_time is not None and integration.open_time < first.open_time]
        early = first.open_time < settle - TOLERANCE_S
        late = bool(before) and before[-1].open_time > settle + SETUP_WRITE_MAX_S + TOLERANCE_S
        good = not early and not late
        self.report.result(good, "integration %d: the testbench's commit took effect at %s, tag 0 settled at %s%s"
                           % (first.number, self.at(first.open_time), self.at(settle), "" if good else
                              ", before it" if early else ", and integration %d opened after the %.0f us of "
                              "the setup writes" % (before[-1].number, SETUP_WRITE_MAX_S * 1e6)))

    # ------------------------------------------------------------------------
    # A set after every commit
    # ------------------------------------------------------------------------
    def check_commit_sets(self):
        """Every commit that takes effect streams a set of its tag, so a set
        must be accepted within the loop bound of the opening where the tag
        changes, unless a domain reset of the loop or the end of the run
        falls in that window."""
        opened = [integration for integration in self.integrations if integration.open_time is not None]
        for before, after in zip(opened, opened[1:]):
            if after.tag == before.tag or after.tag == 0:
                continue
            start, stop = after.open_time, after.open_time + REFRESH_BOUND_S
            if stop > self.case.slots * self.tick or any(start - TOLERANCE_S <= reset.start <= stop
                                           for reset in self.loop_resets):
                continue
            accepted = [item for item in self.log.sets
                        if start - TOLERANCE_S <= item.end_s - self.tick0 <= stop + TOLERANCE_S]
            self.report.result(bool(accepted), "tag %d from integration %d at %s: %s" % (
                after.tag, after.number, self.at(start),
                "set %d accepted at %.3f us" % (accepted[0].number, accepted[0].end_ps * 1e-6) if accepted
                else "no set accepted within %.0f us" % (REFRESH_BOUND_S * 1e6)))

    # ------------------------------------------------------------------------
    # The solver's chain of states
    # ------------------------------------------------------------------------
    def build_chain(self):
        """Solves and solver resets in time order. A solve whose stream
        started before a solver reset is lost with the gains, one that the
        reset stalled resumes after it unless the stall reached 8,191
        cycles, and one within the tolerance of either limit may go either
        way."""
        solved = [integration for integration in self.integrations
                  if integration.solved and integration.close_time is not None and integration.settings is not None
                  and None not in integration.slots]
        solver_resets = [reset for reset in self.loop_resets if reset.domain == "solver"]
        steps = [Step("reset", reset.start, reset=reset) for reset in solver_resets]
        self.aborted = {}
        for integration in solved:
            header = integration.header_time
            step = Step("solve", header, integration)
            for reset in solver_resets:
                if abs(header - reset.start) <= TOLERANCE_S:
                    step.optional = True
                    step.note = "stream started within %.0f us of the solver reset" % (TOLERANCE_S * 1e6)
                elif header < reset.start < integration.commit_time + TOLERANCE_S:
                    self.aborted[integration.number] = reset
                elif reset.start < header <= reset.end:
                    stall = reset.end - header
                    if stall > STALL_LIMIT_S + TOLERANCE_S:
                        step = None
                        self.aborted[integration.number] = reset
                        break
                    if stall > STALL_LIMIT_S - TOLERANCE_S:
                        step.optional = True
                        step.note = "stream stalled near the limit by the solver reset"
                    step.time = reset.end
            if step is not None:
                steps.append(step)
        self.steps = sorted(steps, key=lambda item: (item.time, item.kind != "reset"))
        self.solved = solved

    def loss_excuse(self, integration):
        """The reset that may have lost the set of a solve, or merged it into
        the next: the set may still have been waiting behind another or on
        the wire when the reset started, and the solve committed before the
        corrector could take sets again."""
        if integration.number in self.aborted:
            return self.aborted[integration.number]
        for reset in self.loop_resets:
            if reset.start - 2 * SET_S - TOLERANCE_S <= integration.header_time \
                    and integration.commit_time <= reset.end + BLOCKED_S[reset.domain] + TOLERANCE_S:
                return reset
        return None

    def solved_state(self, state, integration):
        key = (state, integration.number, integration.first_sample)
        if key not in self.solved_states:
            self.solved_states[key] = self.model.solve_next(self.schedule, integration.slots,
                                                            integration.settings, state)
        return self.solved_states[key]

    def in_force(self, time):
        """Settings of the latest integration opened before `time`."""
        opened = [integration for integration in self.integrations
                  if integration.open_time is not None and integration.open_time < time
                  and integration.settings is not None]
        return opened[-1].settings if opened else None

    def candidates(self, position, state, item):
        """States the set `item` may carry, nearest first: the next solve,
        the current state again (a refresh), then states further on when the
        sets between may have been lost to a reset."""
        start = item.start_s - self.tick0
        found = []
        walks = [(position, state, [])]
        refresh = Candidate("refresh", state, position, None, None, [])
        while walks:
            index, current, path = walks.pop(0)
            step_index = index + 1
            if step_index >= len(self.steps):
                continue
            step = self.steps[step_index]
            if step.time >= start - (TOLERANCE_S if step.kind == "reset" else 0.0):
                continue
            if step.kind == "reset":
                found.append(Candidate("gains of 1 after the solver reset at %s" % self.at(step.time),
                                       0, step_index, None, None, path + [step]))
                walks.append((step_index, 0, path + [step]))
                continue
            integration = step.integration
            after = self.solved_state(current, integration)
            found.append(Candidate("solve of integration %d" % integration.number, after, step_index,
                                   integration.settings.weight_set, integration.settings.tag, path + [step]))
            if self.loss_excuse(integration) is not None or integration.close_time > \
                    self.end_time - END_ALLOWANCE_S:
                walks.append((step_index, after, path + [step]))
            if step.optional:
                walks.append((step_index, current, path))

        # A reset that had certainly happened when the set started must be passed
        passed = [reset_index for reset_index, step in enumerate(self.steps)
                  if step.kind == "reset" and step.time < start - TOLERANCE_S]
        if passed and passed[-1] > position:
            found = [candidate for candidate in found if candidate.position >= passed[-1]]
            refresh = None
        ordered = found[:1] + ([refresh] if refresh is not None else []) + found[1:]

        # Each state with the base set of its own tag, then with that of the
        # tag in force, because a refresh of a new tag takes over a solved
        # set still waiting to be copied. A refresh carries the tag in force,
        # or that of the set before it.
        settings = self.in_force(start)
        result = []
        for candidate in ordered:
            options = []
            if candidate.weight_set is not None:
                options.append((candidate.weight_set, candidate.tag))
            elif self.last_choice is not None:
                options.append(self.last_choice)
            if settings is not None:
                if all(weight_set != settings.weight_set for weight_set, _ in options):
                    options.append((settings.weight_set, settings.tag))
                elif candidate.weight_set is None:
                    options = [(weight_set, settings.tag if weight_set == settings.weight_set else tag)
                               for weight_set, tag in options]
                elif candidate.tag != settings.tag:
                    options = [(weight_set, None) for weight_set, _ in options]
            for weight_set, tag in options or [(0, None)]:
                result.append(Candidate(candidate.name, candidate.state, candidate.position, weight_set, tag,
                                        candidate.path))
        return result

    def differing(self, wire, candidate):
        """Stream indices where a set on the wire differs from a candidate,
        leaving out the SDRAM rows whose contents are not guaranteed."""
        model = self.model.corrected(candidate.state, candidate.weight_set).reshape(SET_WORDS, 2)
        wrong = np.flatnonzero(np.any(wire != model, axis=-1))
        lost = self.lost_rows[candidate.weight_set]
        return wrong[~np.isin(wrong // ROW_WORDS, list(lost))] if lost else wrong

    def open_row(self, item, wire, options):
        """After an SDRAM reset the rows that were open when it started, at
        most one in each of the four banks, hold words that are not
        guaranteed (specification, section 16.3). The first set started
        after such a reset may differ from a candidate in up to four rows of
        512 words, which are then left out of every later set."""
        start = item.start_s - self.tick0
        resets = [reset for reset in self.loop_resets if reset.domain == "sdram" and reset.end < start
                  and id(reset) not in self.rows_taken]
        if not resets:
            return None
        for candidate in options:
            rows = np.unique(self.differing(wire, candidate) // ROW_WORDS)
            if 1 <= len(rows) <= BANKS:
                self.rows_taken.add(id(resets[-1]))
                self.lost_rows[candidate.weight_set].update(int(row) for row in rows)
                return candidate, [int(row) for row in rows], resets[-1]
        return None

    def check_sets(self):
        """Every accepted set equals the model's corrected set for a state
        the solver can have reached, check (b)."""
        self.model = LoopModel(self.base, self.element_real, self.element_imag)
        self.solved_states = {}
        self.end_time = self.case.slots * self.tick
        self.lost_rows = {0: set(), 1: set()}
        self.rows_taken = set()
        self.build_chain()
        self.set_state = {}
        self.last_choice = None
        position, state = -1, 0
        represented = set()
        for item in self.log.sets:
            wire = unpack_pairs(item.weights).reshape(SET_WORDS, 2)
            options = self.candidates(position, state, item)
            chosen = next((candidate for candidate in options if not len(self.differing(wire, candidate))), None)
            if chosen is None:
                found = self.open_row(item, wire, options)
                if found is not None:
                    chosen, rows, reset = found
                    for row in rows:
                        self.report.info("set %d: row %d of base set %d (stream words %d to %d) differs, its "
                                         "contents are not guaranteed after the SDRAM reset at %s and are left "
                                         "out" % (item.number, row, chosen.weight_set, row * ROW_WORDS,
                                                  min(SET_WORDS, (row + 1) * ROW_WORDS) - 1,
                                                  self.at(reset.start)))
            if chosen is None:
                if options:
                    counts = [len(self.differing(wire, candidate)) for candidate in options]
                    nearest = options[int(np.argmin(counts))]
                    self.report.result(False, "set %d: %d of %d weights differ from the model's %s"
                                       % (item.number, min(counts), SET_WORDS, nearest.name))
                else:
                    self.report.result(False, "set %d: the model has no state for a set started at %s"
                                       % (item.number, microseconds(item.start_s)))
                continue
            passed = chosen.path[:-1] if chosen.name.startswith("solve") else chosen.path
            notes = []
            for step in passed:
                if step.kind == "reset":
                    notes.append("after the solver reset at %s" % self.at(step.time))
                elif step.integration.number in self.aborted:
                    notes.append("integration %d not solved" % step.integration.number)
                else:
                    reset = self.loss_excuse(step.integration)
                    notes.append("the set of integration %d lost to the %s reset at %s"
                                 % (step.integration.number, reset.domain, self.at(reset.start))
                                 if reset is not None else "the set of integration %d not sent"
                                 % step.integration.number)
            note = "".join(", " + text for text in notes)
            base = "" if chosen.weight_set == 0 else " on base set %d" % chosen.weight_set
            self.report.result(True, "set %d accepted at %.3f us: the model's %s%s%s"
                               % (item.number, item.end_ps * 1e-6, chosen.name, base, note))
            item.tag = chosen.tag
            self.last_choice = (chosen.weight_set, chosen.tag)
            self.set_state[id(item)] = (chosen.position, chosen.state)
            represented.update(step.integration.number for step in chosen.path if step.kind == "solve")
            position, state = chosen.position, chosen.state

        # Solved integrations whose set never came
        for step in self.steps:
            if step.kind != "solve" or step.integration.number in represented:
                continue
            integration = step.integration
            reset = self.loss_excuse(integration)
            late = integration.close_time > self.end_time - END_ALLOWANCE_S
            if step.optional:
                self.report.info("integration %d: %s, not seen solved" % (integration.number, step.note))
            elif reset is not None and self.steps.index(step) <= position:
                self.report.result(True, "integration %d: solved, its set lost to the %s reset at %s"
                                   % (integration.number, reset.domain, self.at(reset.start)))
            else:
                self.report.result(late, "integration %d: solved, its set %s" % (
                    integration.number, "not sent before the end of the run" if late else "never sent"))
        for number, reset in sorted(self.aborted.items()):
            self.report.info("integration %d: dumped as solved, the solver reset at %s aborted its solve"
                             % (number, self.at(reset.start)))

    # ------------------------------------------------------------------------
    # Solved integrations and the weights they were formed with
    # ------------------------------------------------------------------------
    def check_solved_weights(self):
        """A solved integration was formed with sets of its own configuration
        tag only, never with those of an older one."""
        for integration in self.solved:
            if integration.tag == 0:
                continue
            tags = []
            for label, owner in self.schedule.in_use(integration.slots):
                tags.append((label, "initial" if owner is None else owner.tag))
            wrong = [(label, tag) for label, tag in tags if tag == "initial" or (tag is not None
                                                                                and tag != integration.tag)]
            self.report.result(not wrong, "integration %d tag %d: solved on beams formed with %s" % (
                integration.number, integration.tag, ", ".join(
                    "%s%s" % (label, "" if tag in (None, "initial") else " (tag %d)" % tag)
                    for label, tag in tags)))

    # ------------------------------------------------------------------------
    # The settled rule, check (d)
    # ------------------------------------------------------------------------
    def check_settling(self):
        rule = SettledRule(self.log.sets, self.weight_latency, self.case.scenario["ppm"]["board"], self.tick0)
        for reset in self.core_resets:
            rule.clear(reset.time, "reset", 0)
        tag = 0
        previous = None
        for position, integration in enumerate(self.integrations):
            label = "integration %d (B %d) status 0x%04x tag %d" % (integration.number, integration.first_sample,
                                                                   integration.status, integration.tag)
            if integration.open_time is None:
                self.report.result(False, "%s: no release of its first sample in the model" % label)
                continue
            if previous is not None and any(previous.open_time < reset.time <= integration.open_time
                                            for reset in self.core_resets):
                tag = 0
            if integration.tag != tag:
                rule.clear(integration.open_time, "commit", integration.tag)
                tag = integration.tag
            previous = integration
            following = self.integrations[position + 1] if position + 1 < len(self.integrations) else None
            commit_closes = following is not None and following.tag != integration.tag \
                and following.number == integration.number + 1 \
                and following.first_sample == (integration.first_sample + self.case.length) & 0xFFFFFFFF
            settled = rule.predict(integration.open_time)
            bit7 = bool(integration.status & NOT_SETTLED)
            if integration.tag == 0:
                expected, reason = True, "no commit took effect since the reset"
            elif commit_closes:
                expected, reason = True, "closed where the commit took effect"
            elif settled is None:
                expected, reason = bit7, "opened within %.0f us of settling" % (TOLERANCE_S * 1e6)
            else:
                early, late = rule.settle_window(integration.open_time)
                expected = not settled
                reason = ("opened %.1f us after settling" % ((integration.open_time - late) * 1e6) if settled
                          else "opened before the weights settled")
            good = bit7 == expected
            state = "solved" if integration.solved else "not solved"
            self.report.result(good, "%s: %s, %s%s" % (label, state, reason,
                                                       "" if good else ", bit 7 should be %s"
                                                       % ("set" if expected else "clear")))

    # ------------------------------------------------------------------------
    # Host write statuses against the table lock
    # ------------------------------------------------------------------------
    def tag_changes(self):
        """Openings where the dumped tag changes, as check_settling finds
        them, as (time, tag)."""
        changes = []
        tag = 0
        previous = None
        for integration in self.integrations:
            if integration.open_time is None:
                continue
            if previous is not None and any(previous.open_time < reset.time <= integration.open_time
                                            for reset in self.core_resets):
                tag = 0
            if integration.tag != tag:
                changes.append((integration.open_time, integration.tag))
                tag = integration.tag
            previous = integration
        return changes

    def armed_spans(self, responses):
        """Spans in which a commit may be armed, as (line, start_early,
        start_late, end_early, end_late, label). A logged commit ends at
        the first tag change after it, or the next one when it lies within
        the tolerance of that opening, and a core or board reset disarms
        it. The testbench's own commit is armed during its setup writes
        after tag 0 settles."""
        changes = [time for time, _ in self.tag_changes()]
        resets = [reset.start for reset in self.resets if reset.domain in ("core", "board")]

        def end_of(time):
            following = [change for change in changes if change >= time - TOLERANCE_S]
            early = late = math.inf
            if following:
                early = following[0] - TOLERANCE_S
                late = following[0] + TOLERANCE_S
                if following[0] - time <= TOLERANCE_S:
                    late = following[1] + TOLERANCE_S if len(following) > 1 else math.inf
            for reset in resets:
                if reset >= time - TOLERANCE_S:
                    early = min(early, reset - TOLERANCE_S)
                    late = min(late, reset + TOLERANCE_S)
                    break
            return early, late

        settle = power_up_time(self.tick0) + startup_seconds(self.case.scenario["ppm"]["board"])
        spans = [(0, settle - TOLERANCE_S, settle + SETUP_WRITE_MAX_S + TOLERANCE_S)
                 + end_of(settle) + ("the testbench's commit",)]
        for response in responses:
            if response.kind == "commit":
                spans.append((response.line, -math.inf, -math.inf) + end_of(response.time)
                             + ("the commit of line %d" % response.line,))
        return spans

    def lock_states(self, rule, spans, line, first, last):
        """Possible table lock states over the time a write may have been
        executed, as a set of (locked, reason)."""
        points = [first, last]
        for clear in rule.clears:
            if first < clear.time <= last:
                points += [clear.time - 1e-9, clear.time]
        states = set()
        for time in points:
            armed = set()
            for span_line, start_early, start_late, end_early, end_late, label in spans:
                if span_line >= line:
                    continue
                if start_late <= time < end_early:
                    armed.add(label)
                elif start_early <= time < end_late:
                    armed.add(None)
            settled = rule.predict(time)
            for value in ([True, False] if settled is None else [settled]):
                if not value:
                    states.add((True, "weights not settled"))
                certain = sorted(label for label in armed if label is not None)
                if certain:
                    states.add((True, "%s armed" % certain[0]))
                elif value:
                    states.add((False, "weights settled"))
                    if None in armed:
                        states.add((True, "a commit may be armed"))
        return states

    def meets_reset(self, domains, first, last):
        return any(reset.domain in domains and reset.start - TOLERANCE_S <= last and first <= reset.end + TOLERANCE_S
                   for reset in self.resets)

    def check_host_status(self):
        """Every H_TABLE write is refused with status 2 when the table is
        locked and done when it is not. Other registers take writes at any
        time. Status 1 is allowed for a write that meets a core or board
        reset, and for an H_TABLE write on a free table that meets a solver
        reset."""
        responses = self.actions.responses
        rule = SettledRule(self.log.sets, self.weight_latency, self.case.scenario["ppm"]["board"], self.tick0)
        for reset in self.core_resets:
            rule.clear(reset.time, "reset", 0)
        for time, tag in self.tag_changes():
            rule.clear(time, "commit", tag)
        spans = self.armed_spans(responses)
        counts = {"refused": 0, "done": 0, "either": 0, "other": 0, "reset": 0}

        previous = -math.inf
        for response in responses:
            if response.kind != "write":
                previous = response.time
                continue
            words = self.actions.request_words[response.line]
            first, last = max(previous, response.time - REQUEST_S), response.time
            previous = response.time
            label = "host.log line %d: write 0x%04x of %d word%s, status %d at %s" % (
                response.line, response.address, len(words), "" if len(words) == 1 else "s", response.status,
                self.at(response.time))

            core_reset = self.meets_reset(("core", "board"), first, last)
            table = REGISTER_H_TABLE <= response.address < REGISTER_H_TABLE + 4 * H_TABLE_WORDS
            status, count = response.status, response.count

            # Words executed, as runlog counts them
            executed = 0 if status not in (STATUS_DONE, STATUS_NONE) and count == len(words) else count
            if status == STATUS_NONE:
                self.report.result(False, "%s: no response" % label)
                continue
            states = self.lock_states(rule, spans, response.line, first, last) if table else set()
            locked = {state for state, _ in states}

            # A locked table refuses before the write crosses to the solver
            solver_reset = False in locked and self.meets_reset(("solver",), first, last)
            if status == STATUS_IN_RESET and (core_reset or solver_reset):
                counts["reset"] += 1
                self.report.result(True, "%s: refused in a domain reset after %d words" % (label, executed))
                continue
            if not table:
                good = status == STATUS_DONE and executed == len(words)
                counts["other"] += good
                self.report.result(good, "%s: %s" % (label, "done" if good else
                                                     "expected status 0 and every word executed, the "
                                                     "register takes writes at any time"))
                continue

            reasons = {state: sorted(reason for value, reason in states if value == state)[0] for state in locked}
            refused = status == STATUS_LOCKED and executed == 0
            done = status == STATUS_DONE and executed == len(words)
            if len(locked) == 2:
                good = refused or done
                counts["either"] += good
                text = "the lock may have changed during the request, %s" % (
                    "either status taken" if good else "expected status 2 with no word executed or status 0 "
                    "with every word executed")
            elif True in locked:
                good = refused
                counts["refused"] += good
                text = "table locked, %s%s" % (reasons[True], "" if good else
                                              ", expected status 2 with no word executed")
            else:
                good = done
                counts["done"] += good
                text = "table free, %s%s" % (reasons[False], "" if good else
                                            ", expected status 0 with every word executed")
            if not good and executed not in (0, len(words)):
                text += " (%d of %d words executed)" % (executed, len(words))
            self.report.result(good, "%s: %s" % (label, text))
        self.report.info("host writes: %d H_TABLE refused while locked, %d done while free, %d near a lock "
                         "change, %d to other registers done, %d refused in a domain reset"
                         % (counts["refused"], counts["done"], counts["either"], counts["other"], counts["reset"]))

    # ------------------------------------------------------------------------
    # Gains read back, check (c)
    # ------------------------------------------------------------------------
    def gains_of(self, state):
        if state == REFUSED:
            return np.zeros(GAIN_VALUES, dtype=np.int64)
        return self.model.gains(state).reshape(-1)

    def following_states(self, position, state, time):
        """States the gain table passes through after (position, state), in
        order: the next solves, and at a solver reset the refused reads and
        the gains of 1."""
        states = []
        solves = 0
        index = position + 1
        while index < len(self.steps) and solves < 2:
            step = self.steps[index]
            if step.kind == "reset":
                if step.time > time + GAINS_READ_MAX_S:
                    break
                states += [REFUSED, 0]
                state = 0
            elif not step.optional:
                state = self.solved_state(state, step.integration)
                states.append(state)
                solves += 1
            index += 1
        return states

    def check_gains(self):
        seen = {}
        for record in self.gains:
            matches = [item for item in self.log.sets if item.number == record.number]
            occurrence = seen.get(record.number, 0)
            seen[record.number] = occurrence + 1
            if occurrence >= len(matches):
                self.report.result(False, "gains.log line %d: set %d was not accepted" % (record.line, record.number))
                continue
            item = matches[occurrence]
            if id(item) not in self.set_state:
                self.report.result(False, "gains after set %d: the set has no state in the model" % record.number)
                continue
            position, state = self.set_state[id(item)]

            # The read may overlap the commit of the next solve or two, in
            # index order, or a solver reset
            walk = [state] + self.following_states(position, state, record.time_ps * 1e-12 - self.tick0)
            index = 0
            value = 0
            while value < GAIN_VALUES and index < len(walk):
                model_values = self.gains_of(walk[index])
                while value < GAIN_VALUES and record.values[value] == model_values[value]:
                    value += 1
                if value < GAIN_VALUES:
                    index += 1
            good = value == GAIN_VALUES
            if good and index == 0:
                text = "gains after set %d: the model's" % record.number
            elif good:
                text = "gains after set %d: the model's, with the next state from value %d" \
                    % (record.number, self.first_change(record, state))
            else:
                text = "gains after set %d: value %d is %d, the model has %d" % (
                    record.number, value, record.values[value], self.gains_of(state)[value])
            self.report.result(good, text)

    def first_change(self, record, state):
        return int(np.flatnonzero(self.gains_of(state) != record.values)[0])

    # ------------------------------------------------------------------------
    # Whole run
    # ------------------------------------------------------------------------
    def run(self):
        for number, text in self.log.errors:
            self.report.result(False, "weight_receiver.log line %d: error %s" % (number, text))
        for time, text in self.log.discards:
            self.report.info("weight receiver discarded a set at %.3f us: %s" % (time * 1e-6, text))
        for reset in self.resets:
            self.report.info("%s reset from %s to %s" % (reset.domain, self.at(reset.start),
                                                          self.at(reset.end)))
        self.check_set_order()
        self.check_applies()
        self.check_beams()
        self.place_integrations()
        self.follow_tags()
        self.check_tag_zero()
        self.check_commit_sets()
        self.check_cut_sets()
        self.check_sets()
        self.check_solved_weights()
        self.check_settling()
        self.check_host_status()
        self.check_gains()
        return self.report


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    paths = [argument for argument in argv if not argument.startswith("--")]
    tick0_s = TICK0_S
    for option in (argument for argument in argv if argument.startswith("--")):
        name, _, value = option.partition("=")
        try:
            if name != "--tick0-us":
                raise ValueError
            tick0_s = float(value) * 1e-6
        except ValueError:
            paths = []
    if len(paths) != 2:
        print("usage: python3 -m model.check_loop CASE_OUTDIR RUN_FOLDER [--tick0-us=%g]" % (TICK0_S * 1e6),
              file=sys.stderr)
        return 2
    try:
        report = LoopChecker(paths[0], paths[1], tick0_s).run()
    except CannotRun as error:
        print("check_loop: %s" % error, file=sys.stderr)
        return 2
    for line in report.lines:
        print(line)
    print("check_loop: %d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
