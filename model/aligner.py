# ============================================================================
# aligner.py  Stream aligner release and drop rules
# ============================================================================
from collections import deque
from dataclasses import dataclass, field

from .integration import DROP_BEHIND, DROP_CRC, DROP_LANES, OVERFLOW
from .lane import (STATUS_CRC_MASK, STATUS_LOCKED, STATUS_OVERFLOW, STATUS_PADDED,
                   STATUS_SAME_NUMBER, behind)

LINK_COUNT = 3

# Rule 4 limits, specification section 5
LEAD_LIMIT = 13
BEHIND_RUN = 10
HALF_RANGE = 1 << 31


def drop_flags(status):
    """Integration flags charged for a record that is not good."""
    flags = 0
    if status & STATUS_CRC_MASK != STATUS_CRC_MASK:
        flags |= DROP_CRC
    if not status & STATUS_SAME_NUMBER or not status & STATUS_LOCKED or status & STATUS_PADDED:
        flags |= DROP_LANES
    if status & STATUS_OVERFLOW:
        flags |= OVERFLOW
    return flags


def leads(a, b):
    """True when sample number a leads b by more than LEAD_LIMIT, a distance
    of exactly half the range counting as a lead either way."""
    return LEAD_LIMIT < ((a - b) & 0xFFFFFFFF) <= HALF_RANGE


def near_behind(a, b):
    """True when sample number a is behind b by LEAD_LIMIT at most."""
    return 1 <= ((b - a) & 0xFFFFFFFF) <= LEAD_LIMIT


@dataclass
class Release:
    sample: int
    step: bool
    records: tuple


@dataclass
class Drop:
    link: int
    record: object
    reason: str
    charges: list = field(default_factory=list)


class Aligner:
    """Applies the rules to the oldest record of each link, one record a step."""

    def __init__(self):
        self.fifos = [deque() for _ in range(LINK_COUNT)]
        self.reset()

    def reset(self):
        for fifo in self.fifos:
            fifo.clear()
        self.expected = [None] * LINK_COUNT
        self.believed = [False] * LINK_COUNT
        self.jumped = [False] * LINK_COUNT
        self.behind_run = [0] * LINK_COUNT
        self.step = False

    def push(self, link, record):
        self.fifos[link].append(record)

    def run(self):
        """Every action that the records now held allow, in order."""
        actions = []
        while True:
            action = self.step_once()
            if action is None:
                return actions
            actions.append(action)

    def _consume(self, link):
        record = self.fifos[link].popleft()
        self.believed[link] = False
        self.jumped[link] = False
        self.behind_run[link] = 0
        return record

    def _jump(self, link):
        """True when the link's oldest record is a jump, confirmed or not."""
        head = self.fifos[link][0]
        expected = self.expected[link]
        return self.jumped[link] or (expected is not None and head.sample != expected)

    def _floor(self, link):
        """The lowest sample number that a waiting link can still supply, or
        None when it is not waiting: its expected number while it holds no
        record, the number of its oldest record when that is a jump back, and
        the expected number plus one while its oldest record is bad or a jump
        forward."""
        expected = self.expected[link]
        if not self.fifos[link]:
            return expected
        head = self.fifos[link][0]
        if head.good and (self.believed[link] or head.sample == expected):
            return None
        if head.good and behind(head.sample, expected):
            return head.sample
        return (expected + 1) & 0xFFFFFFFF

    def _drop_early(self):
        """Rule 5, a record that a waiting link can no longer match."""
        if None in self.expected:
            return None
        floors = [self._floor(link) for link in range(LINK_COUNT)]
        current = [link for link in range(LINK_COUNT) if floors[link] is None]
        chosen = next((link for link in current
                       if any(floor is not None and near_behind(self.fifos[link][0].sample, floor)
                              for floor in floors)), None)
        if chosen is None:
            return None

        # The exception of rule 4, among the records that are current
        sample = self.fifos[chosen][0].sample
        leader = next((link for link in current if leads(self.fifos[link][0].sample, sample)), None)
        return self._drop_chosen(chosen, leader)

    def _drop_chosen(self, chosen, leader):
        """Rule 4's drop of the chosen record, or of `leader` instead once
        the chosen link's run is full. A link that keeps falling this far
        behind is not stale, so the leader goes, and the chosen link's run
        starts again, so the next exception for it needs another BEHIND_RUN
        drops."""
        run = self.behind_run[chosen]
        if run >= BEHIND_RUN and leader is not None:
            head = self._consume(leader)
            self.expected[leader] = (head.sample + 1) & 0xFFFFFFFF
            self.behind_run[chosen] = 0
            return Drop(leader, head, "leading", [(head.sample, DROP_BEHIND)])

        head = self._consume(chosen)
        self.expected[chosen] = (head.sample + 1) & 0xFFFFFFFF
        self.behind_run[chosen] = min(run + 1, BEHIND_RUN)
        return Drop(chosen, head, "behind", [(head.sample, DROP_BEHIND)])

    def _believe(self, link, jump):
        """Rule 2 believes the link's oldest record, a jump or not."""
        self.expected[link] = self.fifos[link][0].sample
        self.believed[link] = True
        if jump:
            self.jumped[link] = True
            self.step = True

    def step_once(self):
        # Rule 1, records that are not good, as soon as they arrive
        for link, fifo in enumerate(self.fifos):
            if not fifo or fifo[0].good:
                continue
            head = fifo[0]
            self._consume(link)
            flags = drop_flags(head.status)
            charges = []
            expected = self.expected[link]
            if expected is not None:
                charges.append((expected, flags))
                if head.status & STATUS_OVERFLOW:
                    self.expected[link] = (head.sample + 1) & 0xFFFFFFFF
                else:
                    self.expected[link] = (expected + 1) & 0xFFFFFFFF
            if head.status & STATUS_OVERFLOW:
                charges.append((head.sample, flags))
            return Drop(link, head, "bad", charges)

        if not all(self.fifos):
            return self._drop_early()
        heads = [fifo[0] for fifo in self.fifos]

        # Rule 2, a jump waits for the next record of its link unless another
        # link's oldest record is a jump to the same number
        for link, head in enumerate(heads):
            if self.believed[link]:
                continue
            expected = self.expected[link]
            if expected is None or head.sample == expected:
                self._believe(link, False)
                continue
            if any(other != link and heads[other].good and heads[other].sample == head.sample
                   and self._jump(other) for other in range(LINK_COUNT)):
                self._believe(link, True)
                continue
            if len(self.fifos[link]) < 2:
                return self._drop_early()
            following = self.fifos[link][1]
            if following.good and following.sample == ((head.sample + 1) & 0xFFFFFFFF):
                self._believe(link, True)
                continue
            self._consume(link)
            self.expected[link] = (expected + 1) & 0xFFFFFFFF
            return Drop(link, head, "unconfirmed", [(expected, DROP_BEHIND)])

        # Rule 3, release
        if heads[0].sample == heads[1].sample == heads[2].sample:
            records = tuple(self._consume(link) for link in range(LINK_COUNT))
            for link in range(LINK_COUNT):
                self.expected[link] = (heads[0].sample + 1) & 0xFFFFFFFF
            release = Release(heads[0].sample, self.step, records)
            self.step = False
            return release

        # Rule 4, the oldest record that trails another
        trailing = [link for link, head in enumerate(heads)
                    if any(behind(head.sample, other.sample) for other in heads)]
        oldest = [link for link in trailing
                  if not any(behind(other.sample, heads[link].sample) for other in heads)]
        if oldest:
            chosen = oldest[0]
        elif trailing:
            chosen = trailing[0]
        else:
            chosen = 0

        # The leader is the first oldest record that leads another
        leader = None
        if any(leads(other.sample, heads[chosen].sample) for other in heads):
            leader = next(link for link, head in enumerate(heads)
                          if any(leads(head.sample, other.sample) for other in heads))
        return self._drop_chosen(chosen, leader)
