# ============================================================================
# aligner_timing.py  Frame timing of the link FIFOs and the aligner
# ============================================================================
import heapq
import math
from dataclasses import dataclass, field

from .aligner import Aligner, Drop, Release
from .lane import LOCK_FRAMES, STATUS_GOOD_MASK, STATUS_OVERFLOW, SYNC_TIMEOUT_WORDS, Record

SLOT_US = 3.375
WORD_US = 16.0 / 560.0
FRAME_WORDS = (76, 98, 98)
FIFO_RECORDS = (6, 10, 10)

# A released record stays in its FIFO while the core reads it, 3.9 us at
# 125 MHz in the top-level testbench
FREE_DELAY_US = 3.9

# Event order at one instant
FREE, END, START = range(3)


@dataclass
class Link:
    """What one link sends: number steps as (slot, delta) for good, idle
    words in place of `outage` frames from slot `outage_from` on, a CRC error
    in each slot of `crc_errors`, and single frames numbered wrong by delta
    under a good CRC as (slot, delta) in `misnumbered`."""
    steps: tuple = ()
    outage_from: int = -1
    outage: int = 0
    crc_errors: tuple = ()
    misnumbered: tuple = ()

    def number(self, first_sample, slot):
        offset = sum(delta for start, delta in self.steps if slot >= start)
        offset += sum(delta for at, delta in self.misnumbered if slot == at)
        return (first_sample + slot + offset) & 0xFFFFFFFF

    def status(self, slot):
        """Status of this slot's record before the FIFO adds bit 6: lane 0's
        CRC fails in the slots of crc_errors."""
        return STATUS_GOOD_MASK & ~(1 if slot in self.crc_errors else 0)

    def sends(self, slot):
        return not self.outage_from <= slot < self.outage_from + self.outage

    def lock_lost(self, frame_words):
        # Idle words from the CRC word before the outage to the next sync word
        idle = (self.outage + 1) * SLOT_US / WORD_US - frame_words
        return self.outage > 0 and math.floor(idle / SYNC_TIMEOUT_WORDS) >= 2

    def records(self, slot, frame_words):
        """True when the frame of this slot is sent and recorded."""
        if not self.sends(slot):
            return False
        relock = self.outage_from + self.outage + LOCK_FRAMES - 1
        return not (self.lock_lost(frame_words) and self.outage_from <= slot < relock)


@dataclass
class Run:
    releases: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    discarded: list = field(default_factory=lambda: [0, 0, 0])

    def released_slots(self):
        """Slots released with all three records from that slot."""
        return sorted(slots[0] for _, _, slots in self.releases if len(set(slots)) == 1)

    def last_release(self):
        return self.releases[-1][0] if self.releases else None

    def drop_counts(self, reason):
        counts = [0, 0, 0]
        for _, link, _, why in self.drops:
            if why == reason:
                counts[link] += 1
        return counts


def simulate(links, slots, lag_us, first_sample=1000, aligner=None, free_delay_us=FREE_DELAY_US,
             element_lag_us=(0.0, 0.0)):
    """Run three links (beam, element A, element B) for a number of slots.
    The beam frames start lag_us after the slot, and the frames of element A
    and B element_lag_us after it.
    A frame takes the FIFO space of a whole record at its start, or is
    discarded and the next record carries bit 6. Its record reaches the
    aligner at the frame's end, and the aligner's rules act at once."""
    aligner = Aligner() if aligner is None else aligner
    run = Run()
    held = [0, 0, 0]
    overflowed = [False, False, False]
    reserved = {}
    queue = []
    order = 0

    def post(time, kind, link, slot):
        nonlocal order
        heapq.heappush(queue, (time, kind, order, link, slot))
        order += 1

    # Frame schedule
    for link in range(3):
        lag = lag_us if link == 0 else element_lag_us[link - 1]
        for slot in range(slots):
            if links[link].records(slot, FRAME_WORDS[link]):
                start = slot * SLOT_US + lag
                post(start, START, link, slot)
                post(start + FRAME_WORDS[link] * WORD_US, END, link, slot)

    while queue:
        time, kind, _, link, slot = heapq.heappop(queue)
        if kind == FREE:
            held[link] -= 1
            continue

        # Write side
        if kind == START:
            if held[link] >= FIFO_RECORDS[link]:
                overflowed[link] = True
                run.discarded[link] += 1
                continue
            held[link] += 1
            reserved[link, slot] = overflowed[link]
            overflowed[link] = False
            continue
        if (link, slot) not in reserved:
            continue
        status = links[link].status(slot) | (STATUS_OVERFLOW if reserved.pop((link, slot)) else 0)
        aligner.push(link, Record(links[link].number(first_sample, slot), status, link=link, slot=slot))

        # Aligner
        for action in aligner.run():
            if isinstance(action, Drop):
                held[action.link] -= 1
                run.drops.append((time, action.link, action.record.slot, action.reason))
            elif isinstance(action, Release):
                for record in action.records:
                    post(time + free_delay_us, FREE, record.link, record.slot)
                run.releases.append((time, action.sample, tuple(record.slot for record in action.records)))
    return run


def recovery_slot(run, after, slots):
    """First slot from `after` on from which every slot to the end is
    released, or None."""
    released = set(run.released_slots())
    for slot in range(slots - 1, after - 1, -1):
        if slot not in released:
            return slot + 1 if slot + 1 < slots else None
    return after
