# ============================================================================
# runlog.py  Reset and host logs, configuration tags and settings
# ============================================================================
import os
from dataclasses import dataclass, field

import numpy as np

from .loop_case import CHANNELS, PORTS, TABLE_WORDS
from .scenario import (HELD_DOMAINS, REGISTER_H_TABLE, REGISTER_REFERENCE_BEAMS, REGISTER_SOLVER_GAIN,
                       REGISTER_WEIGHT_SET)

RESETS_LOG = "resets.log"
HOST_LOG = "host.log"
RESET_DOMAINS = ("rx_beam", "rx_elem_a", "rx_elem_b", "core", "solver", "sdram", "tx_link", "eth_rx",
                 "eth_tx", "board", "phy")
# A PHY held in reset drops every frame on the RGMII pins, so the checkers
# take its reset as they take an Ethernet transmit reset, which loses the
# frames on the wire
LINK_DOWN_DOMAINS = {"phy": "eth_tx"}
TOLERANCE_S = 5e-6
CORE_CLOCK_HZ = 125e6
PULSED_RESET_CYCLES = 1023
LAST_BEAM = 71
RESET_GAIN_SHIFT = 3
RESET_TABLE_SHIFT = 0
STATUS_DONE = 0


class RunLogError(Exception):
    pass


def next_tag(tag):
    """Configuration tag after a commit. Tag 0 belongs to the configuration
    after a core reset, so the count goes from 65,535 to 1."""
    return 1 if tag == 0xFFFF else tag + 1


# ----------------------------------------------------------------------------
# resets.log
# ----------------------------------------------------------------------------
@dataclass
class DomainReset:
    domain: str
    start: float
    end: float
    line: int = 0


def read_resets(path, tick0_s):
    """Domain resets of a run, times in seconds after slot 0's tick. A PHY
    reset is returned as an Ethernet transmit reset."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RunLogError("cannot read %s: %s" % (path, error))
    resets = []
    for number, text in enumerate(lines, start=1):
        fields = text.split()
        if not fields:
            continue
        try:
            if len(fields) != 4 or fields[0] != "reset" or fields[1] not in RESET_DOMAINS:
                raise ValueError
            start, end = float(fields[2]) * 1e-12 - tick0_s, float(fields[3]) * 1e-12 - tick0_s
        except ValueError:
            raise RunLogError("%s line %d: not 'reset DOMAIN FROM_PS TO_PS'" % (path, number))
        if end < start:
            raise RunLogError("%s line %d: reset ends before it starts" % (path, number))
        resets.append(DomainReset(LINK_DOWN_DOMAINS.get(fields[1], fields[1]), start, end, number))
    return resets


def scheduled_resets(case, tick):
    """Domain resets at the ticks of their slots, for runs without a log."""
    pulse = PULSED_RESET_CYCLES / CORE_CLOCK_HZ
    resets = []
    for slot, domain, hold in case.domain_resets():
        length = hold * 1e-6 if domain in HELD_DOMAINS else pulse
        resets.append(DomainReset(domain, slot * tick, slot * tick + length))
    for event in case.events_of("core_reset", "board_reset"):
        domain = "core" if event["type"] == "core_reset" else "board"
        resets.append(DomainReset(domain, event["sample"] * tick, event["sample"] * tick))
    return sorted(resets, key=lambda item: item.start)


def run_resets(case, folder, tick, tick0_s):
    """Resets of a run from its resets.log, or from the scenario when the run
    folder has no log and the scenario asks for nothing that needs one. Core
    and board resets of the log must match the scenario's, in order; those
    before slot 0 belong to power-up and are left out."""
    path = os.path.join(folder, RESETS_LOG)
    if not os.path.exists(path):
        if case.events_of("domain_reset"):
            raise RunLogError("%s is missing, and the scenario makes domain resets" % path)
        return scheduled_resets(case, tick), False
    resets = [reset for reset in read_resets(path, tick0_s)
              if reset.domain not in ("core", "board") or reset.start >= 0.0]
    for domain, kind in (("core", "core_reset"), ("board", "board_reset")):
        logged = [reset for reset in resets if reset.domain == domain]
        events = case.events_of(kind)
        if len(logged) != len(events):
            raise RunLogError("%s lists %d %s resets, the scenario makes %d" % (path, len(logged), domain,
                                                                                 len(events)))
    for _, domain, _ in case.domain_resets():
        wanted = sum(1 for item in case.domain_resets() if item[1] == domain)
        if sum(1 for reset in resets if reset.domain == domain) < wanted:
            raise RunLogError("%s lists fewer %s resets than the scenario makes" % (path, domain))
    return sorted(resets, key=lambda item: item.start), True


def core_reset_times(case, resets):
    """Times of the scenario's core and board resets, in event order, for
    the receive-side timeline."""
    times = {}
    for domain, kind in (("core", "core_reset"), ("board", "board_reset")):
        logged = [reset.start for reset in resets if reset.domain == domain]
        for event, time in zip(case.events_of(kind), logged):
            times[id(event)] = time
    return times


# ----------------------------------------------------------------------------
# host.log
# ----------------------------------------------------------------------------
@dataclass
class HostResponse:
    line: int
    kind: str
    time: float
    address: int = None
    count: int = 0
    status: int = 0


def read_host_log(path, tick0_s):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RunLogError("cannot read %s: %s" % (path, error))
    responses = []
    for number, text in enumerate(lines, start=1):
        fields = text.split()
        if not fields:
            continue
        try:
            if fields[0] == "write" and len(fields) == 5:
                responses.append(HostResponse(number, "write", float(fields[4]) * 1e-12 - tick0_s,
                                              int(fields[1], 16), int(fields[2]), int(fields[3])))
            elif fields[0] == "commit" and len(fields) == 2:
                responses.append(HostResponse(number, "commit", float(fields[1]) * 1e-12 - tick0_s))
            else:
                raise ValueError
        except ValueError:
            raise RunLogError("%s line %d: not 'write ADDRESS_HEX COUNT STATUS TIME_PS' or 'commit TIME_PS'"
                              % (path, number))
    return responses


@dataclass
class HostActions:
    """Register words the host wrote, as (time, byte address, value), and
    the times of its commits. responses holds every line of host.log, and
    request_words the words of the request that each write line answers,
    replays included, by its line number."""
    writes: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    refused: list = field(default_factory=list)
    responses: list = field(default_factory=list)
    request_words: dict = field(default_factory=dict)


def match_host_log(case, responses, tick, path=HOST_LOG):
    """Pairs the responses with the scenario's requests, in order. A response
    repeated for one request counts once. The words a response counts were
    executed, and the model takes them at the response time."""
    requests = case.host_requests()
    actions = HostActions(responses=list(responses))
    position = 0
    for number, (slot, kind, address, words) in enumerate(requests):
        if position >= len(responses):
            raise RunLogError("%s ends before the %s of slot %d%s" % (path, kind, slot,
                                                                       "" if address is None
                                                                       else " at 0x%04x" % address))
        response = responses[position]
        if response.kind != kind or (kind == "write" and response.address != address):
            raise RunLogError("%s line %d: %s, expected the %s of slot %d%s"
                              % (path, response.line, response.kind, kind, slot,
                                 "" if address is None else " at 0x%04x" % address))
        if kind == "write":
            actions.request_words[response.line] = words
            if not 0 <= response.count <= len(words):
                raise RunLogError("%s line %d: %d words executed of %d" % (path, response.line, response.count,
                                                                           len(words)))

            # A refused request executed the words before the refused one,
            # which a response counts. A count of the whole request with a
            # refusal can only be the request's own, so none was executed.
            executed = response.count
            if response.status != STATUS_DONE and response.count == len(words):
                executed = 0
            for offset in range(executed):
                actions.writes.append((response.time, address + 4 * offset, words[offset]))
            if executed < len(words):
                actions.refused.append((response, len(words)))
        else:
            actions.commits.append(response.time)
        position += 1

        # Replayed responses of the same request
        following = requests[number + 1] if number + 1 < len(requests) else None
        while position < len(responses) and responses[position].kind == kind \
                and responses[position].address == response.address \
                and (following is None or following[1:3] != (kind, address)
                     or responses[position].time < following[0] * tick):
            if kind == "write":
                actions.request_words[responses[position].line] = words
            position += 1
    if position < len(responses):
        raise RunLogError("%s line %d: no host request of the scenario left for it"
                          % (path, responses[position].line))
    return actions


def run_host_actions(case, folder, tick, tick0_s):
    path = os.path.join(folder, HOST_LOG)
    if not os.path.exists(path):
        if case.events_of("host"):
            raise RunLogError("%s is missing, and the scenario has host events" % path)
        return HostActions()
    return match_host_log(case, read_host_log(path, tick0_s), tick, path)


# ----------------------------------------------------------------------------
# Configuration registers and the two h banks
# ----------------------------------------------------------------------------
@dataclass
class Settings:
    """Settings of one configuration tag: reference beams, k, s, base weight
    set and the h table (CHANNELS, PORTS, 2) in force."""
    tag: int
    reference: tuple
    gain_shift: int
    table_shift: int
    weight_set: int
    table: np.ndarray

    def same_solver(self, other):
        return (self.reference, self.gain_shift, self.table_shift) == \
            (other.reference, other.gain_shift, other.table_shift) and np.array_equal(self.table, other.table)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class TableBanks:
    """The solver's two h banks. The host writes the bank not in force. At
    the first header after a commit the solver copies the bank in force into
    the other, before the host can write again, because writes are refused
    until a set of the new tag settles. A core reset returns the bank in
    force to 0 and clears neither bank."""

    def __init__(self):
        self.banks = np.zeros((2, TABLE_WORDS, 2), dtype=np.int64)
        self.in_force = 0
        self.last_header = 0

    def header(self, bank):
        if bank != self.last_header:
            self.banks[1 - bank] = self.banks[bank]
            self.last_header = bank

    def write(self, index, value):
        self.banks[1 - self.in_force, index] = (signed16(value >> 16), signed16(value))

    def commit(self):
        self.in_force ^= 1
        self.header(self.in_force)

    def core_reset(self):
        self.in_force = 0
        self.header(0)

    def table(self):
        return self.banks[self.in_force].reshape(CHANNELS, PORTS, 2).copy()


class Shadow:
    def __init__(self, reference):
        self.reset_reference = tuple(reference)
        self.reset()

    def reset(self):
        self.reference = self.reset_reference
        self.gain_shift = RESET_GAIN_SHIFT
        self.table_shift = RESET_TABLE_SHIFT
        self.weight_set = 0

    def write(self, address, value, banks):
        if address == REGISTER_REFERENCE_BEAMS:
            self.reference = (min(value & 0x7F, LAST_BEAM), min((value >> 8) & 0x7F, LAST_BEAM))
        elif address == REGISTER_SOLVER_GAIN:
            self.gain_shift, self.table_shift = value & 0xF, (value >> 8) & 0xF
        elif address == REGISTER_WEIGHT_SET:
            self.weight_set = value & 1
        elif REGISTER_H_TABLE <= address < REGISTER_H_TABLE + 4 * TABLE_WORDS:
            banks.write((address - REGISTER_H_TABLE) // 4, value)


# ----------------------------------------------------------------------------
# Configuration tags of the dumped integrations
# ----------------------------------------------------------------------------
@dataclass
class TagOutcome:
    good: bool
    expected: str
    settings: Settings


class ConfigurationTracker:
    """Follows the configuration tag from integration to integration. A
    commit takes effect at the first boundary or anchor after its response;
    one within the tolerance of an opening may take effect there or at the
    next, and the tracker then follows the tag of the dump. Commits armed
    before the same opening take effect once. A core or board reset returns
    the tag and the registers to their reset values and disarms a commit.

    A loop case is set up by the testbench itself: it writes SOLVER_GAIN,
    REFERENCE_BEAMS and the h table of the case and commits once tag 0 has
    settled after power-up, without a line in host.log. The first step of
    the tag from 0 that no logged commit explains is taken as that commit."""

    def __init__(self, reference, actions, reset_times, loop=None, tolerance_s=TOLERANCE_S):
        self.banks = TableBanks()
        self.shadow = Shadow(reference)
        self.tolerance = tolerance_s
        events = [(time, 0, "reset", None) for time in reset_times]
        events += [(time, 1, "write", (address, value)) for time, address, value in actions.writes]
        events += [(time, 2, "commit", None) for time in actions.commits]
        self.events = sorted(events, key=lambda item: item[:2])
        self.position = 0
        self.armed = False
        self.setup = loop is not None
        if loop is not None:
            self.shadow.reference = tuple(loop.reference)
            self.shadow.gain_shift = loop.gain_shift
            self.shadow.table_shift = loop.table_shift
            for index, pair in enumerate(np.asarray(loop.table).reshape(-1, 2)):
                self.banks.write(index, ((int(pair[0]) & 0xFFFF) << 16) | (int(pair[1]) & 0xFFFF))
        self.tag = 0
        self.settings = self.snapshot(0)

    def snapshot(self, tag):
        return Settings(tag, self.shadow.reference, self.shadow.gain_shift, self.shadow.table_shift,
                        self.shadow.weight_set, self.banks.table())

    def consume(self, until):
        """Takes every event before `until`."""
        while self.position < len(self.events) and self.events[self.position][0] < until:
            time, _, kind, data = self.events[self.position]
            self.position += 1
            if kind == "reset":
                self.shadow.reset()
                self.banks.core_reset()
                self.armed = False
                self.tag = 0
                self.settings = self.snapshot(0)
            elif kind == "write":
                self.shadow.write(data[0], data[1], self.banks)
            else:
                self.armed = True

    def near_commits(self, time):
        return [event for event in self.events[self.position:]
                if event[2] == "commit" and event[0] < time + self.tolerance]

    def observe(self, open_time, tag):
        """The outcome for a dump with configuration tag `tag` whose
        integration opened at `open_time`, in dump order."""
        self.consume(open_time - self.tolerance)
        certain = self.armed
        near = self.near_commits(open_time)
        allowed = {next_tag(self.tag)} if certain else {self.tag}
        if near and not certain:
            allowed.add(next_tag(self.tag))
        setup = self.setup and self.tag == 0 and not certain
        if setup:
            allowed.add(1)
        good = tag in allowed
        expected = " or ".join(str(value) for value in sorted(allowed))

        if tag != self.tag and tag != 0:
            # The commit took effect at this opening, with the writes before it
            self.consume(open_time + (self.tolerance if near and not certain else 0.0))
            if setup and not certain and not near:
                self.setup = False
            self.banks.commit()
            self.armed = False
        else:
            # A commit near the opening takes effect at the next one
            self.consume(open_time)
        if tag != self.tag:
            self.tag = tag
            self.settings = self.snapshot(tag)
        return TagOutcome(good, expected, self.settings)
