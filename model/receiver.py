# ============================================================================
# receiver.py  Frame-level receive side with link FIFOs and aligner
# ============================================================================
import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from .aligner import Aligner, Drop, Release
from .lane import (IDLE, LANES, LINKS, PAYLOAD_WORDS, STATUS_OVERFLOW, SYNC, SYNC_TIMEOUT_WORDS, LaneReceiver,
                   Record, decode_frames, record_status)
from .scenario import (BIT_RATE, CONTROL_SKIP, CONTROL_STALL_MASK, CONTROL_STOP_MID_FRAME,
                       CONTROL_STOPPED)

TIME_SAMPLE_S = 3.375e-6
# Link FIFO depths in words, beam first (specification, section 4.3)
FIFO_WORDS = (512, 1024, 1024)
RECEIVE_LATENCY_WORDS = 8
MIN_IDLE_WORDS = 2

# Idle runs between frames, in words. Up to GAP_CLEAN no sync is overdue, and
# from GAP_ONE_LOW to GAP_ONE_HIGH exactly one sync times out, which leaves the
# lane locked. Other runs are too close to call or can drop lock.
GAP_CLEAN = SYNC_TIMEOUT_WORDS - 8
GAP_ONE_LOW = SYNC_TIMEOUT_WORDS + 8
GAP_ONE_HIGH = 2 * SYNC_TIMEOUT_WORDS - 8

FLUSH_MARGIN_SLOTS = 8
STEP_MARGIN_SLOTS = 16


@dataclass
class Window:
    """Slots of one link over which the model cannot tell which records arrive."""
    kind: str
    link: int
    first_slot: int
    last_slot: int
    hole_slot: int
    must_gap: bool
    first_index: int = 0
    end_index: int = 0
    hole_index: int = 0

    def contains_slot(self, slot):
        return self.first_slot <= slot <= self.last_slot


@dataclass
class TimelineRelease:
    sample: int
    step: bool
    time: float
    slots: tuple


@dataclass
class TimelineCharge:
    position: int
    sample: int
    flags: int
    link: int
    reason: str
    time: float


@dataclass
class TimelineReset:
    position: int
    time: float
    slot: int
    kind: str


@dataclass
class Timeline:
    releases: list = field(default_factory=list)
    charges: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    order: list = field(default_factory=list)
    tick: float = TIME_SAMPLE_S

    def release_slots(self, indices=None):
        slots = np.array([release.slots for release in self.releases], dtype=np.int64).reshape(-1, 3)
        return slots if indices is None else slots[np.asarray(indices, dtype=np.int64)]


# ----------------------------------------------------------------------------
# Sender schedule
# ----------------------------------------------------------------------------
def tick_seconds(scenario):
    return TIME_SAMPLE_S * (1.0 - scenario["ppm"]["sample_clock"] * 1.0e-6)


def sender_schedule(case, link):
    """(slot, finish time, idle words before the frame) of every frame sent.

    The word schedule follows the sender: a frame starts at the first word
    boundary after its slot start plus the link's lag, at least two idle
    words after the previous frame, plus its stall words."""
    scenario = case.scenario
    word = 16.0 / (BIT_RATE * (1.0 + scenario["ppm"][link] * 1.0e-6))
    tick = tick_seconds(scenario)
    lag = (scenario["beam_lag_ns"] if link == "beam" else scenario["element_lag_ns"][link]) * 1.0e-9
    frame_words = PAYLOAD_WORDS[link] + 4
    skew = max(scenario["skew_bits"][link]) / BIT_RATE
    control = case.control[link]

    frames = []
    previous_end = None
    stopped = False
    for slot in range(case.slots):
        boundary = math.ceil((slot * tick + lag) / word - 1e-9)
        bits = int(control[slot])
        stall = bits & CONTROL_STALL_MASK
        if stopped:
            if bits & CONTROL_STOPPED:
                continue
            stopped = False
            previous_end = None
        if bits & CONTROL_STOP_MID_FRAME and not bits & CONTROL_SKIP:
            stopped = True
            continue
        if bits & CONTROL_STOPPED:
            stopped = True
            continue
        if bits & CONTROL_SKIP:
            continue
        earliest = boundary if previous_end is None else max(boundary, previous_end + MIN_IDLE_WORDS)
        start = earliest + stall
        gap = None if previous_end is None else start - previous_end
        previous_end = start + frame_words
        finish = (previous_end + RECEIVE_LATENCY_WORDS) * word + skew
        frames.append((slot, finish, gap))
    return frames


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def disturbance_windows(case, schedules, errors):
    relock = case.scenario["relock_slots"]
    windows = []
    for event in case.events:
        kind = event["type"]
        if kind == "clock_stop":
            link = LINKS.index(event["link"])
            windows.append(Window(kind, link, event["from_sample"] - FLUSH_MARGIN_SLOTS,
                                  event["to_sample"] + relock, event["from_sample"], False))
        elif kind == "rx_reset":
            link = LINKS.index(event["link"])
            windows.append(Window(kind, link, event["sample"] - FLUSH_MARGIN_SLOTS,
                                  event["sample"] + relock, event["sample"], True))
        elif kind == "step":
            link = 1 if event["link"] == "all" else LINKS.index(event["link"])
            windows.append(Window(kind, link, event["sample"] - 2,
                                  event["sample"] + abs(event["delta"]) + STEP_MARGIN_SLOTS,
                                  event["sample"], False))

    for link, schedule in enumerate(schedules):
        for slot, _, gap in schedule:
            if gap is None or gap <= GAP_CLEAN or GAP_ONE_LOW <= gap <= GAP_ONE_HIGH:
                continue
            windows.append(Window("sync_gap", link, slot - 4, slot + relock, slot, False))

    # The device hunts at every bit offset and the lane model on word
    # boundaries only, so a lock lost to sync errors opens a window as well.
    for link, link_errors in enumerate(errors):
        for slot in sorted(link_errors.lost):
            if slot - 1 not in link_errors.lost:
                windows.append(Window("sync_error", link, slot - 4, slot + relock, slot, False))
    return merge_windows(windows)


def merge_windows(windows):
    """Windows whose holes lie within a few slots are taken as one loss."""
    merged = []
    for window in sorted(windows, key=lambda item: item.hole_slot):
        if merged and abs(window.hole_slot - merged[-1].hole_slot) <= FLUSH_MARGIN_SLOTS:
            last = merged[-1]
            last.kind = last.kind if last.kind == window.kind else last.kind + "+" + window.kind
            last.first_slot = min(last.first_slot, window.first_slot)
            last.last_slot = max(last.last_slot, window.last_slot)
            last.must_gap = last.must_gap or window.must_gap
            continue
        merged.append(window)
    return merged


def index_windows(timeline):
    """Release index range and hole position of every window."""
    for window in timeline.windows:
        slots = [release.slots[window.link] for release in timeline.releases]
        inside = [index for index, slot in enumerate(slots) if window.contains_slot(slot)]
        window.first_index = inside[0] if inside else len(slots)
        window.end_index = inside[-1] + 1 if inside else window.first_index
        window.hole_index = next((index for index, slot in enumerate(slots)
                                  if slot >= window.hole_slot), len(slots))
        if window.must_gap and not (window.first_index <= window.hole_index < window.end_index):
            window.must_gap = False


# ----------------------------------------------------------------------------
# Sync words with bit errors
# ----------------------------------------------------------------------------
@dataclass
class SyncErrors:
    """Frames of one link that sync word errors change: lanes reporting a bad
    CRC per slot, and slots that no record is written for."""
    bad_lanes: dict = field(default_factory=dict)
    lost: set = field(default_factory=set)


def sync_errors(case, schedules):
    """Run the lane lock rule over every lane that has a sync word in error,
    locked from the start and with idle gaps as the sender schedule gives."""
    found = []
    for link, schedule in zip(LINKS, schedules):
        errors = SyncErrors()
        frames = case.frames[link]
        sent = [(slot, gap) for slot, _, gap in schedule]
        for lane in range(LANES):
            if all(int(frames[slot, lane, 0]) == SYNC for slot, _ in sent):
                continue
            receiver = LaneReceiver(PAYLOAD_WORDS[link], locked=True)
            for slot, gap in sent:
                for _ in range(MIN_IDLE_WORDS if gap is None else gap):
                    receiver.push(IDLE)
                start = receiver.position
                for word in frames[slot, lane]:
                    receiver.push(word)
                good = receiver.received.get(start)
                if good is None:
                    errors.lost.add(slot)
                elif not good:
                    errors.bad_lanes[slot] = errors.bad_lanes.get(slot, 0) | (1 << lane)
        found.append(errors)
    return found


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def base_status(case, errors=None):
    """Record sample number and status of every frame as received, with the
    CRC bits of lanes that took a damaged sync word cleared."""
    table = {}
    for index, link in enumerate(LINKS):
        _, numbers, crc_ok, _ = decode_frames(case.frames[link])
        samples = numbers[:, 0] & 0xFFFFFFFF
        statuses = np.array([record_status(crc_ok[slot], numbers[slot]) for slot in range(case.slots)],
                            dtype=np.int64)
        if errors is not None:
            for slot, lanes in errors[index].bad_lanes.items():
                statuses[slot] &= ~lanes
        table[link] = (samples, statuses)
    return table


def simulate(case, reset_times=None):
    """Nominal run: every link locked from the start, and every lost link
    back at the first frame it sends again. The windows mark where the
    device may lose more than this run does. Core and board resets act at
    their slot's tick, or at the times that `reset_times` gives by event."""
    timeline = Timeline(tick=tick_seconds(case.scenario))
    schedules = [sender_schedule(case, link) for link in LINKS]
    errors = sync_errors(case, schedules)
    status = base_status(case, errors)

    queue = []
    for link, schedule in enumerate(schedules):
        for slot, finish, _ in schedule:
            if slot not in errors[link].lost:
                queue.append((finish, 1, link, slot, ""))
    for event in case.events_of("core_reset", "board_reset"):
        time = (reset_times or {}).get(id(event), event["sample"] * timeline.tick)
        queue.append((time, 0, -1, event["sample"], event["type"]))
    heapq.heapify(queue)

    aligner = Aligner()
    record_words = [PAYLOAD_WORDS[link] + 2 for link in LINKS]
    used = [0, 0, 0]
    overflowed = [False, False, False]

    while queue:
        time, _, link, slot, kind = heapq.heappop(queue)
        if kind:
            aligner.reset()
            used = [0, 0, 0]
            overflowed = [False, False, False]
            timeline.resets.append(TimelineReset(len(timeline.releases), time, slot, kind))
            timeline.order.append(("reset", len(timeline.resets) - 1))
            continue

        # Link FIFO write side
        if FIFO_WORDS[link] - used[link] < record_words[link]:
            overflowed[link] = True
            continue
        samples, statuses = status[LINKS[link]]
        record_status_word = int(statuses[slot]) | (STATUS_OVERFLOW if overflowed[link] else 0)
        overflowed[link] = False
        aligner.push(link, Record(int(samples[slot]), record_status_word, link=link, slot=slot))
        used[link] += record_words[link]

        for action in aligner.run():
            if isinstance(action, Drop):
                used[action.link] -= record_words[action.link]
                for sample, flags in action.charges:
                    timeline.charges.append(TimelineCharge(len(timeline.releases), sample, flags,
                                                           action.link, action.reason, time))
                    timeline.order.append(("charge", len(timeline.charges) - 1))
            elif isinstance(action, Release):
                for index in range(3):
                    used[index] -= record_words[index]
                timeline.releases.append(TimelineRelease(action.sample, action.step, time,
                                                         tuple(record.slot for record in action.records)))
                timeline.order.append(("release", len(timeline.releases) - 1))

    timeline.windows = disturbance_windows(case, schedules, errors)
    index_windows(timeline)
    return timeline
