# ============================================================================
# integration.py  Integration grid, validity and status flags
# ============================================================================
from dataclasses import dataclass, field

from .lane import behind

# Status flags of an integration
GOOD = 1 << 0
DROP_CRC = 1 << 1
DROP_LANES = 1 << 2
SHORT = 1 << 3
OVERFLOW = 1 << 4
AFTER_RESET = 1 << 5
DROP_BEHIND = 1 << 6
ERROR_FLAGS = DROP_CRC | DROP_LANES | SHORT | OVERFLOW | AFTER_RESET | DROP_BEHIND

TIME_SAMPLE_S = 3.375e-6
TIMER_MARGIN_S = 1.0e-3


def timer_limit(length, ppm_board=0.0):
    """Seconds from the start of an integration to its timer closure."""
    return (length * TIME_SAMPLE_S + TIMER_MARGIN_S) / (1.0 + ppm_board * 1.0e-6)


def boundary_span(length, ppm_board=0.0):
    """Seconds an integration must have lasted before a boundary may close it."""
    cycles = (length - length // 512 - 16) * 3375 / 8
    return cycles / (125.0e6 * (1.0 + ppm_board * 1.0e-6))


@dataclass
class Integration:
    number: int
    first_sample: int
    length: int
    status: int = 0
    config_tag: int = 0
    bank: int = 0
    count: int = 0
    after_reset: bool = False
    opened_by: str = "anchor"
    open_position: int = -1
    close_position: int = -1
    open_time: float = 0.0
    close_time: float = 0.0
    marks: int = 0
    possible: int = 0
    releases: list = field(default_factory=list)

    @property
    def good(self):
        return bool(self.status & GOOD)


def close_status(marks, count, length, after_reset):
    status = marks & (DROP_CRC | DROP_LANES | OVERFLOW | DROP_BEHIND)
    if count != length:
        status |= SHORT
    if after_reset:
        status |= AFTER_RESET
    return status if status else GOOD


@dataclass
class ReleaseOutcome:
    bank: int
    first: bool
    closed: Integration = None
    abandoned: list = field(default_factory=list)
    action: str = "accumulate"


class Grid:
    """Integration control for one stream of releases and charges."""

    def __init__(self, length, ppm_board=0.0, config_tag=0):
        self.length = length
        self.limit = timer_limit(length, ppm_board)
        self.span = boundary_span(length, ppm_board)
        self.config_tag = config_tag
        self.reset()

    def reset(self):
        self.anchored = False
        self.bank = 0
        self.number = 0
        self.first_after_reset = True
        self.open = None
        self.next_marks = 0
        self.next_possible = 0
        self.abandoned_count = 0
        self.previous_sample = None

    # ------------------------------------------------------------------------
    # Charges
    # ------------------------------------------------------------------------
    def charge(self, sample, flags, possible=False):
        """Marks the integration that a dropped record is charged to. A
        possible charge is one that the device may or may not make."""
        if not self.anchored:
            return "ignored"
        offset = (sample - self.open.first_sample) & 0xFFFFFFFF
        if offset < self.length:
            if possible:
                self.open.possible |= flags
            else:
                self.open.marks |= flags
            return "open"
        if offset < 2 * self.length:
            if possible:
                self.next_possible |= flags
            else:
                self.next_marks |= flags
            return "next"
        return "ignored"

    def start_at(self, number, first_sample, position, time, opened_by="anchor",
                 after_reset=False, marks=0, possible=0):
        """Puts the grid in the state right after the release that opened an
        integration."""
        self.reset()
        self.number = number
        self.first_after_reset = after_reset
        self._anchor(first_sample, time, position, opened_by)
        self.open.marks = marks
        self.open.possible = possible
        self.open.count = 1
        self.open.releases.append(position)
        self.previous_sample = first_sample

    # ------------------------------------------------------------------------
    # Timer
    # ------------------------------------------------------------------------
    def check_timer(self, time):
        """Abandon the open integration when its timer ran out before `time`."""
        if self.anchored and time is not None and time - self.open.open_time > self.limit:
            return self._abandon()
        return None

    def _abandon(self):
        abandoned = self.open
        self.abandoned_count += 1
        self.number += 1
        self.anchored = False
        self.open = None
        self.next_marks = 0
        self.next_possible = 0
        return abandoned

    # ------------------------------------------------------------------------
    # Releases
    # ------------------------------------------------------------------------
    def _anchor(self, sample, time, position, opened_by="anchor"):
        self.open = Integration(self.number, sample, self.length, config_tag=self.config_tag,
                                bank=self.bank, after_reset=self.first_after_reset,
                                opened_by=opened_by, open_position=position, open_time=time)
        self.first_after_reset = False
        self.anchored = True
        self.next_marks = 0
        self.next_possible = 0

    def release(self, sample, time=None, position=-1):
        outcome = self._release(sample, time, position)
        self.previous_sample = sample
        return outcome

    def _release(self, sample, time, position):
        outcome = ReleaseOutcome(self.bank, True)
        timed_out = self.check_timer(time)
        if timed_out is not None:
            outcome.abandoned.append(timed_out)

        # Rule 1, anchor
        if not self.anchored:
            self._anchor(sample, time, position)
            outcome.action = "anchor"
            outcome.bank = self.bank
            self.open.count = 1
            self.open.releases.append(position)
            return outcome

        end = (self.open.first_sample + self.length) & 0xFFFFFFFF

        # Rule 2, accumulate
        if behind(sample, end) and (self.previous_sample is None
                                     or behind(self.previous_sample, sample)):
            self.open.count += 1
            self.open.releases.append(position)
            outcome.first = False
            outcome.bank = self.bank
            return outcome

        # Rule 3, boundary
        lasted = time is None or time - self.open.open_time >= self.span
        if ((sample - end) & 0xFFFFFFFF) < self.length and lasted:
            closed = self.open
            closed.close_position = position
            closed.close_time = time
            closed.status = close_status(closed.marks, closed.count, self.length, closed.after_reset)
            self.bank ^= 1
            self.number += 1
            marks, possible = self.next_marks, self.next_possible
            self._anchor(end, time, position, opened_by="boundary")
            self.open.after_reset = False
            self.open.marks = marks
            self.open.possible = possible
            self.open.count = 1
            self.open.releases.append(position)
            outcome.closed = closed
            outcome.action = "boundary"
            outcome.bank = self.bank
            return outcome

        # Rule 4, abandon and anchor again in the same bank
        outcome.abandoned.append(self._abandon())
        self._anchor(sample, time, position)
        self.open.count = 1
        self.open.releases.append(position)
        outcome.action = "abandon"
        outcome.bank = self.bank
        return outcome
