# ============================================================================
# loop.py  Closed loop of the device and an emulated loop run
# ============================================================================
import bisect
import heapq
import math
import os
from dataclasses import dataclass, field

import numpy as np

from . import solver
from .emulate import TICK0_S, closed_integrations, emulate, write_dump
from .gen_case import write_words
from .integration import TIME_SAMPLE_S
from .lane import lane_frames, sample_words, split_words
from .loop_case import BEAMS, CHANNELS, PORTS, corrected_weights, form_beams, pack_pairs, port_slice
from .receiver import simulate, tick_seconds
from .runlog import CORE_CLOCK_HZ, PULSED_RESET_CYCLES, DomainReset, Settings, Shadow, TableBanks, next_tag
from .scenario import HELD_DOMAINS, REGISTER_H_TABLE
from .settle import SET_FRAMES, SETTLE_MARGIN_SAMPLES, power_up_time, startup_seconds, write_weight_log
from .sums import correlator_sums

NOT_SETTLED = 1 << 7
GAINS_READ_S = 30e-6

# Device timing, measured at 10-ms integrations (the loop latency record):
# the stream header leaves 6 us after the closing release, the stream takes
# 47 us and the solver 204 us more. A stream stalled by a solver reset is
# given up after 8,191 core cycles. The SDRAM controller initializes 200 us
# after its reset ends, and the weight link sends 64 keep-alive frames after
# its own.
HEADER_DELAY_S = 6e-6
COMMIT_DELAY_S = 257e-6
STALL_LIMIT_S = 8191 / CORE_CLOCK_HZ
SOLVER_INIT_S = 10e-6
SDRAM_INIT_S = 200e-6
KEEP_ALIVE_RESTART_S = 215.3e-6
FRAME_S = 2.857e-6
SET_S = SET_FRAMES * FRAME_S


# ----------------------------------------------------------------------------
# Solver state
# ----------------------------------------------------------------------------
def table_rows(table):
    return [[(int(value[0]), int(value[1])) for value in row] for row in np.asarray(table)]


def state_array(state, key):
    return np.array(state[key], dtype=np.int64).reshape(CHANNELS, PORTS, 2)


def solve(state, correlations, powers, settings):
    """The solver on one integration's sums: correlations (CHANNELS, PORTS, 2)
    and powers (CHANNELS, 2), with the k, s and h of `settings`."""
    rows = [[(int(value[0]), int(value[1])) for value in row] for row in correlations]
    power_rows = [[int(value) for value in row] for row in powers]
    return solver.solve_integration(rows, power_rows, table_rows(settings.table), state,
                                    settings.gain_shift, settings.table_shift)


# ----------------------------------------------------------------------------
# Weights in use
# ----------------------------------------------------------------------------
class WeightSchedule:
    """Weight sets in use from given slots on."""

    def __init__(self, initial):
        self.starts = [0]
        self.weights = [initial]
        self.labels = ["initial"]
        self.owners = [None]

    def apply(self, first_slot, weights, label, owner=None):
        position = bisect.bisect_right(self.starts, first_slot)
        self.starts.insert(position, first_slot)
        self.weights.insert(position, weights)
        self.labels.insert(position, label)
        self.owners.insert(position, owner)

    def segments(self, slots):
        """(positions, weights, label) of runs of `slots` that share a set."""
        slots = np.asarray(slots, dtype=np.int64)
        owner = np.searchsorted(self.starts, slots, side="right") - 1
        for index in np.unique(owner):
            yield np.flatnonzero(owner == index), self.weights[index], self.labels[index]

    def in_use(self, slots):
        """(label, owner) of every set in use over `slots`."""
        owner = np.searchsorted(self.starts, np.asarray(slots, dtype=np.int64), side="right") - 1
        return [(self.labels[index], self.owners[index]) for index in np.unique(owner)]


def all_beams(schedule, element_real, element_imag, slots):
    """Beams (len(slots), CHANNELS, BEAMS) real and imaginary by the rule of
    the beamformer, elements (len(slots), CHANNELS, PORTS)."""
    real = np.zeros((len(slots), CHANNELS, BEAMS), dtype=np.int64)
    imag = np.zeros_like(real)
    for positions, weights, _ in schedule.segments(slots):
        for channel in range(CHANNELS):
            real[positions, channel], imag[positions, channel] = form_beams(
                weights[channel], element_real[positions, channel], element_imag[positions, channel])
    return real, imag


def reference_sums(schedule, element_real, element_imag, slots, reference):
    """Correlations (CHANNELS, PORTS, 2) and powers (CHANNELS, 2) over
    `slots`, with only the two reference beams formed."""
    count = len(slots)
    beams = np.zeros((2, count, CHANNELS, 2), dtype=np.int64)
    for positions, weights, _ in schedule.segments(slots):
        for channel in range(CHANNELS):
            for polarization in range(2):
                beam_real, beam_imag = form_beams(weights[channel, reference[polarization]][None],
                                                  element_real[positions, channel],
                                                  element_imag[positions, channel])
                beams[polarization, positions, channel, 0] = beam_real[:, 0]
                beams[polarization, positions, channel, 1] = beam_imag[:, 0]
    correlations = np.zeros((CHANNELS, PORTS, 2), dtype=np.int64)
    powers = np.zeros((CHANNELS, 2), dtype=np.int64)
    for channel in range(CHANNELS):
        for polarization in range(2):
            ports = port_slice(polarization)
            correlations[channel, ports], powers[channel, polarization] = correlator_sums(
                element_real[:, channel, ports], element_imag[:, channel, ports],
                beams[polarization, :, channel, 0], beams[polarization, :, channel, 1])
    return correlations, powers


# ----------------------------------------------------------------------------
# Model of the device loop
# ----------------------------------------------------------------------------
class LoopModel:
    """Solver states, the corrected set of each with either base set, and
    the sums of an integration under a weight schedule. State 0 is the state
    after a solver reset, with every gain and correction at 1."""

    def __init__(self, base, element_real, element_imag):
        self.base = np.asarray(base, dtype=np.int64)
        self.element_real = element_real
        self.element_imag = element_imag
        self.states = [solver.initial_state()]
        self.sets = {}

    def corrected(self, index, base_set=0):
        key = (index, base_set)
        if key not in self.sets:
            self.sets[key] = corrected_weights(self.base[base_set], state_array(self.states[index], "corrections"))
        return self.sets[key]

    def gains(self, index):
        return state_array(self.states[index], "gains")

    def sums(self, schedule, slots, reference):
        slots = np.asarray(slots, dtype=np.int64)
        return reference_sums(schedule, self.element_real[slots], self.element_imag[slots], slots, reference)

    def solve_next(self, schedule, slots, settings, after):
        """Appends the state that solving `slots` from state `after` with
        `settings` gives, and returns its index."""
        correlations, powers = self.sums(schedule, slots, settings.reference)
        self.states.append(solve(self.states[after], correlations, powers, settings))
        return len(self.states) - 1


def case_elements(case):
    """Element parts (slots, CHANNELS, PORTS) as the element frames carry
    them, frame errors included, which is what the testbench forms beams
    from."""
    real_a, imag_a = split_words(case.frames["elem_a"][..., 3:-1])
    real_b, imag_b = split_words(case.frames["elem_b"][..., 3:-1])
    return np.concatenate([real_a, real_b], axis=-1), np.concatenate([imag_a, imag_b], axis=-1)


# ----------------------------------------------------------------------------
# Emulated run of an ideal device in the loop
# ----------------------------------------------------------------------------
@dataclass
class Timing:
    """Delays of the ideal device, in seconds. The testbench commits its own
    setup `setup` after tag 0 settles (one slot of polling STATUS, then the
    752 words of H_TABLE), or at `setup_time` after slot 0's tick when that
    is given, and the commit takes effect at the next opening."""
    refresh: float = 60e-6
    solve: float = COMMIT_DELAY_S
    frame: float = FRAME_S
    set_gap: float = 6e-6
    setup: float = 45e-6
    setup_time: float = None
    host_response: float = 3e-6
    reset_delay: float = 2e-6


@dataclass
class EmulatedSet:
    number: int
    kind: str
    state: int
    tag: int
    start: float
    end: float
    base_set: int = 0
    first_slot: int = -1
    sent: int = SET_FRAMES
    bad_last: bool = False

    @property
    def accepted(self):
        return self.sent == SET_FRAMES


@dataclass
class Job:
    """A correction set that the solver commits at `time`."""
    time: float
    kind: str
    tag: int
    base_set: int
    integration: object = None
    header: float = 0.0
    settings: Settings = None


@dataclass
class EmulatedRun:
    sets: list = field(default_factory=list)
    status: dict = field(default_factory=dict)
    tags: dict = field(default_factory=dict)
    references: dict = field(default_factory=dict)
    solved: list = field(default_factory=list)
    aborted: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    host_log: list = field(default_factory=list)
    schedule: WeightSchedule = None
    model: LoopModel = None


class Pipeline:
    """Solver, correction handoff, corrector and weight link of the ideal
    device, advanced in time. The handoff holds one set; a set committed
    while it is full is copied from the corrections in force when the
    corrector takes the waiting one."""

    def __init__(self, case, run, timing, resets):
        self.case = case
        self.run = run
        self.timing = timing
        self.tick = tick_seconds(case.scenario)
        self.latency = case.loop.weight_latency * TIME_SAMPLE_S
        self.resets = sorted(resets, key=lambda item: item.start)
        self.reset_position = 0
        self.jobs = []
        self.order = 0
        self.state = 0
        self.waiting = None
        self.pending = None
        self.busy_until = -math.inf
        self.current = None
        self.blocked_until = -math.inf
        self.handoff_reset = (math.inf, -math.inf)
        self.restart_at = -math.inf
        self.number = 0
        self.now = -math.inf

    def submit(self, job):
        heapq.heappush(self.jobs, (job.time, self.order, job))
        self.order += 1

    def next_reset(self):
        return self.resets[self.reset_position] if self.reset_position < len(self.resets) else None

    def advance(self, until):
        """Runs every commit, take and reset up to `until`."""
        while True:
            reset = self.next_reset()
            times = [self.jobs[0][0] if self.jobs else math.inf,
                     reset.start if reset is not None else math.inf,
                     self.take_time()]
            time = min(times)
            if time > until or time == math.inf:
                break
            self.now = time
            if time == times[1]:
                self.reset_position += 1
                self.apply_reset(reset)
            elif time == times[0]:
                self.commit(heapq.heappop(self.jobs)[2])
            else:
                self.take(time)
        self.now = max(self.now, until)

    def take_time(self):
        if self.waiting is None:
            return math.inf
        return max(self.waiting[1], self.busy_until + self.timing.set_gap, self.blocked_until)

    def commit(self, job):
        if job.kind == "solve":
            integration = job.integration
            slots = [self.run.slot_of[(integration.first_sample + offset) & 0xFFFFFFFF]
                     for offset in range(self.case.length)]
            self.state = self.run.model.solve_next(self.run.schedule, slots, job.settings, self.state)
            self.run.solved.append(integration.number)
        if self.handoff_reset[0] <= job.time <= self.handoff_reset[1]:
            return
        if self.waiting is None:
            self.waiting = (job, job.time, self.state)
        else:
            self.pending = job

    def take(self, time):
        job, _, state = self.waiting
        self.waiting = None
        if self.pending is not None:
            self.waiting = (self.pending, time, self.state)
            self.pending = None
        start = max(time, self.restart_at)
        item = EmulatedSet(self.number, job.kind, state, job.tag, start, start + SET_FRAMES * self.timing.frame,
                           job.base_set)
        self.number = (self.number + 1) & 0xFFFF
        self.run.sets.append(item)
        self.current = item
        self.busy_until = item.end

    def cut(self, time, bad_last, truncated=False):
        """Cuts the set on the wire at `time`. The frame in flight is sent
        whole, with bad CRCs when `bad_last`, or lost when `truncated`."""
        item = self.current
        if item is not None and item.start <= time < item.end:
            item.sent = min(SET_FRAMES, int((time - item.start) / self.timing.frame) + (0 if truncated else 1))
            item.bad_last = bad_last
            item.end = item.start + item.sent * self.timing.frame
            self.busy_until = time
            self.current = None

    def apply_reset(self, reset):
        self.run.resets.append(reset)
        if reset.domain == "solver":
            # A stream under way is aborted, and one that the reset stalled
            # resumes at its end unless it was given up
            kept = []
            for time, order, job in self.jobs:
                if job.header < reset.start or reset.end - job.header >= STALL_LIMIT_S:
                    if job.kind == "solve":
                        self.run.aborted.append(job.integration.number)
                    continue
                if job.header <= reset.end:
                    job.time = reset.end + SOLVER_INIT_S + (job.time - job.header)
                kept.append((job.time, order, job))
            self.jobs = kept
            heapq.heapify(self.jobs)
            self.state = 0
            self.waiting = self.pending = None
            self.handoff_reset = (reset.start, reset.end)
            self.cut(reset.start, False)
        elif reset.domain == "sdram":
            self.waiting = self.pending = None
            self.handoff_reset = (reset.start, reset.end)
            self.cut(reset.start, True)
            self.number = 0
            self.blocked_until = reset.end + SDRAM_INIT_S
        elif reset.domain == "tx_link":
            self.cut(reset.start, False, truncated=True)
            self.blocked_until = reset.end
            self.restart_at = reset.end + KEEP_ALIVE_RESTART_S

    def settled(self, time, cleared_at, tag):
        """The settled flag at `time` for the tag in force since `cleared_at`,
        the end of the power-up reset for tag 0."""
        if tag == 0:
            return time >= cleared_at + startup_seconds(self.case.scenario["ppm"]["board"])
        delay = (self.case.loop.weight_latency + SETTLE_MARGIN_SAMPLES) * TIME_SAMPLE_S \
            / (1.0 + self.case.scenario["ppm"]["board"] * 1e-6)
        return any(item.accepted and item.tag == tag and item.end > cleared_at and item.end + delay <= time
                   for item in self.run.sets)

    def schedule_applies(self, until):
        for item in self.run.sets:
            if item.accepted and item.first_slot < 0 and item.end <= until:
                apply_time = item.end + self.latency
                item.first_slot = int(math.ceil(apply_time / self.tick - 1e-9))
                weights = self.run.model.corrected(item.state, item.base_set)
                self.run.schedule.apply(item.first_slot, weights, "set %d" % item.number, item.tag)


def emulated_resets(case, timing, extra=()):
    """Domain resets of the scenario, made `timing.reset_delay` after their
    slot's tick, and any others given."""
    tick = tick_seconds(case.scenario)
    resets = list(extra)
    for slot, domain, hold in case.domain_resets():
        start = slot * tick + timing.reset_delay
        length = hold * 1e-6 if domain in HELD_DOMAINS else PULSED_RESET_CYCLES / CORE_CLOCK_HZ
        resets.append(DomainReset(domain, start, start + length))
    return sorted(resets, key=lambda item: item.start)


def emulate_loop(case, timing=None, resets=()):
    """The closed loop of an ideal device on a loop case: no set under tag
    0, a refresh set at every anchor and boundary while a later tag is not
    settled, one solved set per good settled integration, the handoff and
    the corrector as specified, the testbench's own commit once tag 0 has
    settled, the host events of the scenario, its domain resets and those
    given. Core and board resets are not followed."""
    timing = timing or Timing()
    loop = case.loop
    timeline = simulate(case)
    tick = timeline.tick
    integrations = closed_integrations(case, timeline)
    element_real, element_imag = case_elements(case)
    run = EmulatedRun(schedule=WeightSchedule(loop.base[0]),
                      model=LoopModel(loop.base, element_real, element_imag))
    run.slot_of = {int(number): slot for slot, number in enumerate(case.numbers["elem_a"])}
    pipeline = Pipeline(case, run, timing, emulated_resets(case, timing, resets))

    # Registers: the testbench's own setup, then the host events
    shadow = Shadow(loop.reference)
    banks = TableBanks()
    shadow.gain_shift, shadow.table_shift = loop.gain_shift, loop.table_shift
    for index, pair in enumerate(np.asarray(loop.table).reshape(-1, 2)):
        banks.write(index, ((int(pair[0]) & 0xFFFF) << 16) | (int(pair[1]) & 0xFFFF))
    host = [(slot * tick + timing.host_response, kind, address, words)
            for slot, kind, address, words in case.host_requests()]

    tag = 0
    settings = Settings(0, tuple(loop.reference), 3, 0, 0, np.zeros((CHANNELS, PORTS, 2), dtype=np.int64))
    cleared_at = power_up_time()
    armed = False
    setup_time = timing.setup_time
    if setup_time is None:
        setup_time = cleared_at + startup_seconds(case.scenario["ppm"]["board"]) + timing.setup
    setup_done = False

    # Host requests up to a time. H_TABLE writes are refused while a commit
    # is armed or the weights are not settled.
    def serve_host(until):
        nonlocal armed
        while host and host[0][0] < until:
            time, kind, address, words = host.pop(0)
            pipeline.advance(time)
            pipeline.schedule_applies(time)
            locked = armed or not pipeline.settled(time, cleared_at, tag)
            if kind == "commit":
                armed = True
                run.host_log.append("commit %.1f" % ((time + TICK0_S) * 1e12))
                continue
            refused = locked and address >= REGISTER_H_TABLE
            for offset, word in enumerate([] if refused else words):
                shadow.write(address + 4 * offset, word, banks)
            run.host_log.append("write %04x %d %d %.1f" % (address, 0 if refused else len(words),
                                                         2 if refused else 0, (time + TICK0_S) * 1e12))

    for position, integration in enumerate(integrations):
        opening = integration.open_time
        serve_host(opening)
        pipeline.advance(opening)
        pipeline.schedule_applies(opening)
        setup_here = not setup_done and opening >= setup_time
        setup_done = setup_done or setup_here
        commit_here = armed or setup_here
        if commit_here:
            armed = False
            banks.commit()
            tag = next_tag(tag)
            settings = Settings(tag, shadow.reference, shadow.gain_shift, shadow.table_shift, shadow.weight_set,
                                banks.table())
            cleared_at = opening
        open_settled = not commit_here and pipeline.settled(opening, cleared_at, tag)
        if not open_settled and tag != 0:
            pipeline.submit(Job(opening + timing.refresh, "refresh", tag, settings.weight_set, header=opening,
                                settings=settings))

        following = integrations[position + 1] if position + 1 < len(integrations) else None
        commit_closes = following is not None and following.open_time == integration.close_time and \
            (armed or any(time < integration.close_time and kind == "commit" for time, kind, _, _ in host)
             or not setup_done and following.open_time >= setup_time)
        bit7 = 0 if open_settled and not commit_closes and tag != 0 else NOT_SETTLED
        run.status[integration.number] = integration.status | bit7
        run.tags[integration.number] = tag
        run.references[integration.number] = settings.reference
        if integration.good and not bit7:
            pipeline.advance(integration.close_time)
            pipeline.schedule_applies(integration.close_time)
            pipeline.submit(Job(integration.close_time + timing.solve, "solve", tag, settings.weight_set,
                                integration, integration.close_time + HEADER_DELAY_S, settings))
    serve_host(math.inf)
    pipeline.advance(math.inf)
    pipeline.schedule_applies(math.inf)
    return run


def write_loop_run(case, run, folder, tick0_s=TICK0_S):
    """Run folder of an emulated loop run: weight_receiver.log,
    beamformer.log, gains.log, beam.frames.hex, resets.log, host.log and
    dump.txt. The case takes the beams of the run."""
    os.makedirs(folder, exist_ok=True)
    element_real, element_imag = case_elements(case)
    slots = np.arange(case.slots)
    beam_real, beam_imag = all_beams(run.schedule, element_real, element_imag, slots)
    frames = lane_frames(case.numbers["beam"], sample_words(beam_real, beam_imag))
    frames = case.link_events("beam", frames)
    write_words(os.path.join(folder, "beam.frames.hex"), frames, 4)

    entries = []
    for item in run.sets:
        weights = pack_pairs(run.model.corrected(item.state, item.base_set)).reshape(SET_FRAMES, PORTS)
        end = item.start + SET_FRAMES * (item.end - item.start) / item.sent
        entry = ((end + tick0_s) * 1e12, item.number, (item.start + tick0_s) * 1e12, weights)
        entries.append(entry if item.accepted else entry + (item.sent, item.bad_last))
    write_weight_log(os.path.join(folder, "weight_receiver.log"), entries)

    tick = tick_seconds(case.scenario)
    accepted = [item for item in run.sets if item.accepted]
    with open(os.path.join(folder, "beamformer.log"), "w") as handle:
        handle.write("initial 0\n")
        for item in sorted(accepted, key=lambda entry: entry.first_slot):
            if item.first_slot < case.slots:
                handle.write("apply %d %d %.1f\n" % (item.number, int(case.numbers["elem_a"][item.first_slot]),
                                                     (item.first_slot * tick + tick0_s) * 1e12))
    with open(os.path.join(folder, "gains.log"), "w") as handle:
        for item in accepted:
            values = run.model.gains(item.state).reshape(-1)
            handle.write("gains %d %.1f\n" % (item.number, (item.end + GAINS_READ_S + tick0_s) * 1e12))
            handle.write(" ".join(str(int(value)) for value in values) + "\n")
    with open(os.path.join(folder, "resets.log"), "w") as handle:
        for reset in run.resets:
            handle.write("reset %s %.1f %.1f\n" % (reset.domain, (reset.start + tick0_s) * 1e12,
                                                   (reset.end + tick0_s) * 1e12))
    with open(os.path.join(folder, "host.log"), "w") as handle:
        for line in run.host_log:
            handle.write(line + "\n")

    case.replace_beams(frames)
    dump = emulate(case, marks=lambda integration: (run.status.get(integration.number, integration.status),
                                                    run.tags.get(integration.number, 0),
                                                    run.references.get(integration.number)))
    write_dump(os.path.join(folder, "dump.txt"), dump)
