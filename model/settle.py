# ============================================================================
# settle.py  Weight receiver log and the settled rule
# ============================================================================
import bisect
import math
from dataclasses import dataclass, field

import numpy as np

from .integration import TIME_SAMPLE_S
from .runlog import CORE_CLOCK_HZ

# Simulation time of slot 0's tick in the top-level testbench (FIRST_TICK_US)
TICK0_S = 400e-6
# Simulation time at which the testbench releases the board reset
# (BOARD_RESET_PS). The core reset ends a few core cycles later, well within
# the tolerance.
BOARD_RESET_END_S = 1e-6
# Tag 0 counts as settled 2^19 core cycles after the core reset
STARTUP_SETTLE_CYCLES = 1 << 19
TOLERANCE_S = 5e-6
SETTLE_MARGIN_SAMPLES = 16
SET_FRAMES = 288
BEAMS = 72
WEIGHT_PORTS = 188
KEEP_ALIVE = 0xFFFF
LOG_KINDS = ("frame", "set", "discard", "stop", "error")


class LogError(Exception):
    pass


# ----------------------------------------------------------------------------
# Weight receiver log
# ----------------------------------------------------------------------------
@dataclass
class WeightFrame:
    start_ps: float
    end_ps: float
    number: int
    good: bool
    weights: np.ndarray = None

    @property
    def keep_alive(self):
        return self.number & 0xFFFF == KEEP_ALIVE

    @property
    def set_number(self):
        return self.number >> 16

    @property
    def index(self):
        channel, beam = (self.number >> 8) & 0xFF, self.number & 0xFF
        return BEAMS * channel + beam if channel < 4 and beam < BEAMS else -1


@dataclass
class AcceptedSet:
    number: int
    end_ps: float
    start_ps: float
    order: int
    weights: np.ndarray = None
    tag: int = None

    @property
    def end_s(self):
        return self.end_ps * 1e-12

    @property
    def start_s(self):
        return self.start_ps * 1e-12


@dataclass
class WeightLog:
    sets: list = field(default_factory=list)
    discards: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    frames: int = 0
    timeline: list = field(default_factory=list)


def _number(text, path, line, kind=float):
    try:
        return kind(text)
    except ValueError:
        raise LogError("%s line %d: cannot read '%s'" % (path, line, text))


def _hex(text, path, line):
    try:
        return int(text, 16)
    except ValueError:
        raise LogError("%s line %d: cannot read '%s'" % (path, line, text))


def read_weight_log(path, payload=False):
    """Sets accepted by the weight receiver, with their 288 x 188 weights
    (real part in 31:16) when `payload` is set, and the other events."""
    try:
        handle = open(path)
    except OSError as error:
        raise LogError("cannot read %s: %s" % (path, error))
    log = WeightLog()
    collected = {}
    collecting = None
    with handle:
        for number, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in LOG_KINDS:
                raise LogError("%s line %d: unknown line kind '%s'" % (path, number, kind))
            if kind == "frame":
                if len(fields) not in (10, 10 + WEIGHT_PORTS):
                    raise LogError("%s line %d: frame line of %d fields" % (path, number, len(fields)))
                numbers = [_hex(value, path, number) for value in fields[5:9]]
                crc = _hex(fields[9], path, number)
                frame = WeightFrame(_number(fields[1], path, number), _number(fields[2], path, number),
                                    numbers[0], crc == 0xF and len(set(numbers)) == 1)
                log.frames += 1
                log.timeline.append((frame.start_ps, frame.end_ps, frame.number, frame.good))
                if not frame.good or frame.keep_alive:
                    continue
                if frame.index == 0:
                    collecting = frame.set_number
                    collected = {}
                if collecting != frame.set_number or frame.index < 0:
                    continue
                if payload:
                    if len(fields) != 10 + WEIGHT_PORTS:
                        raise LogError("%s line %d: frame without its payload" % (path, number))
                    frame.weights = np.array([_hex(value, path, number) for value in fields[10:]],
                                             dtype=np.int64)
                collected[frame.index] = frame
            elif kind == "set":
                if len(fields) != 4 or fields[3] != "accepted":
                    raise LogError("%s line %d: not 'set TIME NUMBER accepted'" % (path, number))
                set_number = _number(fields[2], path, number, int)
                frames = [collected.get(index) for index in range(SET_FRAMES)]
                if any(frame is None or frame.set_number != set_number for frame in frames):
                    raise LogError("%s line %d: set %d accepted without its 288 frames in the log"
                                   % (path, number, set_number))
                accepted = AcceptedSet(set_number, _number(fields[1], path, number), frames[0].start_ps,
                                       len(log.sets))
                if payload:
                    accepted.weights = np.stack([frame.weights for frame in frames])
                log.sets.append(accepted)
                collected = {}
                collecting = None
            elif kind == "discard":
                if len(fields) < 4:
                    raise LogError("%s line %d: short discard line" % (path, number))
                log.discards.append((_number(fields[1], path, number), " ".join(fields[2:])))
            elif kind == "stop":
                if len(fields) != 3:
                    raise LogError("%s line %d: not 'stop TIME TIME'" % (path, number))
                log.stops.append((_number(fields[1], path, number), _number(fields[2], path, number)))
            else:
                log.errors.append((number, " ".join(fields[1:])))
    return log


def write_weight_log(path, sets):
    """A weight receiver log for emulated runs. Each entry is (end_ps,
    number, first frame start_ps, weights or None) for an accepted set, or
    with two more items, the frames sent and whether the last of them ends
    with bad CRCs, for a set that was cut."""
    with open(path, "w") as handle:
        for entry in sets:
            end_ps, number, start_ps, weights = entry[:4]
            sent, bad_last = entry[4:] if len(entry) > 4 else (SET_FRAMES, False)
            frame_ps = (end_ps - start_ps) / SET_FRAMES
            for index in range(sent):
                channel, beam = divmod(index, BEAMS)
                field_value = (number << 16) | (channel << 8) | beam
                first = start_ps + index * frame_ps
                crc = "0" if bad_last and index == sent - 1 else "f"
                text = "frame %.1f %.1f %d -1 %08x %08x %08x %08x %s" % (
                    first, first + frame_ps * 0.99, index, field_value, field_value, field_value, field_value,
                    crc)
                if weights is not None:
                    text += " " + " ".join("%08x" % word for word in weights[index])
                handle.write(text + "\n")
            if sent == SET_FRAMES:
                handle.write("set %.1f %d accepted\n" % (end_ps, number))
            else:
                handle.write("discard %.1f %d %d cut\n" % (start_ps + sent * frame_ps, number, sent))


# ----------------------------------------------------------------------------
# Settled rule
# ----------------------------------------------------------------------------
def startup_seconds(ppm_board=0.0):
    """Time from the end of a core reset to the settling of tag 0, counted
    in core cycles of the board oscillator."""
    return STARTUP_SETTLE_CYCLES / (CORE_CLOCK_HZ * (1.0 + ppm_board * 1e-6))


def power_up_time(tick0_s=TICK0_S):
    """End of the power-up reset in seconds after slot 0's tick."""
    return BOARD_RESET_END_S - tick0_s


@dataclass
class Clear:
    time: float
    kind: str
    tag: int = None


class SettledRule:
    """Whether the weights were settled when an integration opened. Times
    are seconds after slot 0's tick. The flag is cleared by a core or board
    reset and by a commit that takes effect. After power-up and after a
    reset the tag is 0, no set is sent, and the flag is set 2^19 core cycles
    after the reset. After a commit it is set WEIGHT_LATENCY + 16 sample
    periods of the board oscillator after the first set of the tag in force
    is sent. A set carries the tag of the solve or refresh that made it.
    Where the sets' tags are known (AcceptedSet.tag), the first set of the
    new tag that ends after the commit counts, otherwise the first set whose
    first frame starts after it. Times within the tolerance of a rule's
    boundary may go either way."""

    def __init__(self, sets, weight_latency, ppm_board=0.0, tick0_s=TICK0_S, tolerance_s=TOLERANCE_S):
        self.sets = sorted(((item.start_s - tick0_s, item.end_s - tick0_s, item.tag) for item in sets),
                           key=lambda entry: entry[1])
        self.delay = (weight_latency + SETTLE_MARGIN_SAMPLES) * TIME_SAMPLE_S / (1.0 + ppm_board * 1e-6)
        self.startup = startup_seconds(ppm_board)
        self.power_up = power_up_time(tick0_s)
        self.tolerance = tolerance_s
        self.clears = []

    def clear(self, time, kind, tag=None):
        bisect.insort(self.clears, Clear(time, kind, tag), key=lambda item: item.time)

    def settle_window(self, time):
        """Earliest and latest time at which the flag can have been set for an
        integration opened at `time`, from the last clear before it."""
        last = None
        for item in self.clears:
            if item.time <= time:
                last = item
        if last is None:
            return self.power_up + self.startup, self.power_up + self.startup
        if last.kind == "reset":
            return last.time + self.startup, last.time + self.startup
        early = late = math.inf
        for start, end, tag in self.sets:
            if last.tag is not None and tag is not None:
                if tag != last.tag:
                    continue
                certain = end >= last.time + self.tolerance
                possible = end >= last.time - self.tolerance
            else:
                certain = start >= last.time + self.tolerance
                possible = start >= last.time - self.tolerance
            if possible:
                early = min(early, end + self.delay)
            if certain:
                late = min(late, end + self.delay)
        return early, late

    def predict(self, time):
        """True when settled, False when not, None when too close to call."""
        early, late = self.settle_window(time)
        if time >= late + self.tolerance:
            return True
        if time < early - self.tolerance:
            return False
        return None
