# ============================================================================
# scenario.py  Top-level scenarios, sample data and frames as sent
# ============================================================================
import copy
import json

import numpy as np

from .lane import LANES, LINKS, PAYLOAD_WORDS, lane_frames, recompute_crc, sample_words, split_words
from .loop_case import SAMPLE_BLOCK, LoopCase, LoopError, complete_loop, form_beams

BIT_RATE = 560.0e6
FEMTOSECONDS_PER_BIT = 1.0e15 / BIT_RATE
MAX_LAG_NS = 10000
MAX_SKEW_BITS = 32

# Control word bits
CONTROL_STALL_MASK = 0xFFFF
CONTROL_SKIP = 1 << 16
CONTROL_STOPPED = 1 << 17
CONTROL_STOP_MID_FRAME = 1 << 18

# Event word bits. Bit 1 held the Ethernet reset over a range of slots and
# is no longer written.
EVENT_CORE_RESET = 1 << 0
EVENT_RX_RESET = {"beam": 1 << 2, "elem_a": 1 << 3, "elem_b": 1 << 4}
EVENT_BOARD_RESET = 1 << 5
EVENT_DOMAIN_RESET = {"solver": 1 << 6, "sdram": 1 << 7, "tx_link": 1 << 8, "eth_rx": 1 << 9, "eth_tx": 1 << 10}
HELD_DOMAINS = ("solver", "sdram", "tx_link")
MAX_HOLD_US = 100000

# Host registers that a scenario may write. The model keeps L, the weight
# latency, CONTROL and the network settings fixed, so writes to them are
# refused here.
REGISTER_REFERENCE_BEAMS = 0x0024
REGISTER_SOLVER_GAIN = 0x0028
REGISTER_WEIGHT_SET = 0x002C
REGISTER_H_TABLE = 0x1000
H_TABLE_WORDS = 752
HOST_REGISTERS = (REGISTER_REFERENCE_BEAMS, REGISTER_SOLVER_GAIN, REGISTER_WEIGHT_SET)
REQUEST_WORDS = 64

DEFAULTS = {
    "first_sample": 1000,
    "seed": 1,
    "length": 300,
    "reference_x": 0,
    "reference_y": 1,
    "beam_lag_ns": 1000,
    "relock_slots": 200,
}
PPM_KEYS = ("beam", "elem_a", "elem_b", "sample_clock", "board", "rxc")
ELEMENT_LINKS = ("elem_a", "elem_b")

EVENT_FIELDS = {
    "crc_error": {"link": None, "sample": None, "lane": None, "word": 0, "bit": 0},
    "sample_number_error": {"link": None, "sample": None, "value": None,
                            "lanes": [0, 1, 2, 3], "fix_crc": False},
    "stall": {"link": None, "sample": None, "words": None},
    "skip": {"link": None, "sample": None, "frames": 1},
    "clock_stop": {"link": None, "from_sample": None, "to_sample": None, "mid_frame": False},
    "step": {"link": None, "sample": None, "delta": None},
    "core_reset": {"sample": None},
    "eth_reset": {"from_sample": None},
    "rx_reset": {"link": None, "sample": None},
    "board_reset": {"sample": None},
    "sync_error": {"link": None, "sample": None, "lane": None, "bit": None},
    "domain_reset": {"domain": None, "sample": None, "hold_us": 0},
    "host": {"sample": None, "writes": [], "commit": False},
}


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------------------
# Loading and defaults
# ----------------------------------------------------------------------------
def _integer(value, name, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        raise ScenarioError("%s must be an integer, got %r" % (name, value))
    if low is not None and value < low or high is not None and value > high:
        raise ScenarioError("%s = %d out of range %s..%s" % (name, value, low, high))
    return value


def _number(value, name, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ScenarioError("%s must be a number, got %r" % (name, value))
    if low is not None and value < low or high is not None and value > high:
        raise ScenarioError("%s = %s out of range %s..%s" % (name, value, low, high))
    return value


def complete(scenario):
    """The scenario with every default filled in, checked."""
    if not isinstance(scenario, dict):
        raise ScenarioError("a scenario is a JSON object")
    known = set(DEFAULTS) | {"samples", "ppm", "skew_bits", "element_lag_ns", "events", "loop"}
    unknown = set(scenario) - known
    if unknown:
        raise ScenarioError("unknown keys: %s" % ", ".join(sorted(unknown)))
    if "samples" not in scenario:
        raise ScenarioError("samples is required")
    full = copy.deepcopy(scenario)
    for key, value in DEFAULTS.items():
        full.setdefault(key, value)

    samples = _integer(full["samples"], "samples", 1, 1 << 24)
    _integer(full["first_sample"], "first_sample", 0, 0xFFFFFFFF)
    _integer(full["seed"], "seed", 0)
    _integer(full["length"], "length", 2, 1 << 20)
    _integer(full["reference_x"], "reference_x", 0, PAYLOAD_WORDS["beam"] - 1)
    _integer(full["reference_y"], "reference_y", 0, PAYLOAD_WORDS["beam"] - 1)
    _number(full["beam_lag_ns"], "beam_lag_ns", 0, MAX_LAG_NS)
    _integer(full["relock_slots"], "relock_slots", 1)

    # Element lags count from the tick, as the beam lag does, so a beam link
    # 0 to 10 us behind each element link also keeps A and B within 10 us.
    lags = full.get("element_lag_ns", {})
    if not isinstance(lags, dict):
        raise ScenarioError("element_lag_ns must map elem_a and elem_b to numbers")
    for key in set(lags) - set(ELEMENT_LINKS):
        raise ScenarioError("unknown element_lag_ns key %s" % key)
    lags = {link: _number(lags.get(link, 0), "element_lag_ns." + link, 0, MAX_LAG_NS) for link in ELEMENT_LINKS}
    for link in ELEMENT_LINKS:
        behind = full["beam_lag_ns"] - lags[link]
        if not 0 <= behind <= MAX_LAG_NS:
            raise ScenarioError("beam_lag_ns = %g puts the beam link %g ns behind %s, outside 0 to %d ns"
                                % (full["beam_lag_ns"], behind, link, MAX_LAG_NS))
    full["element_lag_ns"] = lags

    ppm = dict(full.get("ppm", {}))
    for key in set(ppm) - set(PPM_KEYS):
        raise ScenarioError("unknown ppm key %s" % key)
    for key in PPM_KEYS:
        ppm[key] = _number(ppm.get(key, 0), "ppm." + key, -1000, 1000)
    full["ppm"] = ppm

    skew = dict(full.get("skew_bits", {}))
    for key in set(skew) - set(LINKS):
        raise ScenarioError("unknown skew_bits key %s" % key)
    for link in LINKS:
        values = skew.get(link, [0, 0, 0, 0])
        if not isinstance(values, list) or len(values) != LANES:
            raise ScenarioError("skew_bits.%s must list %d numbers" % (link, LANES))
        skew[link] = [_number(value, "skew_bits." + link, 0, MAX_SKEW_BITS) for value in values]
    full["skew_bits"] = skew

    events = full.get("events", [])
    if not isinstance(events, list):
        raise ScenarioError("events must be a list")
    full["events"] = [_complete_event(event, samples) for event in events]
    seen = set()
    for event in full["events"]:
        if event["type"] == "domain_reset":
            key = (event["domain"], event["sample"])
            if key in seen:
                raise ScenarioError("two %s resets in slot %d" % key)
            seen.add(key)

    # A loop case sets the reference beams by register, and the build takes
    # the same beams as its reset values
    if "loop" in full:
        try:
            full["loop"] = complete_loop(full["loop"], full["reference_x"], full["reference_y"])
        except LoopError as error:
            raise ScenarioError(str(error))
        reference = full["loop"]["reference"]
        for key, value in zip(("reference_x", "reference_y"), reference):
            if key in scenario and scenario[key] != value:
                raise ScenarioError("%s = %d differs from loop.reference" % (key, scenario[key]))
            full[key] = value
        if any(event["type"] == "step" for event in full["events"]):
            raise ScenarioError("a loop case takes no step events")
    return full


def _complete_event(event, samples):
    if not isinstance(event, dict) or event.get("type") not in EVENT_FIELDS:
        raise ScenarioError("event %r has no known type" % (event,))
    fields = EVENT_FIELDS[event["type"]]
    if event["type"] == "eth_reset" and "to_sample" in event:
        raise ScenarioError("eth_reset takes no to_sample: it resets the Ethernet transmit domain for "
                            "1,023 core cycles from its from_sample")
    unknown = set(event) - set(fields) - {"type"}
    if unknown:
        raise ScenarioError("%s event: unknown fields %s" % (event["type"], ", ".join(sorted(unknown))))
    full = {"type": event["type"]}
    for name, default in fields.items():
        if name not in event:
            if default is None:
                raise ScenarioError("%s event needs %s" % (event["type"], name))
            full[name] = copy.deepcopy(default)
        else:
            full[name] = event[name]
    name = event["type"]

    if "link" in full:
        allowed = LINKS + ("all",) if name == "step" else LINKS
        if full["link"] not in allowed:
            raise ScenarioError("%s event: link %r" % (name, full["link"]))
    for key in ("sample", "from_sample", "to_sample"):
        if key in full:
            _integer(full[key], "%s.%s" % (name, key), 0, samples - 1)
    if "to_sample" in full and full["to_sample"] < full["from_sample"]:
        raise ScenarioError("%s event ends before it starts" % name)
    if name == "crc_error":
        _integer(full["lane"], "crc_error.lane", 0, LANES - 1)
        _integer(full["word"], "crc_error.word", 0, PAYLOAD_WORDS[full["link"]] - 1)
        _integer(full["bit"], "crc_error.bit", 0, 15)
    if name == "sample_number_error":
        _integer(full["value"], "sample_number_error.value", 0, 0xFFFFFFFF)
        if not isinstance(full["lanes"], list) or not full["lanes"]:
            raise ScenarioError("sample_number_error needs a list of lanes")
        for lane in full["lanes"]:
            _integer(lane, "sample_number_error.lanes", 0, LANES - 1)
        if not isinstance(full["fix_crc"], bool):
            raise ScenarioError("sample_number_error.fix_crc must be true or false")
    if name == "stall":
        _integer(full["words"], "stall.words", 0, CONTROL_STALL_MASK)
    if name == "skip":
        _integer(full["frames"], "skip.frames", 1, samples - full["sample"])
    if name == "step":
        _integer(full["delta"], "step.delta", -(1 << 31), (1 << 31) - 1)
    if name == "clock_stop" and not isinstance(full["mid_frame"], bool):
        raise ScenarioError("clock_stop.mid_frame must be true or false")
    if name == "sync_error":
        _integer(full["lane"], "sync_error.lane", 0, LANES - 1)
        _integer(full["bit"], "sync_error.bit", 0, 15)
    if name == "domain_reset":
        if full["domain"] not in EVENT_DOMAIN_RESET:
            raise ScenarioError("domain_reset: domain %r, expected one of %s"
                                % (full["domain"], ", ".join(EVENT_DOMAIN_RESET)))
        low = 0 if full["domain"] not in HELD_DOMAINS else 1e-3
        if full["domain"] in HELD_DOMAINS and "hold_us" not in event:
            raise ScenarioError("domain_reset of %s needs hold_us" % full["domain"])
        _number(full["hold_us"], "domain_reset.hold_us", low, MAX_HOLD_US)
    if name == "host":
        _host_event(full)
    return full


def _host_event(event):
    writes = event["writes"]
    if not isinstance(writes, list):
        raise ScenarioError("host.writes must be a list")
    if not isinstance(event["commit"], bool):
        raise ScenarioError("host.commit must be true or false")
    if not writes and not event["commit"]:
        raise ScenarioError("host event in slot %d neither writes nor commits" % event["sample"])
    for write in writes:
        if not isinstance(write, dict) or set(write) != {"address", "words"}:
            raise ScenarioError("host.writes entries need exactly address and words")
        address = _integer(write["address"], "host.address", 0, 0xFFFC)
        if address % 4:
            raise ScenarioError("host.address 0x%04x is not a word address" % address)
        words = write["words"]
        if not isinstance(words, list) or not words:
            raise ScenarioError("host write at 0x%04x needs a list of words" % address)
        for word in words:
            _integer(word, "host.words", 0, 0xFFFFFFFF)
        for target in range(address, address + 4 * len(words), 4):
            if target not in HOST_REGISTERS and not \
                    REGISTER_H_TABLE <= target < REGISTER_H_TABLE + 4 * H_TABLE_WORDS:
                raise ScenarioError("host write to 0x%04x: the model follows writes to REFERENCE_BEAMS, "
                                    "SOLVER_GAIN, WEIGHT_SET and H_TABLE only" % target)


def load(path):
    try:
        with open(path) as handle:
            scenario = json.load(handle)
    except (OSError, ValueError) as error:
        raise ScenarioError("cannot read %s: %s" % (path, error))
    return complete(scenario)


# ----------------------------------------------------------------------------
# Case: everything the model derives from a scenario
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, scenario):
        self.scenario = complete(scenario)
        self.slots = self.scenario["samples"]
        self.length = self.scenario["length"]
        self.first_sample = self.scenario["first_sample"]
        self.reference_x = self.scenario["reference_x"]
        self.reference_y = self.scenario["reference_y"]
        self.events = self.scenario["events"]
        self.loop = LoopCase(self.scenario["loop"], self.length) if "loop" in self.scenario else None
        self.data = self._sample_data() if self.loop is None else self._loop_data()
        self.numbers = {link: self._sender_numbers(link) for link in LINKS}
        self.frames = {link: self._frames(link) for link in LINKS}
        self.control = {link: self._control(link) for link in LINKS}
        self.event_words = self._event_words()
        self.parts = {link: split_words(self.data[link]) for link in LINKS}

    def events_of(self, *types):
        return [event for event in self.events if event["type"] in types]

    def _sample_data(self):
        # Beam first, then element links A and B, each as (slot, lane, word, re/im)
        generator = np.random.default_rng(self.scenario["seed"])
        data = {}
        for link in LINKS:
            values = generator.integers(-128, 128, size=(self.slots, LANES, PAYLOAD_WORDS[link], 2))
            data[link] = sample_words(values[..., 0], values[..., 1])
        return data

    def _loop_data(self):
        # Elements from the loop's source and array, and beams formed with base
        # set 0 uncorrected, which the testbench replaces with those it forms
        ports = PAYLOAD_WORDS["elem_a"]
        data = {link: np.zeros((self.slots, LANES, PAYLOAD_WORDS[link]), dtype=np.uint16) for link in LINKS}
        for first in range(0, self.slots, SAMPLE_BLOCK):
            count = min(SAMPLE_BLOCK, self.slots - first)
            real, imag = self.loop.elements(first, count)
            rows = slice(first, first + count)
            data["elem_a"][rows] = sample_words(real[..., :ports], imag[..., :ports])
            data["elem_b"][rows] = sample_words(real[..., ports:], imag[..., ports:])
            for channel in range(LANES):
                beam_real, beam_imag = form_beams(self.loop.base[0, channel], real[:, channel], imag[:, channel])
                data["beam"][rows, channel] = sample_words(beam_real, beam_imag)
        return data

    def replace_frames(self, link, frames):
        """Takes the frames (slots, LANES, N + 4) of one link that were sent in
        place of the generated ones, such as the beams that the testbench
        formed in a loop case."""
        frames = np.asarray(frames).astype(np.uint16)
        expected = (self.slots, LANES, PAYLOAD_WORDS[link] + 4)
        if frames.shape != expected:
            raise ScenarioError("%s frames of shape %s, expected %s" % (link, frames.shape, expected))
        self.frames[link] = frames
        self.data[link] = frames[..., 3:-1]
        self.parts[link] = split_words(self.data[link])

    def replace_beams(self, frames):
        self.replace_frames("beam", frames)

    def _sender_numbers(self, link):
        offset = np.zeros(self.slots, dtype=np.int64)
        for event in self.events_of("step"):
            if event["link"] in (link, "all"):
                offset[event["sample"]:] += event["delta"]
        slots = np.arange(self.slots, dtype=np.int64)
        return (self.first_sample + slots + offset) & 0xFFFFFFFF

    def _frames(self, link):
        return self.link_events(link, lane_frames(self.numbers[link], self.data[link]))

    def link_events(self, link, frames):
        """Frames of one link with the scenario's frame errors applied."""
        frames = np.array(frames, dtype=np.uint16)
        for event in self.events:
            if event.get("link") != link:
                continue
            if event["type"] == "crc_error":
                frames[event["sample"], event["lane"], 3 + event["word"]] ^= np.uint16(1 << event["bit"])
            elif event["type"] == "sync_error":
                frames[event["sample"], event["lane"], 0] ^= np.uint16(1 << event["bit"])
            elif event["type"] == "sample_number_error":
                slot = event["sample"]
                for lane in event["lanes"]:
                    frames[slot, lane, 1] = (event["value"] >> 16) & 0xFFFF
                    frames[slot, lane, 2] = event["value"] & 0xFFFF
                    if event["fix_crc"]:
                        frames[slot, lane] = recompute_crc(frames[slot, lane])
        return frames

    def _control(self, link):
        control = np.zeros(self.slots, dtype=np.uint32)
        for event in self.events:
            if event.get("link") != link:
                continue
            if event["type"] == "stall":
                stall = int(control[event["sample"]] & CONTROL_STALL_MASK) + event["words"]
                control[event["sample"]] = (control[event["sample"]] & ~np.uint32(CONTROL_STALL_MASK)) \
                    | min(stall, CONTROL_STALL_MASK)
            elif event["type"] == "skip":
                control[event["sample"]:event["sample"] + event["frames"]] |= CONTROL_SKIP
            elif event["type"] == "clock_stop":
                first, last = event["from_sample"], event["to_sample"]
                control[first:last + 1] |= CONTROL_STOPPED
                if event["mid_frame"]:
                    control[first] = (control[first] & ~np.uint32(CONTROL_STOPPED)) | CONTROL_STOP_MID_FRAME
        return control

    def _event_words(self):
        words = np.zeros(self.slots, dtype=np.uint32)
        for event in self.events:
            kind = event["type"]
            if kind == "core_reset":
                words[event["sample"]] |= EVENT_CORE_RESET
            elif kind == "eth_reset":
                words[event["from_sample"]] |= EVENT_DOMAIN_RESET["eth_tx"]
            elif kind == "rx_reset":
                words[event["sample"]] |= EVENT_RX_RESET[event["link"]]
            elif kind == "board_reset":
                words[event["sample"]] |= EVENT_BOARD_RESET
            elif kind == "domain_reset":
                words[event["sample"]] |= EVENT_DOMAIN_RESET[event["domain"]]
        return words

    def domain_resets(self):
        """(slot, domain, hold in us) of every domain reset the testbench
        makes from the event words, eth_reset events included."""
        resets = [(event["from_sample"], "eth_tx", 0) for event in self.events_of("eth_reset")]
        resets += [(event["sample"], event["domain"],
                    event["hold_us"] if event["domain"] in HELD_DOMAINS else 0)
                   for event in self.events_of("domain_reset")]
        return sorted(resets, key=lambda item: item[0])

    def host_requests(self):
        """Bridge requests of the host events in order, as (slot, kind,
        address, words): register writes of at most 64 words, then the
        commit."""
        requests = []
        for event in sorted(self.events_of("host"), key=lambda item: item["sample"]):
            for write in event["writes"]:
                words = write["words"]
                for first in range(0, len(words), REQUEST_WORDS):
                    requests.append((event["sample"], "write", write["address"] + 4 * first,
                                     words[first:first + REQUEST_WORDS]))
            if event["commit"]:
                requests.append((event["sample"], "commit", None, None))
        return requests

    def plusargs(self):
        def text(value):
            return str(int(value)) if float(value).is_integer() else repr(float(value))

        ppm = self.scenario["ppm"]
        arguments = ["+samples=%d" % self.slots,
                     "+lag_ps=%s" % text(self.scenario["beam_lag_ns"] * 1000),
                     "+ppm_beam=%s" % text(ppm["beam"]),
                     "+ppm_elem_a=%s" % text(ppm["elem_a"]),
                     "+ppm_elem_b=%s" % text(ppm["elem_b"]),
                     "+ppm_sample=%s" % text(ppm["sample_clock"]),
                     "+ppm_board=%s" % text(ppm["board"]),
                     "+ppm_rxc=%s" % text(ppm["rxc"])]
        # Element lags go out only when set, so that earlier stimulus is unchanged
        for link in ELEMENT_LINKS:
            if self.scenario["element_lag_ns"][link]:
                arguments.append("+lag_%s_ps=%s" % (link, text(self.scenario["element_lag_ns"][link] * 1000)))
        for link in LINKS:
            for lane, bits in enumerate(self.scenario["skew_bits"][link]):
                arguments.append("+skew_%s_%d_fs=%d" % (link, lane, round(bits * FEMTOSECONDS_PER_BIT)))
        return " ".join(arguments)
