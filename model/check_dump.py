# ============================================================================
# check_dump.py  Checks a top-level dump file against the model
# ============================================================================
import json
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from .dump import (CHANNELS, COVARIANCE_WORDS, FLAG_CUT, FLAG_LAST, HEADER_BYTES, PACKETS_PER_CHANNEL,
                   FrameError, Network, header_only, packet_layout, parse_frame)
from .integration import (AFTER_RESET, DROP_BEHIND, DROP_CRC, DROP_LANES, ERROR_FLAGS, GOOD,
                          OVERFLOW, SHORT, Grid)
from .gen_case import read_words
from .lane import PAYLOAD_WORDS, behind
from .receiver import simulate, tick_seconds
from .runlog import (ConfigurationTracker, HostActions, RunLogError, core_reset_times, run_host_actions,
                     run_resets, scheduled_resets)
from .scenario import Case, ScenarioError, complete
from .settle import KEEP_ALIVE, TICK0_S, TOLERANCE_S, LogError, SettledRule, read_weight_log
from .sums import SpotWords, integration_words

MAX_LINES = 50
SPOT_POSITIONS = 32
MARGIN_SLOTS = 8
END_MARGIN_SLOTS = 4
DEFAULT_TICK_ORIGIN_S = 2e-6
TICK_ORIGIN_SLACK_S = 5e-6
WINDOW_FLAGS = DROP_CRC | DROP_LANES | OVERFLOW | DROP_BEHIND
PACKET_ORDER = [(channel, index) for channel in range(CHANNELS) for index in range(PACKETS_PER_CHANNEL)]
DISTURBANCES = ("clock_stop", "rx_reset", "step", "core_reset", "board_reset")
NOT_SETTLED = 1 << 7
WEIGHT_LOG = "weight_receiver.log"
BEAM_FRAMES = "beam.frames.hex"
LOOP_CONTROL_LOG = "loop_control.log"

# The device may release a sample later than the model by the residency
# that the specification allows for the link FIFOs and the beam lag
TOGGLE_MARGIN_SLOTS = 16

# An Ethernet transmit reset loses the frame on the wire and those queued in
# the 4-KB frame FIFO, three dump packets at most, and the formatter then
# rebuilds the packet it was writing
MAX_LOST_PACKETS = 5


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Dump file
# ----------------------------------------------------------------------------
@dataclass
class Frame:
    line: int
    time_ns: int
    data: bytes = None
    packet: object = None


@dataclass
class Dump:
    number: int
    first_sample: int
    frames: list = field(default_factory=list)
    cut: bool = False
    missing: list = field(default_factory=list)
    close_time: float = None
    open_time: float = None
    good: bool = False
    placed: bool = False
    tag: int = 0
    commit_closes: bool = False
    settings: object = None


def read_loop_control(path, tick0_s):
    """(off, on) of every loop disable the testbench made, in seconds after
    slot 0's tick, or none when the run has no log of them."""
    if not os.path.exists(path):
        return []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    toggles = []
    for number, text in enumerate(lines, start=1):
        fields = text.split()
        if not fields:
            continue
        try:
            if len(fields) != 3 or fields[0] != "loop":
                raise ValueError
            off, on = float(fields[1]) * 1e-12 - tick0_s, float(fields[2]) * 1e-12 - tick0_s
        except ValueError:
            raise CannotRun("%s line %d: not 'loop OFF_PS ON_PS'" % (path, number))
        if on < off:
            raise CannotRun("%s line %d: the loop is enabled before it is disabled" % (path, number))
        toggles.append((off, on))
    return sorted(toggles)


def read_dump(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    frames = []
    for number, text in enumerate(lines, start=1):
        if not text.strip():
            continue
        parts = text.split()
        if len(parts) != 2 or not parts[0].isdigit():
            raise CannotRun("%s line %d: not '<time_ns> <bytes>'" % (path, number))
        if parts[1] == "ERROR":
            frames.append(Frame(number, int(parts[0])))
            continue
        try:
            data = bytes.fromhex(parts[1])
        except ValueError:
            raise CannotRun("%s line %d: bytes are not hexadecimal" % (path, number))
        frames.append(Frame(number, int(parts[0]), data))
    return frames


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.lines = []
        self.failed_frames = set()
        self.other_failures = 0

    def fail(self, text, frames=(), count=None):
        self.lines.append(text)
        frames = [frame.line for frame in frames]
        self.failed_frames.update(frames)
        if not frames:
            self.other_failures += 1 if count is None else count

    def failed(self):
        return len(self.failed_frames) + self.other_failures


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------
class Checker:
    """Dump checker of one case. `resets` lists the run's domain resets
    (runlog.DomainReset), by default those the scenario asks for at the ticks
    of their slots, and `tracker` follows the configuration tags.
    `weight_frames` lists the weight frames of the run as (start, line time
    in ps, set number), `commits` the times of the logged commits and
    `toggles` the (off, on) times of loop disables."""

    def __init__(self, case, settled, network=None, resets=None, tracker=None, reset_times=None,
                 weight_frames=(), commits=(), toggles=()):
        self.case = case
        self.toggles = sorted(toggles)
        self.weight_frames = weight_frames
        self.commits = commits
        self.network = network or Network()
        self.settled = settled
        self.timeline = simulate(case, reset_times)
        self.resets = resets if resets is not None else scheduled_resets(case, self.timeline.tick)
        self.tracker = tracker or ConfigurationTracker((case.reference_x, case.reference_y), HostActions(),
                                                       [reset.time for reset in self.timeline.resets],
                                                       case.loop)
        for reset in self.timeline.resets:
            self.settled.clear(reset.time, "reset")
        self.tag = 0
        self.releases = self.timeline.releases
        self.tick = self.timeline.tick
        self.length = case.length
        self.report = Report()
        self.end_time = case.slots * self.tick + case.scenario["beam_lag_ns"] * 1e-9
        self.order_of_release = {}
        for position, (kind, index) in enumerate(self.timeline.order):
            if kind == "release":
                self.order_of_release[index] = position

        # Window states: open, started (gap begun, end unknown) or resolved
        self.window_state = [{"state": "open", "start": None, "end": None}
                             for _ in self.timeline.windows]

        self.walk = None
        self.walk_position = 0
        self.prediction = None
        self.pending = None
        self.previous = None
        self.dumps = []

    def fail(self, text, frames=(), count=None):
        self.report.fail(text, frames, count)

    # ------------------------------------------------------------------------
    # Windows
    # ------------------------------------------------------------------------
    def in_gap(self, index):
        for window, state in zip(self.timeline.windows, self.window_state):
            if state["state"] == "resolved" and state["start"] is not None \
                    and state["start"] <= index < state["end"]:
                return True
        return False

    def uncertain(self, index):
        for window, state in zip(self.timeline.windows, self.window_state):
            if state["state"] == "open" and window.first_index <= index < window.end_index:
                return True
            if state["state"] == "started" and index >= state["start"] and index < window.end_index:
                return True
        return False

    def possible_range(self, number):
        """Release positions around a window at which the device may drop
        records that the nominal run keeps, or keep ones that it drops."""
        window, state = self.timeline.windows[number], self.window_state[number]
        if state["state"] == "resolved":
            last = state["end"] if state["start"] is not None else window.hole_index
            return window.first_index, min(window.end_index, last + 2)
        return window.first_index, window.end_index

    def charge_possible(self, position):
        return any(low <= position <= high for low, high in
                   (self.possible_range(number) for number in range(len(self.timeline.windows))))

    def window_possible(self, first, last):
        return any(low <= last and first <= high for low, high in
                   (self.possible_range(number) for number in range(len(self.timeline.windows))))

    def settle_windows(self, opening):
        """Windows that lie wholly before an opening release are done with."""
        for window, state in zip(self.timeline.windows, self.window_state):
            if state["state"] == "started":
                state.update(state="resolved", end=max(opening, state["start"]))
            elif state["state"] == "open" and window.end_index <= opening:
                state.update(state="resolved", start=window.first_index, end=opening)

    # ------------------------------------------------------------------------
    # Excuses for missing packets
    # ------------------------------------------------------------------------
    def eth_resets(self, close_time):
        """Ethernet transmit resets during the dump of an integration closed
        at `close_time`."""
        margin = MARGIN_SLOTS * self.tick
        dump_end = close_time + (self.length + MARGIN_SLOTS) * self.tick
        return [reset for reset in self.resets if reset.domain == "eth_tx"
                and reset.start - margin <= dump_end and reset.end + margin >= close_time]

    def excuse(self, close_time):
        if close_time is None:
            return "unplaced"
        margin = MARGIN_SLOTS * self.tick
        dump_end = close_time + (self.length + MARGIN_SLOTS) * self.tick
        if close_time > self.end_time - END_MARGIN_SLOTS * self.tick:
            return "end of run"
        for reset in self.resets:
            if reset.domain in ("core", "board") and close_time - margin <= reset.start <= dump_end:
                return "%s reset" % reset.domain
        if self.eth_resets(close_time):
            return "Ethernet reset"
        return None

    # ------------------------------------------------------------------------
    # Walk of the grid through the timeline
    # ------------------------------------------------------------------------
    def start_walk(self, grid, release_index):
        self.walk = grid
        self.walk_position = self.order_of_release[release_index] + 1

    def feed(self, grid, kind, index):
        """One timeline event into a grid. Returns the release outcome, or
        None for charges and for releases lost in a gap."""
        if kind == "charge":
            charge = self.timeline.charges[index]
            grid.charge(charge.sample, charge.flags, self.charge_possible(charge.position))
            return None
        if self.in_gap(index):
            return None
        release = self.releases[index]
        return grid.release(release.sample, release.time, index)

    def advance(self):
        """The next integration that the walk closes at a boundary, or None
        when the timeline ends or the walk reaches what the model cannot know."""
        while self.walk is not None and self.walk_position < len(self.timeline.order):
            kind, index = self.timeline.order[self.walk_position]
            if kind == "reset":
                self.walk = None
                return None
            if kind == "release" and self.uncertain(index):
                self.walk = None
                return None
            if kind == "release" and self.walk.open is not None and any(
                    self.walk.open.open_time < off <= self.releases[index].time for off, _ in self.toggles):
                self.walk = None
                return None
            self.walk_position += 1
            outcome = self.feed(self.walk, kind, index)
            if outcome is not None and outcome.closed is not None:
                self.capture_pending(self.walk, outcome.closed)
                return outcome.closed
        self.walk = None
        return None

    def capture_pending(self, grid, closed):
        """Marks that the integration after a closed one starts with."""
        opened = grid.open
        possible = opened.possible
        if self.window_possible(closed.close_position - 4, closed.close_position):
            possible |= WINDOW_FLAGS
        self.pending = (opened.number, opened.first_sample, opened.marks, possible)

    def next_prediction(self):
        if self.prediction is None and self.walk is not None:
            self.prediction = self.advance()
        return self.prediction

    def missing(self, integration):
        reason = self.excuse(integration.close_time)
        if reason is None:
            self.fail("integration %d (B %d) closed in the model but was not dumped"
                      % (integration.number, integration.first_sample), count=len(PACKET_ORDER))

    # ------------------------------------------------------------------------
    # Packet structure of one dump
    # ------------------------------------------------------------------------
    def check_structure(self, dump):
        first = dump.frames[0].packet.header
        position = 0
        for frame in dump.frames:
            header = frame.packet.header
            problems = []
            if header.length != self.length:
                problems.append("L %d, expected %d" % (header.length, self.length))
            if header.config_tag != first.config_tag:
                problems.append("configuration tag %d differs from %d of its first packet"
                                % (header.config_tag, first.config_tag))
            if header.status != first.status:
                problems.append("status 0x%04x differs from 0x%04x of its first packet"
                                % (header.status, first.status))
            if header.zero != 0:
                problems.append("reserved word 0x%08x" % header.zero)
            key = (header.channel, header.index)
            if key not in PACKET_ORDER:
                problems.append("channel %d packet %d does not exist" % key)
            else:
                empty = header_only(header)
                layout = packet_layout(header.index)
                expected = (layout[0], 0) if empty else layout
                if (header.first_word, header.count) != expected:
                    problems.append("first word %d and count %d, expected %d and %d"
                                    % ((header.first_word, header.count) + expected))
                order = PACKET_ORDER.index(key)
                if order < position:
                    problems.append("channel %d packet %d out of order or repeated" % key)
                else:
                    dump.missing.extend(PACKET_ORDER[position:order])
                    position = order + 1
                final = key == PACKET_ORDER[-1]
                if dump.cut:
                    problems.append("packet after the cut packet")
                if header.flags & FLAG_CUT:
                    dump.cut = True
                    if not header.flags & FLAG_LAST or (final and not empty):
                        problems.append("cut flags 0x%02x" % header.flags)
                elif header.flags != (FLAG_LAST if final else 0):
                    problems.append("packet flags 0x%02x" % header.flags)
            if problems:
                self.fail("line %d, integration %d channel %d packet %d: %s"
                          % (frame.line, header.integration, header.channel, header.index,
                             "; ".join(problems)), [frame])
        if not dump.cut:
            dump.missing.extend(PACKET_ORDER[position:])

    # ------------------------------------------------------------------------
    # One dump
    # ------------------------------------------------------------------------
    def check_dump(self, dump):
        self.check_structure(dump)
        status = dump.frames[0].packet.header.status
        label = "integration %d (B %d)" % (dump.number, dump.first_sample)

        # Opening from the prediction, or anchored again at the dump. A
        # prediction that is passed over was not dumped, which a reset or the
        # end of the run may excuse.
        prediction = self.next_prediction()
        while prediction is not None and (prediction.number, prediction.first_sample) != \
                (dump.number, dump.first_sample):
            if prediction.number >= dump.number and self.excuse(prediction.close_time) is None:
                break
            self.missing(prediction)
            self.prediction = None
            prediction = self.next_prediction()
        if prediction is not None and (prediction.number, prediction.first_sample) == \
                (dump.number, dump.first_sample):
            integration = prediction
            self.prediction = None
            present = list(integration.releases)
            close = integration.close_position
            if self.window_possible(integration.open_position + 1, close):
                integration.possible |= WINDOW_FLAGS
        else:
            if prediction is not None:
                self.fail("%s: the model expects integration %d (B %d) next"
                          % (label, prediction.number, prediction.first_sample), dump.frames[:1])
            self.prediction = None
            self.walk = None
            placed = self.anchor(dump, label)
            if placed is None:
                self.fail("%s: no released sample %d to anchor it in the model" % (label, dump.first_sample),
                          dump.frames)
                return
            integration, present, close = placed
        dump.placed = True
        dump.close_time = self.releases[close].time if close is not None and close < len(self.releases) \
            else self.releases[present[-1]].time
        dump.open_time = integration.open_time
        dump.good = bool(status & GOOD)
        settled = self.check_tag(dump, label)

        # Missing packets
        if dump.missing:
            reason = self.excuse(dump.close_time)
            if reason is None:
                self.fail("%s: %d packets missing, first channel %d packet %d"
                          % ((label, len(dump.missing)) + dump.missing[0]), count=len(dump.missing))
            elif reason == "Ethernet reset":
                self.check_lost_packets(dump, label)

        self.check_status(dump, label, status, integration, len(present), settled)
        self.check_words(dump, label, present, dump.settings.reference)
        self.check_open_at_toggle(dump, label)
        self.previous = (dump, close)

    # ------------------------------------------------------------------------
    # Loop disabled and enabled again
    # ------------------------------------------------------------------------
    def check_open_at_toggle(self, dump, label):
        """Disabling the loop abandons the open integration, which is then
        never dumped."""
        margin = TOGGLE_MARGIN_SLOTS * self.tick
        for off, _ in self.toggles:
            if dump.open_time + margin < off < dump.close_time - margin:
                self.fail("%s: dumped, but it was open when the loop was disabled at %.1f us, which abandons it"
                          % (label, off * 1e6), dump.frames[:1])

    def check_toggle_anchors(self):
        """After the loop is enabled again the grid anchors at the first
        sample released, so the first dump that opens after the enable opens
        there."""
        margin = TOGGLE_MARGIN_SLOTS * self.tick
        placed = sorted((dump for dump in self.dumps if dump.placed), key=lambda item: item.open_time)
        for _, on in self.toggles:
            after = [dump for dump in placed if dump.open_time >= on - margin]
            if not after:
                self.fail("no dump opens after the loop was enabled at %.1f us" % (on * 1e6))
            elif after[0].open_time > on + margin:
                self.fail("integration %d (B %d) is the first dumped after the loop was enabled at %.1f us, and "
                          "it opened %.1f us after the enable, not at the first sample released"
                          % (after[0].number, after[0].first_sample, on * 1e6, (after[0].open_time - on) * 1e6),
                          after[0].frames[:1])

    def check_tag(self, dump, label):
        """Configuration tag of a dump and its settings, and whether the
        weights were settled when its integration opened. The integration
        closed at the boundary where a commit takes effect was formed with
        the old weights."""
        dump.tag = dump.frames[0].packet.header.config_tag
        previous = self.previous[0] if self.previous else None
        reset_between = previous is not None and any(
            previous.close_time < reset.time <= dump.open_time for reset in self.timeline.resets)
        if reset_between:
            self.tag = 0
        outcome = self.tracker.observe(dump.open_time, dump.tag)
        dump.settings = outcome.settings
        if not outcome.good:
            self.fail("%s: configuration tag %d, expected %s" % (label, dump.tag, outcome.expected),
                      dump.frames[:1])
        if dump.tag != self.tag:
            self.settled.clear(dump.open_time, "commit")
            self.tag = dump.tag
        if dump.commit_closes or dump.tag == 0:
            return False
        return self.settled.predict(dump.open_time)

    def check_lost_packets(self, dump, label):
        """Packets that Ethernet transmit resets lost: one run of at most
        MAX_LOST_PACKETS per reset."""
        positions = sorted(PACKET_ORDER.index(key) for key in dump.missing)
        runs = 1 + sum(1 for before, after in zip(positions, positions[1:]) if after != before + 1)
        resets = len(self.eth_resets(dump.close_time))
        if runs > resets or len(positions) > MAX_LOST_PACKETS * resets:
            self.fail("%s: %d packets missing in %d runs, %d Ethernet reset%s lose%s one run of up to %d"
                      % (label, len(positions), runs, resets, "" if resets == 1 else "s",
                         "s" if resets == 1 else "", MAX_LOST_PACKETS), count=len(positions))

    def anchor(self, dump, label):
        """Places a dump that the walk did not predict: finds its opening
        release, the releases the device may have lost in it, and its status."""
        previous_close = self.previous[1] if self.previous else -1
        start = 0 if previous_close is None or previous_close < 0 else previous_close
        opening = next((index for index in range(start, len(self.releases))
                        if self.releases[index].sample == dump.first_sample and not self.in_gap(index)), None)
        if opening is None:
            return None
        self.settle_windows(opening)

        # Numbering
        reset_between = previous_close < 0 or any(previous_close < reset.position <= opening
                                                  for reset in self.timeline.resets)
        if not reset_between and self.previous and dump.number <= self.previous[0].number:
            self.fail("%s: number does not increase after integration %d" % (label, self.previous[0].number),
                      dump.frames[:1])

        # Span of the integration in the nominal run
        end = (dump.first_sample + self.length) & 0xFFFFFFFF
        close = opening + 1
        while close < len(self.releases) and (self.in_gap(close) or behind(self.releases[close].sample, end)):
            close += 1
        span = [index for index in range(opening, close) if not self.in_gap(index)]
        present, touched = self.search(dump, span, close)

        # Status through a grid over the present releases, starting with the
        # marks of a dumped predecessor, none after an abandoned one, or any
        # that the model charged to this integration when that is not known
        grid = Grid(self.length, self.case.scenario["ppm"]["board"])
        marks, possible = 0, 0
        previous = self.previous[0] if self.previous else None
        if self.pending is not None and self.pending[:2] == (dump.number, dump.first_sample):
            marks, possible = self.pending[2:]
        elif self.pending is None or previous is None or reset_between \
                or self.excuse(previous.close_time) or self.excuse(self.releases[opening].time):
            for charge in self.timeline.charges:
                if opening - 2 * self.length < charge.position <= opening \
                        and ((charge.sample - dump.first_sample) & 0xFFFFFFFF) < self.length:
                    possible |= charge.flags
            if self.window_possible(opening - 2 * self.length, opening):
                possible |= WINDOW_FLAGS
        grid.start_at(dump.number, dump.first_sample, opening, self.releases[opening].time,
                      after_reset=reset_between and dump.number == 0, marks=marks, possible=possible)
        if self.window_possible(opening + 1, close):
            grid.open.possible |= WINDOW_FLAGS
        present_set = set(present)
        position = self.order_of_release[opening] + 1
        closed = None
        while position < len(self.timeline.order):
            kind, index = self.timeline.order[position]
            position += 1
            if kind == "reset":
                break
            if kind == "release" and index not in present_set and index < close:
                continue
            outcome = self.feed(grid, kind, index)
            if outcome is None:
                continue
            if outcome.closed is not None:
                closed = outcome.closed
                break
            if outcome.action != "accumulate":
                break
        if closed is None or closed.number != dump.number:
            if not touched:
                self.fail("%s: the model does not close this integration at a boundary" % label,
                          dump.frames[:1])
            closed = grid.open if closed is None or closed.number != dump.number else closed
            closed.possible |= WINDOW_FLAGS
            self.walk = None
            self.pending = None
        else:
            closed.releases = present
            self.capture_pending(grid, closed)
            self.start_walk(grid, closed.close_position)
        return closed, present, close

    # ------------------------------------------------------------------------
    # Releases lost inside windows
    # ------------------------------------------------------------------------
    def search(self, dump, span, close):
        """Present releases of a span, allowing one lost run per window that
        the span touches. Returns (present releases, windows touched)."""
        touched = []
        for number, (window, state) in enumerate(zip(self.timeline.windows, self.window_state)):
            if state["state"] == "resolved":
                continue
            inside = [position for position, index in enumerate(span)
                      if window.first_index <= index < window.end_index]
            if inside:
                hole = next((position for position, index in enumerate(span) if index >= window.hole_index),
                            len(span))
                touched.append((number, inside[0], inside[-1] + 1, hole))
        if not touched:
            return span, []

        observed = {}
        for frame in dump.frames:
            header = frame.packet.header
            if header.channel < CHANNELS and (header.first_word, header.count) == packet_layout(header.index):
                for offset in range(header.count):
                    observed[(header.channel, header.first_word + offset)] = frame.packet.words[offset]
        if not observed or len(touched) > 2:
            if len(touched) > 2:
                self.fail("integration %d: more than two disturbances in one integration" % dump.number)
            return span, [number for number, _, _, _ in touched]

        generator = np.random.default_rng(dump.number)
        # The correlator words depend on the reference beams, which the
        # configuration tag of the dump sets, so only covariance words are used
        keys = sorted(key for key in observed if key[1] < COVARIANCE_WORDS)
        picks = generator.choice(len(keys), size=min(SPOT_POSITIONS, len(keys)), replace=False)
        positions = [keys[pick] for pick in sorted(picks)]
        spots = SpotWords(self.case, positions)
        products = spots.products(self.timeline.release_slots(span)).reshape(len(span), -1)
        prefix = np.zeros((len(span) + 1, products.shape[1]), dtype=np.int64)
        np.cumsum(products, axis=0, out=prefix[1:])
        target = prefix[-1] - np.array([observed[key] for key in positions], dtype=np.int64).reshape(-1)

        # Candidate lost runs [i, j) in span positions for each window
        candidates = []
        for number, low, high, hole in touched:
            candidates.append(self.lost_runs(self.timeline.windows[number], len(span), low, high, hole))

        weights = np.random.default_rng(7).integers(1, 1 << 40, size=prefix.shape[1]) | 1
        solution = None
        if len(candidates) == 1:
            runs = candidates[0]
            rows = prefix[runs[:, 1]] - prefix[runs[:, 0]]
            matches = np.flatnonzero(np.all(rows == target, axis=1))
            if len(matches):
                best = min(matches, key=lambda match: runs[match][1] - runs[match][0])
                solution = [tuple(int(value) for value in runs[best])]
        else:
            first, second = candidates
            first_rows = prefix[first[:, 1]] - prefix[first[:, 0]]
            second_rows = prefix[second[:, 1]] - prefix[second[:, 0]]
            table = {}
            for row, key in enumerate(first_rows @ weights):
                table.setdefault(int(key), []).append(row)
            for row, key in enumerate((target - second_rows) @ weights):
                for other in table.get(int(key), []):
                    (i1, j1), (i2, j2) = first[other], second[row]
                    overlap = i1 < j1 and i2 < j2 and i1 < j2 and i2 < j1
                    if not overlap and np.array_equal(first_rows[other] + second_rows[row], target):
                        solution = [(int(i1), int(j1)), (int(i2), int(j2))]
                        break
                if solution:
                    break

        if solution is None:
            return span, [number for number, _, _, _ in touched]

        lost = set()
        for (number, low, high, hole), (i, j) in zip(touched, solution):
            state = self.window_state[number]
            lost.update(range(i, j))
            if i == j:
                if hole < len(span):
                    state.update(state="resolved", start=None, end=None)
            elif j < len(span):
                state.update(state="resolved", start=span[i], end=span[j])
            else:
                state.update(state="started", start=span[i], end=None)
        present = [index for position, index in enumerate(span) if position not in lost]
        return present, [number for number, _, _, _ in touched]

    @staticmethod
    def lost_runs(window, size, low, high, hole):
        """Runs [i, j) of span positions that one window may have lost. The
        opening release is never lost, the run lies inside the window and
        holds the window's hole, and a hole past the span makes it a suffix."""
        pairs = [] if window.must_gap and low <= hole < high and 0 < hole else [(0, 0)]
        if hole <= 0:
            return np.array(pairs, dtype=np.int64)
        first = max(low, 1)
        for i in range(first, high + 1):
            if hole >= size:
                if high == size and i < size:
                    pairs.append((i, size))
                continue
            if i > hole:
                break
            for j in range(max(hole, i + 1), high + 1):
                if window.must_gap and not hole < j:
                    continue
                pairs.append((i, j))
        return np.array(pairs, dtype=np.int64).reshape(-1, 2)

    # ------------------------------------------------------------------------
    # Status and words
    # ------------------------------------------------------------------------
    def check_status(self, dump, label, status, integration, count, settled):
        required = integration.marks & WINDOW_FLAGS
        possible = integration.possible & WINDOW_FLAGS
        if count != self.length:
            required |= SHORT
        if integration.after_reset:
            required |= AFTER_RESET
        problems = []
        errors = status & ERROR_FLAGS
        if bool(status & GOOD) == bool(errors):
            problems.append("good flag disagrees with the error flags")
        if status & ~(GOOD | ERROR_FLAGS | NOT_SETTLED):
            problems.append("reserved status bits set")

        # Bit 7 from the settled rule, either way near its boundary
        shown_required = NOT_SETTLED if settled is False else 0
        shown_possible = NOT_SETTLED if settled is None else 0
        if settled is False and not status & NOT_SETTLED:
            problems.append("bit 7 clear, but %s" % ("no commit took effect since the reset" if dump.tag == 0
                                                     else "the commit took effect at its close" if dump.commit_closes
                                                     else "the weights were not settled when it opened"))
        if settled is True and status & NOT_SETTLED:
            early, late = self.settled.settle_window(dump.open_time)
            problems.append("bit 7 set, but the weights were settled %.1f us before it opened"
                            % ((dump.open_time - late) * 1e6))
        exact = SHORT | AFTER_RESET
        if (errors & exact) != (required & exact):
            problems.append("flags 0x%04x where the model has 0x%04x for bits 3 and 5"
                            % (errors & exact, required & exact))
        if required & ~exact & ~errors:
            problems.append("flags 0x%04x missing" % (required & ~exact & ~errors))
        if errors & ~(required | possible):
            problems.append("flags 0x%04x not expected" % (errors & ~(required | possible)))
        if problems:
            expected = (required if required else GOOD) | shown_required
            possible |= shown_possible
            self.fail("%s: status 0x%04x, model 0x%04x%s (%d samples): %s"
                      % (label, status, expected, " plus any of 0x%04x" % possible if possible else "",
                         count, "; ".join(problems)), dump.frames)

    def check_words(self, dump, label, present, reference=None):
        expected = integration_words(self.case, self.timeline.release_slots(present), reference)
        for frame in dump.frames:
            header = frame.packet.header
            if header.channel >= CHANNELS or (header.first_word, header.count) != packet_layout(header.index):
                continue
            model = expected[header.channel, header.first_word:header.first_word + header.count]
            wrong = np.flatnonzero(np.any(model != frame.packet.words, axis=1))
            if len(wrong):
                word = wrong[0]
                self.fail("%s channel %d packet %d: %d words differ, first stream word %d is (%d, %d), "
                          "model (%d, %d)" % (label, header.channel, header.index, len(wrong),
                                              header.first_word + word, frame.packet.words[word][0],
                                              frame.packet.words[word][1], model[word][0], model[word][1]),
                          [frame])

    # ------------------------------------------------------------------------
    # Whole file
    # ------------------------------------------------------------------------
    def run(self, frames):
        packets = []
        broken = []
        for frame in frames:
            if frame.data is None:
                broken.append((frame, "frame received with an RGMII error or bad preamble"))
                continue
            try:
                frame.packet = parse_frame(frame.data, self.network)
            except (FrameError, ValueError) as error:
                broken.append((frame, "not a dump packet: %s" % error))
                continue
            packets.append(frame)
        if not packets:
            self.fail("no dump packet in the file")
            for frame, reason in broken:
                self.fail("line %d: %s" % (frame.line, reason), [frame])
            return self.report

        for frame in packets:
            header = frame.packet.header
            if self.dumps and (self.dumps[-1].number, self.dumps[-1].first_sample) == \
                    (header.integration, header.first_sample):
                self.dumps[-1].frames.append(frame)
            else:
                self.dumps.append(Dump(header.integration, header.first_sample, [frame]))

        first = self.dumps[0]
        if first.number != 0 or not first.frames[0].packet.header.status & AFTER_RESET:
            disturbed = any(event["type"] in DISTURBANCES for event in self.case.events) or bool(self.toggles)
            if not disturbed:
                self.fail("first dump is integration %d with status 0x%04x, not integration 0 after reset"
                          % (first.number, first.frames[0].packet.header.status), first.frames[:1])

        # The integration closed at the boundary where a commit takes effect
        # is followed by the first one with the new tag
        for before, after in zip(self.dumps, self.dumps[1:]):
            tags = [dump.frames[0].packet.header.config_tag for dump in (before, after)]
            before.commit_closes = tags[1] not in (tags[0], 0) and before.number + 1 == after.number \
                and ((before.first_sample + self.length) & 0xFFFFFFFF) == after.first_sample

        for dump in self.dumps:
            self.check_dump(dump)

        # Integrations the model closes after the last dump
        while True:
            prediction = self.next_prediction()
            if prediction is None:
                break
            self.missing(prediction)
            self.prediction = None

        self.check_identification(packets)
        self.check_recovery()
        self.check_toggle_anchors()
        self.check_tag_zero()
        self.check_broken(broken)
        return self.report

    def check_tag_zero(self):
        """No set is sent under tag 0, so no weight frame leaves before the
        first commit takes effect: where the first dump with a tag above 0
        opened, or at a logged commit if that comes first."""
        openings = [dump.open_time for dump in self.dumps if dump.tag != 0 and dump.open_time is not None]
        first = min(openings + list(self.commits), default=float("inf"))
        early = {}
        for start, time_ps, number in self.weight_frames:
            if start < first - TOLERANCE_S:
                early.setdefault(number, (time_ps, 0))
                early[number] = (early[number][0], early[number][1] + 1)
        for number, (time_ps, count) in early.items():
            self.fail("set %d: %d weight frames from %.3f us, before any commit took effect, and no set is "
                      "sent under tag 0" % (number, count, time_ps * 1e-6))

    def tick_origin(self):
        """Dump file time of slot 0's tick, in seconds, estimated from the
        first packet of every placed dump, which leaves after its closing
        release."""
        offsets = [dump.frames[0].time_ns * 1e-9 - dump.close_time
                   for dump in self.dumps if dump.placed and dump.frames[0].packet.header.index == 0
                   and dump.frames[0].packet.header.channel == 0]
        return max(0.0, min(offsets) - TICK_ORIGIN_SLACK_S) if offsets else DEFAULT_TICK_ORIGIN_S

    def check_broken(self, broken):
        """Frames that a reset cut short in transmission are allowed, others
        fail. A frame of full length with a bad FCS is never allowed."""
        if not broken:
            return
        origin = self.tick_origin()
        margin = MARGIN_SLOTS * self.tick
        spans = [(reset.start - margin, reset.end + margin) for reset in self.resets
                 if reset.domain in ("eth_tx", "core", "board")]
        lengths = {14 + 20 + 8 + HEADER_BYTES + 8 * count + 4
                   for count in [0] + [packet_layout(index)[1] for index in range(PACKETS_PER_CHANNEL)]}
        for frame, reason in broken:
            time = frame.time_ns * 1e-9 - origin
            cut = frame.data is None or len(frame.data) not in lengths
            if not cut or not any(low <= time <= high for low, high in spans):
                self.fail("line %d: %s" % (frame.line, reason), [frame])

    def check_identification(self, packets):
        dump_of = {}
        for dump in self.dumps:
            for frame in dump.frames:
                dump_of[frame.line] = dump
        for before, after in zip(packets, packets[1:]):
            expected = (before.packet.identification + 1) & 0xFFFF
            if after.packet.identification == expected:
                continue
            times = [dump_of[frame.line].close_time for frame in (before, after)]
            if any(self.excuse(time) for time in times):
                continue
            # A core or board reset restarts the identification counter
            if None not in times and any(reset.domain in ("core", "board") and
                                         times[0] <= reset.start <= times[1]
                                         for reset in self.resets):
                continue
            self.fail("line %d: IP identification %d after %d" % (after.line, after.packet.identification,
                                                                  before.packet.identification), [after])

    def check_recovery(self):
        """After every disturbance a good integration must be dumped by the
        second integration after the first dump that follows it."""
        placed = [dump for dump in self.dumps if dump.placed]
        for event in self.case.events:
            if event["type"] not in DISTURBANCES:
                continue
            slot = event["to_sample"] + 1 if event["type"] == "clock_stop" else event["sample"]
            time = slot * self.tick
            after = [dump for dump in placed if dump.close_time > time]
            if not after:
                self.fail("%s at slot %d: no dump after it" % (event["type"], slot))
                continue
            relock = after[0].number
            if not any(dump.good and relock <= dump.number <= relock + 2 for dump in after):
                self.fail("%s at slot %d: no good integration among %d to %d"
                          % (event["type"], slot, relock, relock + 2))


def run_folder_file(dump_path, name):
    return os.path.join(os.path.dirname(os.path.abspath(dump_path)), name)


def check(outdir, dump_path, tick0_s=TICK0_S):
    path = os.path.join(outdir, "scenario.json")
    try:
        with open(path) as handle:
            scenario = complete(json.load(handle))
    except (OSError, ValueError) as error:
        raise CannotRun("cannot read %s: %s" % (path, error))
    except ScenarioError as error:
        raise CannotRun("%s: %s" % (path, error))
    frames = read_dump(dump_path)
    case = Case(scenario)

    # A loop case is checked against the beams that the testbench formed
    if case.loop is not None:
        beam_path = run_folder_file(dump_path, BEAM_FRAMES)
        try:
            words = read_words(beam_path, 4)
            if len(words) != case.slots * 4 * (PAYLOAD_WORDS["beam"] + 4):
                raise ValueError("%d words for %d slots" % (len(words), case.slots))
            case.replace_beams(words.reshape(case.slots, 4, PAYLOAD_WORDS["beam"] + 4))
        except (OSError, ValueError, ScenarioError) as error:
            raise CannotRun("beam frames %s: %s" % (beam_path, error))
    weight_latency = case.loop.weight_latency if case.loop is not None else 0
    try:
        log = read_weight_log(run_folder_file(dump_path, WEIGHT_LOG))
    except LogError as error:
        raise CannotRun(str(error))
    settled = SettledRule(log.sets, weight_latency, scenario["ppm"]["board"], tick0_s)
    folder = os.path.dirname(os.path.abspath(dump_path))
    tick = tick_seconds(scenario)
    try:
        resets, logged = run_resets(case, folder, tick, tick0_s)
        actions = run_host_actions(case, folder, tick, tick0_s)
    except RunLogError as error:
        raise CannotRun(str(error))
    toggles = read_loop_control(run_folder_file(dump_path, LOOP_CONTROL_LOG), tick0_s)
    reset_times = core_reset_times(case, resets) if logged else None
    core_resets = sorted(reset.start for reset in resets if reset.domain in ("core", "board"))
    tracker = ConfigurationTracker((case.reference_x, case.reference_y), actions, core_resets, case.loop)
    weight_frames = [(start_ps * 1e-12 - tick0_s, start_ps, number >> 16)
                     for start_ps, _, number, _ in log.timeline if number & 0xFFFF != KEEP_ALIVE]
    checker = Checker(case, settled, resets=resets, tracker=tracker, reset_times=reset_times,
                      weight_frames=weight_frames, commits=actions.commits, toggles=toggles)
    report = checker.run(frames)
    return report, len(frames)


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    options = [argument for argument in argv if argument.startswith("--")]
    paths = [argument for argument in argv if not argument.startswith("--")]
    tick0_s = TICK0_S
    for option in options:
        name, _, value = option.partition("=")
        try:
            if name != "--tick0-us":
                raise ValueError
            tick0_s = float(value) * 1e-6
        except ValueError:
            paths = []
    if len(paths) != 2:
        print("usage: python3 -m model.check_dump OUTDIR DUMPFILE [--tick0-us=%g]" % (TICK0_S * 1e6),
              file=sys.stderr)
        return 2
    try:
        report, frames = check(paths[0], paths[1], tick0_s)
    except CannotRun as error:
        print("check_dump: %s" % error, file=sys.stderr)
        return 2
    for line in report.lines[:MAX_LINES]:
        print(line)
    if len(report.lines) > MAX_LINES:
        print("... %d more mismatches" % (len(report.lines) - MAX_LINES))
    failed = report.failed()
    passed = frames - len(report.failed_frames)
    print("check_dump: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
