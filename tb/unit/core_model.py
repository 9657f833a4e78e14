# ============================================================================
# core_model.py  Reference model and scenarios for the core_datapath tests
# ============================================================================
"""Record-level reference of the stream aligner, integration control, vector
broadcast, element-reference correlator, settling and correlation stream,
written from the specification, sections 5, 6.3, 7, 8, 10.3, 10.4, 15.5.1 and
15.10, independently of the RTL."""

import random
from collections import Counter

MASK = 0xFFFFFFFF
PORTS = 94
ELEMENT_SIZE = PORTS + 2
CYCLES_PER_SAMPLE = 421.875          # 3,375 / 8 at 125 MHz
GRADE7_CYCLES_PER_SAMPLE = 320.625   # 2,565 / 8 at 95 MHz
GOOD = 0x3F

# aligner rule 4
LEAD_LIMIT = 13
BEHIND_RUN = 10

FLAG_CRC = 0x02
FLAG_LANES = 0x04
FLAG_FEWER = 0x08
FLAG_OVER = 0x10
FLAG_RESET = 0x20
FLAG_BEHIND = 0x40
FLAG_UNSETTLED = 0x80

# testbench timing
ORIGIN = 7700               # first time sample, after the weights settle
TAIL = 14000                # cycles after the last sample for a last stream
TIMER_MARGIN = 4000         # the 1 ms of the integration timer
POWER_UP_RELEASE = 5        # first cycle out of the power-up reset

# Tag 0 settles STARTUP_SETTLE cycles after the core reset. The testbench has
# no solver or corrector, so no set of an older configuration can be in
# flight, and 2^12 only has to end before the first time sample. A power of
# two keeps the counter one bit wider than the count, as with the 2^19 of
# the device.
STARTUP_SETTLE = 4096

# correlation stream
STREAM_DATA = 760
QUIET = 256
STALL_LIMIT = 8191
# The writer reads one word at a time with the read latency of 4, so a word
# takes at least 5 cycles. The upper figure of 10 is the testbench's own
# bound, and scenarios keep clear of the band between the two.
WORD_CYCLES_MIN = 5
WORD_CYCLES_MAX = 10
# ready mode 2 drains one word in eight cycles on average
WORD_CYCLES_DRAINED = 14
DUMP_CYCLES = 900
# Least distance in cycles between a settling moment and an anchor or
# boundary release, so the model and the RTL agree on the settled flag.
GUARD = 800


class ScenarioError(Exception):
    """A scenario puts an event where the model cannot tell the outcome."""


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def next_tag(tag):
    """Tag after a commit. Tag 0 belongs to the reset configuration only."""
    return 1 if tag == 0xFFFF else tag + 1


def behind(a, b):
    """a is behind b modulo 2^32"""
    return 1 <= ((b - a) & MASK) <= 0x7FFFFFFF


def far_ahead(a, b):
    """a leads b by more than LEAD_LIMIT, or by exactly 2^31"""
    return LEAD_LIMIT < ((a - b) & MASK) <= 0x80000000


def good(status):
    return (status & 0x0F) == 0x0F and status & 0x10 and status & 0x20 \
        and not status & 0x40 and not status & 0x80


# ----------------------------------------------------------------------------
# Records and scenarios
# ----------------------------------------------------------------------------

class Record:
    def __init__(self, link, sample, status, payload, cycle):
        self.link = link
        self.sample = sample & MASK
        self.status = status
        self.payload = payload      # N words, each a list of four 16-bit lanes
        self.cycle = cycle
        self.ready = cycle          # status word written, set by arrivals()

    def words(self):
        out = [(1 << 70) | self.sample]
        for lanes in self.payload:
            out.append(lanes[0] | lanes[1] << 16 | lanes[2] << 32 | lanes[3] << 48)
        out.append((2 << 70) | self.status)
        return out


class Scenario:
    """Records per link with delivery cycles, tb commands and reference markers."""

    def __init__(self, name, beams=72, length=8, reference_x=0, reference_y=1,
                 lag=130, seed=1, start_cycle=ORIGIN, weight_latency=0,
                 solver=(3, 0, 0), ready=1, solve_tied=True, period=CYCLES_PER_SAMPLE):
        self.name = name
        self.period = period        # core cycles per sample period of the build
        self.beams = beams
        self.length = length
        self.reference_x = reference_x
        self.reference_y = reference_y
        self.lag = lag
        self.start_cycle = start_cycle
        self.rng = random.Random(seed)
        self.records = [[], [], []]
        self.commands = []
        self.markers = []           # (cycle, kind, args) for the reference
        self.holds = set()
        self.end = 0
        self.throughput = None      # least number of backlogged samples judged
        self.flush_expect = None    # least discarded, cut, lost records and wait
        self.offset_least = 0       # least of the largest element FIFO offset read
        self.variants = ("default",)
        self.weight_latency = weight_latency
        self.solver = solver        # k, s, base weight set
        self.ready = ready
        self.stalls = {}            # integration number: (data words, cycles)
        # cfg_solve_enable tied high, or low from a core reset to a commit
        self.solve_tied = solve_tied
        # aligner decisions the scenario is written to reach: ('drop', link,
        # sample, rule, exception), ('release', sample) for a release that
        # must not wait for its link's next record, and ('lost', samples)
        # for exactly the beam samples that are never released
        self.expect = []
        self.pace = None            # least correlator gaps judged per element link
        self.channels = 1           # CORRELATOR_CHANNELS of the build
        self.pulses = {}            # sample number: cycles of a loop pulse

    def slot_cycle(self, slot):
        return self.start_cycle + int(round(slot * self.period))

    def payload(self, words, extreme=False):
        if extreme:
            return [[0x8080] * 4 for _ in range(words)]
        return [[self.rng.randrange(65536) for _ in range(4)] for _ in range(words)]

    def frame(self, slot, sample, edits=None, extreme=False, cycle=None):
        """One time sample on all three links; edits map a link to a dict of
        'sample', 'status', 'skip', 'delay'."""
        edits = edits or {}
        base = self.slot_cycle(slot) if cycle is None else cycle
        for link in range(3):
            edit = edits.get(link, {})
            if edit.get("skip"):
                continue
            size = self.beams if link == 0 else PORTS
            at = base + (self.lag if link == 0 else 0) + edit.get("delay", 0)
            self.records[link].append(Record(
                link, edit.get("sample", sample), edit.get("status", GOOD),
                self.payload(size, extreme), at))

    def command(self, cycle, name, a=0, b=0, c=0):
        self.commands.append((cycle, name, a, b, c))

    def marker(self, cycle, kind, *args):
        self.markers.append((cycle, kind, args))

    def sent(self, cycle, tag=-1):
        """Report a set sent; tag -1 is the tag in force."""
        self.command(cycle, "sent", tag)
        self.marker(cycle, "sent", tag)

    def commit(self, cycle, length, reference_x, reference_y):
        """Arm a commit of new active settings, taken at the next anchor or
        boundary."""
        self.command(cycle, "commit", length, reference_x, reference_y)
        self.marker(cycle, "commit", length, reference_x, reference_y)

    def loop_pulse(self, cycle, sample, cycles):
        """From `cycle` on, drop cfg_loop_enable for `cycles` cycles inside
        the DISPATCH wait of integration control that follows the release
        of `sample`."""
        self.command(cycle, "pulse", sample, cycles)
        self.pulses[sample & MASK] = cycles

    def core_reset(self, cycle, cycles=5):
        self.command(cycle, "reset", cycles)
        self.marker(cycle, "reset")

    def gain(self, cycle, k, s, weight_set):
        """Shadow solver settings, taken by the next commit."""
        self.command(cycle, "gain", k, s, weight_set)
        self.marker(cycle, "gain", k, s, weight_set)

    def stall(self, number, words, cycles):
        """Hold stream_ready low once the set of integration number has
        written the given number of data words."""
        self.stalls[number] = (words, cycles)

    def write(self, directory):
        for link, name in enumerate(("beam", "elem_a", "elem_b")):
            with open("%s/%s.txt" % (directory, name), "w") as f:
                for record in sorted(self.records[link], key=lambda r: r.cycle):
                    words = record.words()
                    f.write("%d %d %s\n" % (record.cycle, len(words),
                                            " ".join("%018x" % w for w in words)))
        with open(directory + "/commands.txt", "w") as f:
            for number in sorted(self.holds):
                f.write("0 hold %d 0 0\n" % number)
            for number, (words, cycles) in sorted(self.stalls.items()):
                f.write("0 stall %d %d %d\n" % (number, words, cycles))
            for cycle, name, a, b, c in sorted(self.commands):
                f.write("%d %s %d %d %d\n" % (cycle, name, a, b, c))
            f.write("%d end 0 0 0\n" % self.end)

    def plusargs(self):
        k, s, weight_set = self.solver
        return ["+length=%d" % self.length, "+reference_x=%d" % self.reference_x,
                "+reference_y=%d" % self.reference_y, "+solver_gain=%d" % k,
                "+table_shift=%d" % s, "+weight_set=%d" % weight_set,
                "+weight_latency=%d" % self.weight_latency, "+ready=%d" % self.ready,
                "+solve_tied=%d" % int(self.solve_tied)]


# ----------------------------------------------------------------------------
# Stream aligner, section 5
# ----------------------------------------------------------------------------

# Rule 5 acts on what the link FIFOs hold while the aligner waits, so the
# reference follows the testbench's delivery. A record is visible once its
# status word is written, and the aligner is taken to act on every arrival
# before the next one comes. The link holds the record from then on, read or
# not, so rule 5 never stands a link at its expected number while the FIFO
# model shows a complete record of it. Arrivals on different links closer than
# ARRIVAL_SPREAD cycles may be seen in either order, so the reference refuses
# a scenario whose outcome changes when such arrivals are taken together.
#
# The testbench compares what this predicts exactly: the released samples in
# order, the charges with their flags as a multiset per integration, the drop
# counts and the kind of every drop per link in order. The order of charges
# within an integration and the cycle of each event are not compared. A drop
# must come no sooner than the arrival that allows it. A drop under rule 1 or
# 5, and a release after an untrusted record or a jump believed on another
# link's jump, must come no later than the arrival of the record that would
# otherwise have been waited for. Such a deadline is given only when it lies
# ARRIVAL_SPREAD cycles or more after the arrival that allows the step, to
# keep the RTL's own latency out of it.

ARRIVAL_SPREAD = 40


def arrivals(records, size):
    """Set the cycle at which each record's status word is written, with the
    pushes of one link one word a cycle and back to back."""
    free = None
    for record in sorted(records, key=lambda r: r.cycle):
        start = record.cycle if free is None else max(record.cycle, free)
        record.ready = start + size
        free = start + size


class Aligner:
    """Rules 1 to 5 on three record queues whose records carry `ready`."""

    def __init__(self, queues, spread=0):
        self.queues = queues
        self.spread = spread
        self.visible = [0, 0, 0]
        self.position = [0, 0, 0]
        self.expected = [None, None, None]
        self.run = [0, 0, 0]                # records dropped in a row as chosen
        # The link's oldest record follows one dropped under rule 1 without
        # bit 6 or under rule 2, or is a jump believed on another link's
        # jump. Its release must not wait for the link's next record.
        self.prompt = [False, False, False]
        self.stepped = False
        self.events = []
        self.drops = {"crc": [0, 0, 0], "other": [0, 0, 0], "overflow": [0, 0, 0]}
        self.dropped = [[], [], []]         # per link, in order
        self.now = 0
        self.cycle = 0

    def run_all(self):
        pending = sorted((r.ready, link, index) for link in range(3)
                         for index, r in enumerate(self.queues[link]))
        pointer = 0
        while pointer < len(pending):
            self.now = pending[pointer][0]
            self.cycle = 0
            while pointer < len(pending) and pending[pointer][0] <= self.now + self.spread:
                _, link, index = pending[pointer]
                self.visible[link] = index + 1
                self.cycle = max(self.cycle, self.queues[link][index].cycle)
                pointer += 1
            while self.step():
                pass
        return self.events, self.drops

    def record(self, link, offset=0):
        index = self.position[link] + offset
        return self.queues[link][index] if index < self.visible[link] else None

    def after(self, link, offset):
        """Arrival cycle of a record not yet visible, or None at the end."""
        index = self.position[link] + offset
        return self.queues[link][index].ready if index < len(self.queues[link]) else None

    def deadline(self, waits):
        """Latest of the arrivals waited for, None when one never comes or
        the wait would be too short to tell."""
        if not waits or None in waits or max(waits) < self.now + ARRIVAL_SPREAD:
            return None
        return max(waits)

    def jump(self, link):
        r = self.record(link)
        return r is not None and good(r.status) and self.expected[link] is not None \
            and r.sample != self.expected[link]

    def confirmed(self, link):
        r, following = self.record(link), self.record(link, 1)
        return following is not None and good(following.status) and \
            following.sample == (r.sample + 1) & MASK

    def info(self, rule, link, deadline=None, exception=False):
        return {"rule": rule, "link": link, "earliest": self.now, "cycle": self.cycle,
                "deadline": deadline, "exception": exception}

    def charge(self, sample, flags, record, info):
        self.events.append(("charge", sample & MASK, flags, record, info))

    def take(self, link, kind, info):
        record = self.record(link)
        self.dropped[link].append(dict(info, kind=kind, sample=record.sample))
        self.drops[kind][link] += 1
        self.position[link] += 1

    def step(self):
        cur = [self.record(i) for i in range(3)]
        if self.fault(cur):
            return True

        # the first good record of each link after a reset is believed
        for i in range(3):
            if cur[i] is not None and self.expected[i] is None:
                self.expected[i] = cur[i].sample
                return True

        if None not in cur and self.rules(cur):
            return True
        return self.floors(cur)

    def fault(self, cur):
        """Rule 1 on the first bad oldest record, in link order, whatever
        the other links hold."""
        bad = [r is not None and not good(r.status) for r in cur]
        if not any(bad):
            return False
        expected = self.expected
        i = bad.index(True)
        r = cur[i]
        crc = (r.status & 0x0F) != 0x0F
        lanes = not r.status & 0x10 or not r.status & 0x20 or r.status & 0x80
        over = bool(r.status & 0x40)
        flags = (FLAG_CRC if crc else 0) | (FLAG_LANES if lanes else 0) | \
            (FLAG_OVER if over else 0)
        empty = [self.after(k, 0) for k in range(3) if k != i and cur[k] is None]
        info = self.info(1, i, self.deadline(empty))
        if expected[i] is not None:
            self.charge(expected[i], flags, r, info)
        if over:
            self.charge(r.sample, flags, r, info)
            self.drops["overflow"][i] += 1

        # bit 6 sets the expected number from the record, any other fault
        # moves it on by one
        if expected[i] is not None:
            expected[i] = (r.sample + 1 if over else expected[i] + 1) & MASK
        self.take(i, "crc" if crc else "other", info)
        self.prompt[i] = not over
        self.run[i] = 0
        return True

    def rules(self, cur):
        expected = self.expected

        # rule 2. Jumps of two or three links to one number believe each
        # other, and all of them are believed in one step because believing
        # one ends its being a jump. Otherwise the first jump, in link order,
        # waits for its link's next record.
        jumps = [self.jump(i) for i in range(3)]
        paired = [jumps[i] and any(j != i and jumps[j] and cur[j].sample == cur[i].sample
                                   for j in range(3)) for i in range(3)]
        if any(paired):
            for i in range(3):
                if paired[i]:
                    expected[i] = cur[i].sample
                    self.prompt[i] = True
            self.stepped = True
            return True
        if any(jumps):
            i = jumps.index(True)
            if self.confirmed(i):
                expected[i] = cur[i].sample
                self.stepped = True
                self.prompt[i] = False
                return True
            if self.record(i, 1) is None:
                return False
            info = self.info(2, i)
            self.charge(expected[i], FLAG_BEHIND, cur[i], info)
            expected[i] = (expected[i] + 1) & MASK
            self.take(i, "other", info)
            self.prompt[i] = True
            self.run[i] = 0
            return True

        # rule 3
        if cur[0].sample == cur[1].sample == cur[2].sample:
            waits = [self.after(i, 1) for i in range(3)
                     if self.prompt[i] and self.record(i, 1) is None]
            waits = [w for w in waits if w is not None]
            info = self.info(3, None, self.deadline([min(waits)]) if waits else None)
            self.events.append(("release", cur[0].sample, self.stepped, cur, info))
            self.stepped = False
            for i in range(3):
                expected[i] = (expected[i] + 1) & MASK
                self.position[i] += 1
            self.run = [0, 0, 0]
            self.prompt = [False, False, False]
            return True

        # rule 4: the oldest record behind another, else the first behind
        # another, else the beam record when two lie exactly 2^31 apart
        late = [any(behind(cur[i].sample, cur[j].sample) for j in range(3) if j != i)
                for i in range(3)]
        oldest = [late[i] and not any(behind(cur[j].sample, cur[i].sample) for j in range(3))
                  for i in range(3)]
        i = oldest.index(True) if any(oldest) else late.index(True) if any(late) else 0

        # after a whole FIFO of behind drops the far leader is the one at
        # fault, and the chosen link's run starts again
        exception = self.run[i] >= BEHIND_RUN and \
            any(far_ahead(cur[j].sample, cur[i].sample) for j in range(3))
        if exception:
            self.run[i] = 0
            i = next(j for j in range(3)
                     if any(far_ahead(cur[j].sample, cur[k].sample) for k in range(3)))
            self.run[i] = 0
        else:
            self.run[i] = min(self.run[i] + 1, BEHIND_RUN)
        self.drop_current(i, self.info(4, i, exception=exception))
        return True

    def drop_current(self, i, info):
        r = self.record(i)
        self.charge(r.sample, FLAG_BEHIND, r, info)
        self.expected[i] = (r.sample + 1) & MASK
        self.take(i, "other", info)
        self.prompt[i] = False

    def settles(self, link):
        """Arrival after which rule 2 can decide the link's jump: its next
        record and a record on every link that holds none."""
        waits = [self.after(k, 0) for k in range(3) if k != link and self.record(k) is None]
        if self.record(link, 1) is None:
            waits.append(self.after(link, 1))
        return None if None in waits else max(waits, default=self.now)

    def floors(self, cur):
        """Rule 5, while the aligner waits."""
        expected = self.expected
        if None in expected:
            return False

        # Floors of the links that are not current. A jump is current only
        # once rule 2 has confirmed it, which needs a record on every link.
        floor = {}
        ends = {}
        current = []
        for j in range(3):
            r = cur[j]
            if r is None:
                floor[j] = expected[j]
                ends[j] = self.after(j, 0)
            elif not good(r.status):
                floor[j] = (expected[j] + 1) & MASK
                ends[j] = self.now
            elif r.sample == expected[j]:
                current.append(j)
            else:
                floor[j] = r.sample if behind(r.sample, expected[j]) else (expected[j] + 1) & MASK
                ends[j] = self.settles(j)

        def reasons(j):
            return [w for w in floor if 1 <= ((floor[w] - cur[j].sample) & MASK) <= LEAD_LIMIT]

        # the first current record, in link order, behind a floor by B or less
        eligible = [j for j in current if reasons(j)]
        if not eligible:
            return False
        i = eligible[0]
        info = self.info(5, i, self.deadline([ends[w] for w in reasons(i)]))

        # rule 4's exception among the current records
        leaders = [j for j in current if j != i and far_ahead(cur[j].sample, cur[i].sample)]
        info["exception"] = self.run[i] >= BEHIND_RUN and bool(leaders)
        if info["exception"]:
            self.run[i] = 0
            i = leaders[0]
            info["link"] = i
            self.run[i] = 0
        else:
            self.run[i] = min(self.run[i] + 1, BEHIND_RUN)
        self.drop_current(i, info)
        return True


def align(queues, spread=0):
    """Apply the release and drop rules to three record queues in the order
    their records arrive.

    Returns the events in order, ('charge', sample, flags, record, info) and
    ('release', sample, step, records, info), the drop counts per link and the
    drops of each link in order."""
    aligner = Aligner(queues, spread)
    events, drops = aligner.run_all()
    return events, drops, aligner.dropped


def outcome(events, dropped):
    """What the testbench compares, for the check on close arrivals."""
    releases = [event[1] for event in events if event[0] == "release"]
    charges = sorted((event[1], event[2]) for event in events if event[0] == "charge")
    kinds = [[d["kind"] for d in link] for link in dropped]
    return releases, charges, kinds


# ----------------------------------------------------------------------------
# Integration control, section 8
# ----------------------------------------------------------------------------

class Integration:
    def __init__(self, number, first_sample, length, bank, tag, reference_x,
                 reference_y, flags):
        self.number = number
        self.first_sample = first_sample
        self.length = length
        self.bank = bank
        self.tag = tag
        self.reference_x = reference_x
        self.reference_y = reference_y
        self.flags = flags
        self.samples = []
        self.status = None
        self.cut_after = False
        self.settled = False        # opened while settled
        self.config = 0
        self.closed_cycle = None
        self.dump = "yes"           # yes, no or maybe


class StreamSet:
    """One expected set of the correlation stream. outcome is complete,
    given_up, stopped or either; prefix is the exact number of data words of
    a set cut inside a stall, or None."""

    def __init__(self, refresh, number, tag, config, cycle, integration=None):
        self.refresh = refresh
        self.number = number
        self.tag = tag
        self.config = config
        self.cycle = cycle
        self.integration = integration
        self.outcome = "complete"
        self.prefix = None
        self.may_be_absent = False

    def header(self):
        return (1 << 64) | (int(self.refresh) << 58) | (self.config << 48) | \
            (self.tag << 32) | self.number

    def trailer(self):
        return (2 << 64) | (self.tag << 32) | self.number


class Control:
    def __init__(self, scenario):
        self.beams = scenario.beams
        self.active = [scenario.length, scenario.reference_x, scenario.reference_y]
        self.tag = 0
        self.shadow = None
        self.loop_enable = True
        self.used = []              # (records, bank, first) per broadcast sample
        self.closed = []
        self.counts = {"good": 0, "bad": 0, "abandoned": 0}
        self.solver = list(scenario.solver)
        self.solver_shadow = list(scenario.solver)
        self.h_bank = 0
        self.weight_latency = scenario.weight_latency
        self.period = scenario.period
        self.sets = []
        self.boundaries = []        # release cycles of every boundary
        self.openings = []          # release cycles of every anchor and boundary
        self.settle_times = []
        self.solve_tied = scenario.solve_tied
        self.reset(POWER_UP_RELEASE)

    def reset(self, release):
        """Core reset whose first cycle out of reset is `release`. The
        testbench's register model returns the tag to 0 and drops an armed
        commit, and tag 0 settles on its own STARTUP_SETTLE cycles later."""
        self.open = None
        self.open_cycle = 0
        self.previous = None
        self.bank = 0
        self.next_number = 0
        self.reset_pending = True
        self.next_flags = 0
        self.tag = 0
        self.shadow = None
        self.solve_enable = self.solve_tied
        self.settled = False
        self.settle_time = release + STARTUP_SETTLE + 1
        self.settle_times.append(self.settle_time)

    def config(self):
        k, s, weight_set = self.solver
        return weight_set << 9 | s << 5 | k << 1 | self.h_bank

    def apply(self):
        if self.shadow is None:
            return False
        self.active = list(self.shadow)
        self.solver = list(self.solver_shadow)
        self.h_bank ^= 1
        self.tag = next_tag(self.tag)
        self.shadow = None
        self.solve_enable = True
        self.settled = False
        self.settle_time = None
        return True

    def sent(self, cycle, tag):
        if tag < 0:
            tag = self.tag
        if self.tag == 0:
            return
        if tag == self.tag and not self.settled and self.settle_time is None:
            self.settle_time = cycle + (self.weight_latency + 16) * self.period
            self.settle_times.append(self.settle_time)

    def update_settled(self, cycle):
        if self.settle_time is not None and cycle >= self.settle_time:
            self.settled = True
            self.settle_time = None

    def start(self, first_sample, flags, cycle):
        applied = self.apply()
        length = max(self.active[0], 1)
        self.open = Integration(
            self.next_number, first_sample, length, self.bank, self.tag,
            min(self.active[1], self.beams - 1), min(self.active[2], self.beams - 1),
            flags)
        self.open.settled = self.settled and self.solve_enable
        self.open.config = self.config()
        self.next_number += 1
        self.next_flags = 0
        self.openings.append(cycle)
        if not self.settled and self.tag != 0:
            self.sets.append(StreamSet(True, self.open.number, self.tag, self.config(),
                                       cycle))
        return applied

    def abandon(self):
        if self.open is not None:
            self.counts["abandoned"] += 1
            self.open = None

    def charge(self, sample, flags):
        if self.open is None:
            return
        offset = (sample - self.open.first_sample) & MASK
        if offset < self.open.length:
            self.open.flags |= flags
        elif offset < 2 * self.open.length:
            self.next_flags |= flags

    def release(self, sample, cycle, records):
        self.update_settled(cycle)
        current = self.open
        previous, self.previous = self.previous, sample
        if current is not None:
            end = (current.first_sample + current.length) & MASK
            span = max(0, current.length - current.length // 512 - 16)
            lasted = cycle - self.open_cycle >= span * self.period
        if current is not None and behind(sample, end) and \
                (previous is None or behind(previous, sample)):
            current.samples.append(records)
            self.used.append((records, self.bank, False, current))
        elif current is not None and ((sample - end) & MASK) < current.length and lasted:
            flags = current.flags
            if len(current.samples) != current.length:
                flags |= FLAG_FEWER
            current.status = (flags & 0x7E) | (1 if flags == 0 else 0)
            current.closed_cycle = cycle
            self.counts["good" if flags == 0 else "bad"] += 1
            self.closed.append(current)
            self.boundaries.append(cycle)
            self.bank ^= 1
            carried = self.next_flags
            # a commit taking effect here means the beams of the closed
            # integration were formed with the old weights
            committed = self.start((current.first_sample + current.length) & MASK,
                                   carried, cycle)
            if not current.settled or committed:
                current.status |= FLAG_UNSETTLED
            elif current.status & 1:
                self.sets.append(StreamSet(False, current.number, current.tag,
                                           current.config, cycle, current))
            self.open_cycle = cycle
            self.open.samples.append(records)
            self.used.append((records, self.bank, True, self.open))
        else:
            self.abandon()
            if self.loop_enable:
                flags = FLAG_RESET if self.reset_pending else 0
                self.reset_pending = False
                self.start(sample, flags, cycle)
                self.open_cycle = cycle
                self.open.samples.append(records)
                self.used.append((records, self.bank, True, self.open))


# ----------------------------------------------------------------------------
# Expected outputs
# ----------------------------------------------------------------------------

def expected_vectors(control, beams):
    vectors = []
    for records, bank, first, _ in control.used:
        beam = records[0]
        for channel in range(4):
            data = "".join("%04x" % beam.payload[b][channel] for b in range(beams))
            vectors.append((channel, bank, int(first), data))
    return vectors


def correlation_words(integration):
    """Sums in the testbench read order: polarization, channel, port 0..94."""
    sums = [[[0, 0] for _ in range(95)] for _ in range(8)]
    for records in integration.samples:
        beam = records[0]
        for polarization in range(2):
            reference = integration.reference_x if polarization == 0 else integration.reference_y
            element = records[1 + polarization]
            for channel in range(4):
                r = beam.payload[reference][channel]
                ra, rb = signed8(r >> 8), signed8(r)
                row = sums[polarization * 4 + channel]
                for port in range(95):
                    x = element.payload[port][channel] if port < PORTS else r
                    xa, xb = signed8(x >> 8), signed8(x)
                    row[port][0] += xa * ra + xb * rb
                    row[port][1] += xb * ra - xa * rb
    words = []
    for row in sums:
        for re, im in row:
            words.append("%016x" % (((re & MASK) << 32) | (im & MASK)))
    return words


def stream_words(integration):
    """Data words of a solved set: per channel the X power, the Y power and
    ports 0 to 187, as 16-digit hex strings."""
    words = correlation_words(integration)
    out = []
    for channel in range(4):
        x_row = channel * 95
        y_row = (4 + channel) * 95
        out.append(words[x_row + PORTS])
        out.append(words[y_row + PORTS])
        out += words[x_row:x_row + PORTS]
        out += words[y_row:y_row + PORTS]
    return out


def stream_outcomes(scenario, control):
    """Decide for every solved set whether it must end, must be stopped, or
    may do either, from the next boundary, core reset or end of the run."""
    resets = sorted(c for c, kind, _ in scenario.markers if kind == "reset")
    drained = scenario.ready == 2
    per_word = WORD_CYCLES_DRAINED if drained else WORD_CYCLES_MAX
    blocked_until = 0           # latest end of a stall that may delay the next set
    for stream in control.sets:
        if stream.refresh:
            continue
        t = stream.cycle
        later = [c for c in control.boundaries if c > t] + \
            [c for c in resets if c > t] + [scenario.end]
        stop = min(later)
        by_boundary = stop in control.boundaries
        earliest = t - 200
        latest = max(t + QUIET + 1000, blocked_until)
        min_end = earliest + (STREAM_DATA + 1) * WORD_CYCLES_MIN
        max_end = latest + (STREAM_DATA + 2) * per_word
        stall = scenario.stalls.get(stream.number)
        outcome, prefix = "either", None
        if stall is None:
            if max_end + DUMP_CYCLES < stop:
                outcome = "complete"
            elif min_end > stop:
                outcome = "stopped"
        else:
            words, cycles = stall
            stall_min = earliest + (words + 1) * WORD_CYCLES_MIN
            stall_max = latest + (words + 1) * per_word
            blocked_until = stall_max + cycles
            if cycles >= STALL_LIMIT + 40:
                if stall_max + STALL_LIMIT + 50 + DUMP_CYCLES < stop:
                    outcome, prefix = "given_up", words
                elif stall_max < stop < stall_min + STALL_LIMIT:
                    outcome, prefix = "stopped", words
            elif cycles <= STALL_LIMIT - 40:
                if max_end + cycles + DUMP_CYCLES < stop:
                    outcome = "complete"
                elif stall_max < stop < stall_min + cycles:
                    outcome, prefix = "stopped", words
            else:
                raise ScenarioError("stall of %d cycles too close to the limit" % cycles)
        stream.outcome = outcome
        stream.prefix = prefix
        stream.may_be_absent = outcome == "stopped" and not by_boundary and \
            stop < latest
        # The documents do not say what becomes of the dump of an
        # integration whose set is stopped. Its bank takes the integration
        # after next from that boundary on, so no dump is expected.
        stream.integration.dump = {"complete": "yes", "given_up": "yes",
                                   "stopped": "no"}.get(outcome, "maybe")


def check_guard(scenario, control):
    """Settling moments and set-sent reports must keep clear of anchors and
    boundaries, where the RTL samples the settled flag and the tag."""
    sent = [c for c, kind, _ in scenario.markers if kind == "sent"]
    for moment in control.settle_times + sent:
        for opening in control.openings:
            if abs(opening - moment) < GUARD:
                raise ScenarioError("%s: settling or report at %d is %d cycles from the "
                                    "anchor or boundary at %d" % (
                                        scenario.name, moment, opening - moment, opening))


def run_reference(scenario, lost=()):
    """Run aligner and control over the scenario, honouring reset and
    abandon markers. lost holds (link, sample) records removed by a flush.
    The aligner's predictions are left in control.releases, control.charges,
    control.dropped and control.release_keys."""
    control = Control(scenario)
    control.releases = []
    control.release_keys = []
    control.charges = Counter()
    control.dropped = [[], [], []]
    drops_total = {"crc": [0, 0, 0], "other": [0, 0, 0], "overflow": [0, 0, 0]}
    resets = sorted(c for c, kind, _ in scenario.markers if kind == "reset")
    bounds = [-1] + resets + [1 << 62]
    lost = set(lost)
    pulsed = set()
    for link in range(3):
        arrivals(scenario.records[link], scenario.beams + 2 if link == 0 else ELEMENT_SIZE)
    for segment in range(len(bounds) - 1):
        low, high = bounds[segment], bounds[segment + 1]
        queues = [[r for r in sorted(scenario.records[link], key=lambda r: r.cycle)
                   if low <= r.cycle < high and (link, r.sample) not in lost]
                  for link in range(3)]
        events, drops, dropped = align(queues)
        together, _, together_dropped = align(queues, ARRIVAL_SPREAD)
        if outcome(events, dropped) != outcome(together, together_dropped):
            raise ScenarioError("%s: the aligner's outcome depends on the order of arrivals "
                                "less than %d cycles apart" % (scenario.name, ARRIVAL_SPREAD))
        for link in range(3):
            for kind in drops_total:
                drops_total[kind][link] += drops[kind][link]
            control.dropped[link] += [dict(d, segment=segment) for d in dropped[link]]
        if segment > 0:
            cycles = next(c[2] for c in scenario.commands if c[0] == low and c[1] == "reset")
            control.reset(low + cycles + 2)
        markers = sorted((c, kind, args) for c, kind, args in scenario.markers
                         if low <= c < high and kind != "reset")
        key = (segment, None)
        for event in events:
            if event[0] == "release":
                release_cycle = max([event[4]["cycle"]] + [r.cycle for r in event[3]])
                while markers and markers[0][0] <= release_cycle:
                    marker_cycle, kind, args = markers.pop(0)
                    if kind == "commit":
                        control.shadow = list(args)
                    elif kind == "gain":
                        control.solver_shadow = list(args)
                    elif kind == "sent":
                        control.sent(marker_cycle, args[0])
                    elif kind == "abandon":
                        control.abandon()
                    elif kind == "loop":
                        control.loop_enable = bool(args[0])
                        if not control.loop_enable:
                            control.abandon()
                control.release(event[1], release_cycle, event[3])

                # A loop pulse comes while this sample waits for dispatch, so
                # the sample is already in the integration it abandons.
                if event[1] in scenario.pulses and event[1] not in pulsed:
                    pulsed.add(event[1])
                    control.abandon()
                key = (segment, None if control.open is None else control.open.number)
                control.releases.append(dict(event[4], segment=segment, sample=event[1]))
                control.release_keys.append(key)
            else:
                control.charge(event[1], event[2])
                control.charges[key + (event[1], event[2])] += 1

    # The timer abandons the integration left open at the end of the run.
    # Its start is taken 150 cycles after the release cycle, when the last
    # record has been written and read.
    if control.open is not None:
        expiry = control.open_cycle + 150 + control.open.length * scenario.period + \
            TIMER_MARGIN
        if abs(scenario.end - expiry) < 600:
            raise ScenarioError("%s: end of run %d too close to the timer expiry %d"
                                % (scenario.name, scenario.end, expiry))
        if scenario.end > expiry:
            control.abandon()

    missed = set(scenario.pulses) - pulsed
    if missed:
        raise ScenarioError("%s: no release of %s for the loop pulse" % (
            scenario.name, sorted(missed)))

    for want in scenario.expect:
        if want[0] == "release":
            found = [r for r in control.releases
                     if r["sample"] == want[1] and r["deadline"] is not None]
        elif want[0] == "lost":
            # a multiset, as a step back sends some numbers twice
            sent = Counter(r.sample for r in scenario.records[0])
            found = sent - Counter(r["sample"] for r in control.releases) == Counter(want[1])
        else:
            _, link, sample, rule, exception = want
            found = [d for d in control.dropped[link]
                     if (d["sample"], d["rule"], d["exception"]) == (sample, rule, exception)
                     and (rule != 5 or d["deadline"] is not None)]
        if not found:
            raise ScenarioError("%s: the aligner reference never reaches %s" % (
                scenario.name, want))

    stream_outcomes(scenario, control)
    check_guard(scenario, control)
    return control, drops_total


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def nominal(name="nominal", beams=72, period=CYCLES_PER_SAMPLE, sent_slot=28,
            weight_latency=0):
    s = Scenario(name, beams=beams, length=8, reference_x=3, reference_y=beams - 2,
                 lag=130, seed=11, period=period, weight_latency=weight_latency)
    for slot in range(58):
        s.frame(slot, 1000 + slot, extreme=(slot == 13))
    # new length and reference beams from the boundary at 1024 on
    s.command(s.slot_cycle(21), "commit", 6, 10, 11)
    s.marker(s.slot_cycle(21), "commit", 6, 10, 11)
    s.holds.add(2)
    # tag 1 settles between the boundaries at 1042 and 1048
    s.sent(s.slot_cycle(sent_slot) + 130)
    s.end = s.slot_cycle(58) + 2500 + TAIL
    return s


def errors():
    s = Scenario("errors", length=8, reference_x=5, reference_y=6, lag=200, seed=12)
    edits = {
        8:  {1: {"status": 0x3E}},              # CRC, first of an integration
        23: {1: {"status": 0x3B}},              # CRC, last of an integration
        30: {0: {"status": 0x2F}},              # lanes disagree
        33: {2: {"status": 0x1F}},              # lane left lock
        41: {1: {"status": 0xBF}},              # padded record
        44: {2: {"status": 0x3F & ~0x01, "sample": 0x00ABCDEF}},  # CRC, corrupt header
    }
    for slot in range(56):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.expect = [("release", 1045)]
    s.end = s.slot_cycle(56) + 2500 + TAIL
    return s


def behind_and_unconfirmed():
    s = Scenario("behind", length=8, reference_x=1, reference_y=0, lag=150, seed=13)
    edits = {
        12: {1: {"skip": True}},                   # element A misses 1012
        21: {2: {"sample": 0x12345678}},           # good record, wrong number
        32: {2: {"skip": True}},                   # element B misses the boundary sample
    }
    for slot in range(50):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def step_boundary():
    # L = 40 gives T_min = 24 time samples
    s = Scenario("step", length=40, reference_x=2, reference_y=9, lag=140, seed=14)
    sample = 1000
    for slot in range(170):
        if slot == 42:
            sample += 40                           # crosses 1080 two samples after a swap
        if slot == 100:
            sample += 2                            # inside an integration
        if slot == 110:
            sample -= 3                            # backwards
        s.frame(slot, sample)
        sample += 1
    # the element jumps arrive first and the beam's jump is believed on them
    s.expect = [("release", 1082), ("release", 1142), ("release", 1149), ("lost", ())]
    s.end = s.slot_cycle(170) + 2500 + TAIL
    return s


def step_lag():
    """Every link steps 6 ahead at 1020 while the beam lags by a quarter
    more than a sample period. The element records of 1026 and 1027 are in
    before the beam's record of 1026, which the elements' jumps believe at
    once, so nothing is lost and the release does not wait for the beam's
    record of 1027."""
    s = Scenario("step_lag", length=8, reference_x=16, reference_y=17,
                 lag=int(1.25 * CYCLES_PER_SAMPLE), seed=43)
    for slot in range(50):
        s.frame(slot, 1000 + slot + (6 if slot >= 20 else 0))
    s.expect = [("release", 1026), ("lost", ())]
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def high_number():
    """A single record numbered one high, on element A at 1012 and on
    element B at 1030. Only that sample is lost. The others' records of the
    number it carries do not believe it, as they are no jumps, so the
    record is dropped under rule 2 once its link's true record of that
    number is in."""
    s = Scenario("high_number", length=8, reference_x=18, reference_y=19, lag=130, seed=44)
    edits = {12: {1: {"sample": 1013}}, 30: {2: {"sample": 1031}}}
    for slot in range(50):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.expect = [("drop", 2, 1012, 5, False), ("drop", 0, 1012, 5, False),
                ("drop", 1, 1013, 2, False), ("release", 1013),
                ("drop", 1, 1030, 5, False), ("drop", 0, 1030, 5, False),
                ("drop", 2, 1031, 2, False), ("release", 1031),
                ("lost", (1012, 1030))]
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def beam_lag():
    s = Scenario("beam_lag", length=8, reference_x=7, reference_y=8,
                 lag=int(3 * CYCLES_PER_SAMPLE) + 60, seed=15)
    for slot in range(40):
        s.frame(slot, 1000 + slot)
    s.end = s.slot_cycle(40) + 4000 + TAIL
    return s


def overflow_flag():
    s = Scenario("overflow", length=8, reference_x=0, reference_y=1, lag=120, seed=16)
    edits = {
        12: {1: {"skip": True}},
        13: {1: {"skip": True}},
        14: {1: {"status": 0x7F}},                 # frames were discarded before this one
    }
    for slot in range(40):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.end = s.slot_cycle(40) + 2500 + TAIL
    return s


def timer_and_loop():
    s = Scenario("timer", length=8, reference_x=4, reference_y=5, lag=120, seed=17)
    for slot in range(12):
        s.frame(slot, 1000 + slot)
    # outage of 30 time samples, the senders keep counting
    s.marker(s.slot_cycle(20), "abandon")
    for slot in range(42, 60):
        s.frame(slot, 1000 + slot)
    # loop disabled in a short gap, enabled again in another
    s.command(s.slot_cycle(62), "loop", 0)
    s.marker(s.slot_cycle(62), "loop", 0)
    for slot in range(65, 68):
        s.frame(slot, 1000 + slot)
    s.command(s.slot_cycle(70), "loop", 1)
    s.marker(s.slot_cycle(70), "loop", 1)
    for slot in range(72, 92):
        s.frame(slot, 1000 + slot)
    s.end = s.slot_cycle(92) + 2500 + TAIL
    return s


def throughput():
    s = Scenario("throughput", length=16, reference_x=30, reference_y=31, lag=0, seed=18)
    # four records per link queued at once, then one every 410 cycles: the
    # backlog lasts only while the path is faster than 410 cycles a sample
    for slot in range(150):
        cycle = s.start_cycle if slot < 4 else s.start_cycle + (slot - 3) * 410
        s.frame(slot, 5000 + slot, cycle=cycle)
    s.throughput = 80
    s.end = s.start_cycle + 147 * 410 + 3000 + TAIL
    return s


def nominal_grade7():
    # At 320.6 cycles a sample an integration of 6 lasts too little for the
    # report and the settling moment 16 periods later both to keep GUARD
    # cycles from a boundary. A weight latency of 2 puts the settling moment
    # three integrations after the report, midway between 1042 and 1048.
    return nominal("nominal_grade7", period=GRADE7_CYCLES_PER_SAMPLE, sent_slot=27,
                   weight_latency=2)


def throughput_320():
    """Clean links at one time sample every 320 core cycles, the sample
    clock 2,000 ppm fast at 95 MHz, after four samples queued at once. The
    beam record comes up to 130 cycles after element A's, element B's up to
    16. The backlog of the first samples lasts most of the run, so the path
    must take a sample every 320 cycles or the link FIFOs fill."""
    s = Scenario("throughput_320", length=8, reference_x=40, reference_y=41, lag=0,
                 seed=53, solve_tied=False, period=GRADE7_CYCLES_PER_SAMPLE)
    jitter = random.Random(54)
    origin = s.start_cycle
    burst = 4
    count = 66
    for slot in range(count):
        if slot < burst:
            edits = {0: {"delay": 130}}
            cycle = origin
        else:
            edits = {0: {"delay": jitter.randrange(131)}, 2: {"delay": jitter.randrange(17)}}
            cycle = origin + (slot - burst + 1) * 320
        s.frame(slot, 7000 + slot, edits, cycle=cycle)
    s.pace = 2
    s.end = origin + (count - burst + 1) * 320 + 2500 + TAIL
    return s


def loop_toggle_dispatch(name="loop_toggle_dispatch", period=CYCLES_PER_SAMPLE):
    """A commit armed after the boundary at 1016, then samples 1018 to 1021
    queued at once. The broadcaster takes one sample every four vector
    periods, so 1020 waits in DISPATCH while 1019 holds the dispatch slot,
    and the loop is disabled for 16 cycles inside that wait. Integration 2
    is abandoned with 1020 in it, 1021 anchors the grid with the commit in
    effect, and the integrations from there close normally."""
    s = Scenario(name, length=8, reference_x=6, reference_y=7, lag=130, seed=55,
                 solve_tied=False, period=period)
    for slot in range(18):
        s.frame(slot, 1000 + slot)
    burst = s.slot_cycle(18)
    for index in range(4):
        s.frame(18 + index, 1018 + index, cycle=burst)
    for slot in range(22, 50):
        s.frame(slot, 1000 + slot)
    s.commit(s.slot_cycle(17) + int(0.85 * period), 8, 20, 21)
    s.loop_pulse(s.slot_cycle(18), 1020, 16)
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def core_reset():
    s = Scenario("reset", length=8, reference_x=9, reference_y=10, lag=120, seed=19)
    for slot in range(30):
        s.frame(slot, 1000 + slot)
    # Tag 0 settles again STARTUP_SETTLE cycles after the reset, between the
    # boundaries at 1036 and 1044, and a report of tag 0 does not shorten it
    s.core_reset(s.slot_cycle(31))
    s.sent(s.slot_cycle(34), 0)
    for slot in range(36, 66):
        s.frame(slot, 1000 + slot)
    s.end = s.slot_cycle(66) + 2500 + TAIL
    return s


def far_lead(name, first, lead, after_reset, seed, resume, faults=None):
    """Element A's first four records lead by `lead` from sample `first` on,
    and A sends nothing more until slot `resume` after the first. The beam
    link and element B stay in step and lose a record each per slot, and
    each full run of drops of either link drops one leading record. The gap
    keeps A's FIFO from filling in the meantime. faults maps a sample number
    to an edit of the beam record."""
    s = Scenario(name, length=8, reference_x=5, reference_y=9, lag=120, seed=seed)
    slot = first - 1000
    for previous in range(slot - 12 if after_reset else 0, slot - 4 if after_reset else slot):
        s.frame(previous, 1000 + previous)
    if after_reset:
        s.core_reset(s.slot_cycle(slot - 2) + 150)

    # leading records of element A, then a gap on A alone
    for index in range(resume):
        edit = {"sample": (first + lead + index) & MASK} if index < 4 else {"skip": True}
        edits = {1: edit}
        if faults and slot + index + 1000 in faults:
            edits[0] = faults[slot + index + 1000]
        s.frame(slot + index, first + index, edits)

    for later in range(slot + resume, slot + 40):
        s.frame(later, 1000 + later)
    s.end = s.slot_cycle(slot + 40) + 2500 + TAIL
    return s


def half_range():
    return far_lead("half_range", 1040, 1 << 31, True, 23, 13)


def lead_above():
    lead = LEAD_LIMIT + BEHIND_RUN + 1
    return far_lead("lead_above", 1012, lead, False, 24, lead + 2)


def lead_below():
    """Both element links step ahead by LEAD_LIMIT + BEHIND_RUN at sample
    1012 for good. The beam link sends the samples in between at once and
    catches up by dropping every one of them, as the lead left after a full
    run of drops is not more than LEAD_LIMIT."""
    s = Scenario("lead_below", length=8, reference_x=5, reference_y=9, lag=120, seed=25)
    lead = LEAD_LIMIT + BEHIND_RUN
    for slot in range(12):
        s.frame(slot, 1000 + slot)
    start = s.slot_cycle(12)
    spacing = 80

    # The beam's own records resume once its burst has been written
    resume = 13
    while s.slot_cycle(resume) + s.lag < start + (lead + resume - 12) * spacing + 100:
        resume += 1
    beam_only = {1: {"skip": True}, 2: {"skip": True}}
    for index in range(lead + resume - 12):
        s.frame(12, 1012 + index, beam_only, cycle=start + spacing * index)
    for slot in range(12, 50):
        s.frame(slot, 1000 + slot + lead, None if slot >= resume else {0: {"skip": True}})
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def lead_floor():
    """lead_above with a CRC error on the beam at 1014, which restarts the
    beam's run. Element B loses each record under rule 5 while the aligner
    waits for the beam, fills its run first, and its next choice drops
    element A's leading record instead."""
    lead = LEAD_LIMIT + BEHIND_RUN + 1
    s = far_lead("lead_floor", 1012, lead, False, 26, lead + 2, {1014: {"status": 0x37}})
    s.expect = [("drop", 2, 1011 + BEHIND_RUN, 5, False), ("drop", 1, 1012 + lead, 5, True),
                ("drop", 2, 1012 + BEHIND_RUN, 5, False)]
    return s


def beam_faults():
    """Faults on the beam while both element links hold the same sample,
    which rule 5 drops before the beam's next record arrives: a CRC error, a
    good record numbered 7 ahead, and bad records whose headers are wrong.
    The last fault is on element A. Each following record is released
    without waiting for its link's next record."""
    s = Scenario("beam_faults", length=8, reference_x=12, reference_y=13, lag=150, seed=41)
    edits = {
        10: {0: {"status": 0x37}},                          # CRC, right header
        20: {0: {"sample": 1027}},                          # good CRC, 7 ahead
        30: {0: {"status": 0x3D, "sample": 0x00ABCDEF}},    # CRC, header far ahead
        40: {0: {"status": 0x2F, "sample": 1020}},          # lanes disagree, header behind
        50: {1: {"status": 0x3E, "sample": 0xFFFFFFF0}},    # element A, CRC, header wrapped
    }
    for slot in range(60):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.expect = [("drop", 1, 1010, 5, False), ("drop", 2, 1010, 5, False),
                ("drop", 1, 1020, 5, False), ("drop", 2, 1020, 5, False),
                ("drop", 0, 1027, 2, False), ("release", 1021),
                ("drop", 1, 1030, 5, False), ("release", 1031),
                ("drop", 2, 1040, 5, False), ("release", 1041),
                ("drop", 0, 1050, 5, False), ("release", 1051)]
    s.end = s.slot_cycle(60) + 2500 + TAIL
    return s


def floor_distance():
    """Element A's record after discarded frames (bit 6) comes after the
    beam and element B have their records of the same sample. At 1012 its
    header puts A's floor LEAD_LIMIT ahead, so the beam and B drop at once
    and go on dropping while A sends nothing. At 1040 the floor is one
    further ahead, so nothing is dropped until A's next record arrives."""
    s = Scenario("floor_distance", length=8, reference_x=14, reference_y=15, lag=130,
                 seed=42)
    late = {"status": 0x7F, "delay": 280}
    edits = {12: {1: dict(late, sample=1012 + LEAD_LIMIT - 1)},
             40: {1: dict(late, sample=1040 + LEAD_LIMIT)},
             41: {1: {"sample": 1040 + LEAD_LIMIT + 1}}}
    for slot in list(range(13, 12 + LEAD_LIMIT)) + list(range(42, 42 + LEAD_LIMIT)):
        edits[slot] = {1: {"skip": True}}
    for slot in range(70):
        s.frame(slot, 1000 + slot, edits.get(slot))
    s.expect = [("drop", 0, 1012, 5, False), ("drop", 2, 1012, 5, False),
                ("drop", 0, 1040, 4, False), ("drop", 2, 1040, 5, False)]
    s.end = s.slot_cycle(70) + 2500 + TAIL
    return s


def exception_peek():
    """Element A steps 30 back at 1012 and sends its next BEHIND_RUN + 1
    records at once. The last of them fills A's run, so the lead exception
    drops the beam's record of 1012 while the beam FIFO already holds its
    complete record of 1013. The beam link holds that record before it is
    read, so rule 5 must wait for it rather than stand the beam at 1013,
    which would drop element B's record of 1012. A comes back in step at
    1015, and B's 1012 goes under rule 4 once A's 1016 confirms the step."""
    s = Scenario("exception_peek", length=8, reference_x=24, reference_y=25, lag=130,
                 seed=45)
    for slot in range(12):
        s.frame(slot, 1000 + slot)

    # A's burst ends between the arrivals of the beam's and B's 1014 and 1015
    start = s.slot_cycle(12)
    burst = {0: {"skip": True}, 2: {"skip": True}}
    for index in range(BEHIND_RUN + 1):
        s.frame(12, 982 + index, burst, cycle=start + 60 + 105 * index)
    for slot in range(12, 50):
        s.frame(slot, 1000 + slot, None if slot >= 15 else {1: {"skip": True}})
    s.expect = [("drop", 0, 1012, 4, True), ("drop", 2, 1012, 4, False)]
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def flush():
    s = Scenario("flush", length=8, reference_x=11, reference_y=12, lag=300, seed=20)
    for slot in range(60):
        s.frame(slot, 1000 + slot)
    # element B while sample 1020 is read and its record of 1021 waits, held
    # long enough to lose 1022
    s.command(s.slot_cycle(20) + 560, "flush", 2, 600)
    # beam while sample 1034 is read and the record of 1035 is half written
    s.command(s.slot_cycle(35) + 340, "flush", 0, 0)
    # element A after the last sample, with nothing held or queued
    s.command(s.slot_cycle(60) + 1500, "flush", 1, 0)
    s.flush_expect = {"flushes": 3, "discarded": 1, "partial": 1, "lost": 1, "wait": 150}
    s.end = s.slot_cycle(60) + 2500 + TAIL
    return s


def flush_backlog():
    # Five samples queued at once on every link and a sixth beam record. The
    # beam flush comes when the fifth sample is taken, so it waits for five
    # samples in flight, the longest wait found.
    s = Scenario("flush_backlog", length=8, reference_x=13, reference_y=14, lag=0, seed=21)
    origin = s.start_cycle - 60
    for slot in range(6):
        s.frame(slot, 3000 + slot, {1: {"skip": slot == 5}, 2: {"skip": slot == 5}},
                cycle=origin + 60)
    for slot in range(6, 40):
        s.frame(slot, 3000 + slot, cycle=origin + 2600 + (slot - 6) * 422)
    s.command(origin + 567, "flush", 0, 0)
    s.flush_expect = {"flushes": 1, "discarded": 1, "partial": 0, "lost": 0, "wait": 1600}
    s.end = origin + 2600 + 34 * 422 + 2500 + TAIL
    return s


def flush_six():
    # Six samples on every link, the element records written first, so the
    # samples are taken as fast as the beam records arrive and the beam FIFO
    # holds all six. The sixth is taken once the first has finished, about
    # 1,550 cycles after the origin, and the beam flush comes just after
    # that. It must keep all six records and wait for the five samples
    # still in flight.
    s = Scenario("flush_six", length=8, reference_x=17, reference_y=18, lag=0, seed=27)
    origin = s.start_cycle - 60
    for slot in range(6):
        s.frame(slot, 3000 + slot, {0: {"delay": 600}}, cycle=origin + 60)
    for slot in range(6, 40):
        s.frame(slot, 3000 + slot, cycle=origin + 3600 + (slot - 6) * 422)
    s.command(origin + 1600, "flush", 0, 0)
    s.flush_expect = {"flushes": 1, "discarded": 0, "partial": 0, "lost": 0, "wait": 1500,
                      "kept": range(3000, 3006), "in_flight": 5}
    s.offset_least = 512
    s.end = origin + 3600 + 34 * 422 + 2500 + TAIL
    return s


def flush_sweep():
    # A time sample every second slot leaves the path idle between samples,
    # so element A holds no record when its next one is taken. A is flushed
    # every six samples, half a cycle later each time on average, across the
    # cycles in which its peeked record is released. The sweep must see both
    # outcomes: a record discarded before it was taken, and a flush that
    # waits for a sample taken just before it. L = 4 keeps each integration,
    # with a lost sample, inside the timer limit.
    s = Scenario("flush_sweep", length=4, reference_x=15, reference_y=16, lag=300, seed=22)
    steps = 96
    period = 2 * CYCLES_PER_SAMPLE
    origin = s.start_cycle
    for index in range(6 * steps + 10):
        s.frame(index, 1000 + index, cycle=origin + int(index * period))
    for step in range(steps):
        s.command(origin + int((6 + 6 * step) * period) + 360 + step // 2, "flush", 1, 0)
    s.flush_expect = {"flushes": steps, "discarded": 1, "partial": 0, "lost": 0, "wait": 400}
    s.end = origin + int((6 * steps + 10) * period) + 2500 + TAIL
    return s


def settle_delay():
    # Tag 1 from the anchor on with a weight latency of 20, so the weights
    # settle 36 sample periods after the report of tag 1, between the
    # boundaries at 1024 and 1048. The report of tag 7 that follows must
    # neither settle nor restart the wait.
    s = Scenario("settle_delay", length=24, reference_x=20, reference_y=21, lag=130,
                 seed=31, weight_latency=20, solver=(5, 2, 1))
    s.commit(1000, 24, 20, 21)
    for slot in range(100):
        s.frame(slot, 1000 + slot)
    s.sent(s.slot_cycle(6))
    s.sent(s.slot_cycle(10), 7)
    s.end = s.slot_cycle(100) + 2500 + TAIL
    return s


def commit_settle():
    # New solver settings, reference beams and base set from the boundary at
    # 1072. The integration closed there is not solved, the weights unsettle,
    # tag 1 settles before 1096, and a late report of tag 0 is ignored.
    s = Scenario("commit_settle", length=24, reference_x=30, reference_y=31, lag=140,
                 seed=32)
    for slot in range(124):
        s.frame(slot, 1000 + slot)
    s.gain(s.slot_cycle(10), 6, 1, 1)
    s.command(s.slot_cycle(54), "commit", 24, 40, 41)
    s.marker(s.slot_cycle(54), "commit", 24, 40, 41)
    s.sent(s.slot_cycle(78))
    s.sent(s.slot_cycle(80), 0)
    s.end = s.slot_cycle(124) + 2500 + TAIL
    return s


def stream_give_up():
    # The set of integration 1 finds the FIFO full for 9,000 cycles and is
    # given up; that of integration 2 waits 8,150 cycles and ends normally.
    s = Scenario("stream_give_up", length=48, reference_x=50, reference_y=51, lag=130,
                 seed=33)
    for slot in range(150):
        s.frame(slot, 1000 + slot)
    s.stall(1, 100, 9000)
    s.stall(2, 50, 8150)
    s.end = s.slot_cycle(150) + 2500 + TAIL
    return s


def stream_stop():
    # The set of integration 1 stalls for 8,000 cycles after 500 data words,
    # long enough to meet the next boundary and short of the give-up.
    s = Scenario("stream_stop", length=24, reference_x=60, reference_y=61, lag=130,
                 seed=34)
    for slot in range(100):
        s.frame(slot, 1000 + slot)
    s.stall(1, 500, 8000)
    s.end = s.slot_cycle(100) + 2500 + TAIL
    return s


def back_pressure():
    # The solver side drains one word in eight cycles on average from a
    # FIFO of eight words, so stream_ready drops many times in every set.
    s = Scenario("back_pressure", length=40, reference_x=70, reference_y=71, lag=130,
                 seed=35, ready=2)
    for slot in range(128):
        s.frame(slot, 1000 + slot)
    s.end = s.slot_cycle(128) + 2500 + TAIL
    return s


def unsettled(scenario):
    """The same scenario with its own settings committed before the first
    time sample and tag 1 never reported sent, so every anchor and boundary
    brings a refresh set and the dumps of good integrations are kept
    whatever the length."""
    scenario.name += "_unsettled"
    scenario.commit(1000, scenario.length, scenario.reference_x, scenario.reference_y)
    return scenario


def startup_commit():
    # cfg_solve_enable as the register file drives it. Nothing is streamed
    # under tag 0, before the commit that takes effect at 1024 or after the
    # core reset in slot 68, and reports of tag 0 are ignored. Tag 1 brings
    # a refresh set at every boundary until its report settles it before
    # 1048.
    s = Scenario("startup_commit", length=8, reference_x=22, reference_y=23, lag=130,
                 seed=36, solve_tied=False)
    for slot in range(66):
        s.frame(slot, 1000 + slot)
    s.sent(s.slot_cycle(12), 0)
    s.commit(s.slot_cycle(21), 8, 24, 25)
    s.sent(s.slot_cycle(28) + 130)
    s.core_reset(s.slot_cycle(68))
    s.sent(s.slot_cycle(75), 0)
    for slot in range(72, 120):
        s.frame(slot, 1000 + slot)
    s.end = s.slot_cycle(120) + 2500 + TAIL
    return s


def early_commit():
    # A commit that takes effect at the anchor, before tag 0 would have
    # settled: the startup count must not settle tag 1, only its report.
    s = Scenario("early_commit", length=8, reference_x=26, reference_y=27, lag=130,
                 seed=37, start_cycle=1500, solve_tied=False)
    s.commit(100, 8, 26, 27)
    for slot in range(50):
        s.frame(slot, 1000 + slot)
    s.sent(s.slot_cycle(20))
    s.end = s.slot_cycle(50) + 2500 + TAIL
    return s


def scenarios():
    return [nominal(), errors(), behind_and_unconfirmed(), step_boundary(), beam_lag(),
            overflow_flag(), timer_and_loop(), throughput(), core_reset(), flush(),
            flush_backlog(), flush_six(), flush_sweep(),
            settle_delay(), commit_settle(), stream_give_up(), stream_stop(),
            back_pressure(), startup_commit(), early_commit(),
            half_range(), lead_above(), lead_below(), lead_floor(), beam_faults(),
            floor_distance(), step_lag(), high_number(), exception_peek(),
            unsettled(nominal()), unsettled(errors()), unsettled(behind_and_unconfirmed()),
            unsettled(beam_lag()), unsettled(overflow_flag()), unsettled(timer_and_loop()),
            unsettled(core_reset()), unsettled(flush()), unsettled(flush_backlog())]
