# ============================================================================
# weight_cases.py  Weight link unit cases and their expected frames
# ============================================================================
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.corrector import corrected_weight  # noqa: E402
from model.solver import complex_multiply, round_shift  # noqa: E402

CHANNELS = 4
BEAMS = 72
PORTS = 188
FRAMES = CHANNELS * BEAMS
SET_WORDS = FRAMES * PORTS
CORRECTIONS = CHANNELS * PORTS
SET_STRIDE = 1 << 16
CORRECTION_STRIDE = 1024
CORRECTION_SETS = 16
WARM_UP_US = 216.0


def pack16(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def pack18(value):
    return ((value[0] & 0x3FFFF) << 18) | (value[1] & 0x3FFFF)


def unpack16(word):
    real, imag = word >> 16, word & 0xFFFF
    return (real - (1 << 16) if real & 0x8000 else real,
            imag - (1 << 16) if imag & 0x8000 else imag)


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.base = [[(0, 0)] * SET_WORDS, [(0, 0)] * SET_WORDS]
        self.corrections = []
        self.script = []
        self.offers = {}
        self.keeps_up = True
        self.run_us = 2000.0
        self.transmit_starts = 1
        self.warm_ups = 1
        self.sdram_restarts = 0
        self.aborts = []
        self.ready_delay = 200
        self.cache = {}

    @property
    def limit_us(self):
        # Every transmit start, the first included, holds weight frames back
        # for 64 keep-alive frames
        return self.run_us + WARM_UP_US * self.transmit_starts

    def random_weight(self, limit):
        return (self.random.randint(-limit, limit), self.random.randint(-limit, limit))

    def random_correction(self):
        # Magnitude 0.5 to 1.5 in Q3.14, any phase
        while True:
            real = self.random.randint(-24576, 24576)
            imag = self.random.randint(-24576, 24576)
            if 8192 ** 2 <= real * real + imag * imag <= 24576 ** 2:
                return (real, imag)

    def add_corrections(self, values):
        self.corrections.append(values)
        return len(self.corrections) - 1

    def command(self, *fields):
        self.script.append(" ".join(str(field) for field in fields))

    def offer(self, weight_set, correction, outcome="whole", reset=None):
        tag = 0x100 * (len(self.offers) + 1) + self.random.randint(0, 255)
        self.offers[tag] = {"tag": tag, "weight_set": weight_set, "correction": correction,
                            "outcome": outcome}
        if reset is None:
            self.command("offer", tag, weight_set, correction)
        elif reset[0] == "abort":
            self.command("abort", reset[1], tag, weight_set, correction)
        else:
            self.reset(reset[0], reset[1], tag, weight_set, correction)
            if reset[0] == "tx":
                self.warm_ups += 1
            else:
                self.sdram_restarts += 1
        return tag

    def reset(self, domain, length_ns, tag=-1, weight_set=0, correction=0):
        self.command("reset", domain, length_ns, tag, weight_set, correction)
        if domain == "tx":
            self.transmit_starts += 1

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "base.hex"), "w") as f:
            words = ["00000000"] * (2 * SET_STRIDE)
            for weight_set in (0, 1):
                for index, value in enumerate(self.base[weight_set]):
                    words[weight_set * SET_STRIDE + index] = "%08x" % pack16(value)
            f.write("\n".join(words) + "\n")
        with open(os.path.join(directory, "corrections.hex"), "w") as f:
            words = ["000000000"] * (CORRECTION_SETS * CORRECTION_STRIDE)
            for number, values in enumerate(self.corrections):
                for index, value in enumerate(values):
                    words[number * CORRECTION_STRIDE + index] = "%09x" % pack18(value)
            f.write("\n".join(words) + "\n")
        with open(os.path.join(directory, "script.txt"), "w") as f:
            f.write("\n".join(self.script) + "\n")

    # ------------------------------------------------------------------------
    # Expected frames
    # ------------------------------------------------------------------------

    def expected_set(self, weight_set, correction):
        """Packed payload of every frame, [c * 72 + b][p], from the model."""
        key = (weight_set, correction)
        if key not in self.cache:
            base = self.base[weight_set]
            corrections = self.corrections[correction]
            frames = []
            for channel in range(CHANNELS):
                row = corrections[PORTS * channel:PORTS * (channel + 1)]
                for beam in range(BEAMS):
                    start = PORTS * BEAMS * channel + PORTS * beam
                    frames.append([pack16(corrected_weight(base[start + port], row[port]))
                                   for port in range(PORTS)])
            self.cache[key] = frames
        return self.cache[key]

    def statistics(self, weight_set, correction):
        """Parts that saturate and parts that round from an exact tie."""
        base = self.base[weight_set]
        corrections = self.corrections[correction]
        saturated = ties = 0
        for index, weight in enumerate(base):
            channel, port = index // (PORTS * BEAMS), index % PORTS
            product = complex_multiply(weight, corrections[PORTS * channel + port])
            for part in product:
                if not -32768 <= round_shift(part, 14) <= 32767:
                    saturated += 1
                if part & 0x3FFF == 0x2000:
                    ties += 1
        return saturated, ties


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_bases(case, limit=20000):
    for weight_set in (0, 1):
        case.base[weight_set] = [case.random_weight(limit) for _ in range(SET_WORDS)]


def random_corrections(case):
    return case.add_corrections([case.random_correction() for _ in range(CORRECTIONS)])


def whole(seed):
    """Two whole sets back to back, one from each base set."""
    case = Case("whole", seed)
    random_bases(case)
    first = random_corrections(case)
    second = random_corrections(case)
    case.command("gaps", 5, 3)
    case.command("wait_us", 12)
    case.offer(0, first)
    case.command("wait_take")
    case.offer(1, second)
    case.command("wait_sent")
    case.command("wait_sent")
    case.command("wait_us", 15)
    case.command("end")
    case.run_us = 1900
    return case


def saturate(seed):
    """Full-scale weights and corrections, and exact rounding ties."""
    case = Case("saturate", seed)
    random_bases(case)
    extremes = (-32768, -32767, 32767)
    weights = []
    for _ in range(SET_WORDS):
        kind = case.random.randrange(3)
        if kind == 0:
            weights.append((case.random.choice(extremes), case.random.choice(extremes)))
        elif kind == 1:
            weights.append((2 * case.random.randint(-16384, 16383) + 1, 0))
        else:
            weights.append(case.random_weight(32767))
    case.base[1] = weights
    corrections = []
    for _ in range(CORRECTIONS):
        kind = case.random.randrange(3)
        if kind == 0:
            corrections.append((case.random.choice((-131072, -131071, 131071)),
                                case.random.choice((-131072, -131071, 131071))))
        elif kind == 1:
            corrections.append((0x2000 * (2 * case.random.randint(-8, 7) + 1), 0))
        else:
            corrections.append((case.random.randint(-131072, 131071),
                                case.random.randint(-131072, 131071)))
    extreme = case.add_corrections(corrections)
    case.command("gaps", 5, 3)
    case.command("wait_us", 8)
    case.offer(1, extreme)
    case.command("wait_sent")
    case.command("wait_us", 12)
    case.command("end")
    case.run_us = 1000
    return case


def stall(seed):
    """A read port with frequent gaps and stalls of 2 us to 60 us."""
    case = Case("stall", seed)
    random_bases(case)
    corrections = random_corrections(case)
    case.keeps_up = False
    case.command("gaps", 30, 6)
    for word, cycles in ((3000, 200), (9000, 1500), (30000, 6000), (54000, 800)):
        case.command("stall", word, cycles)
    case.command("wait_us", 8)
    case.offer(0, corrections)
    case.command("wait_sent")
    case.command("wait_us", 12)
    case.command("end")
    case.run_us = 1400
    return case


def resets(seed, name, domain):
    """Sets cut in frame 41 and in the last frame, then a whole set, each
    offered in the first cycle after the reset that cut the one before."""
    case = Case(name, seed)
    random_bases(case)
    first = random_corrections(case)
    second = random_corrections(case)
    case.command("gaps", 5, 3)
    case.command("wait_us", 8)
    case.offer(0, first, outcome="cut")
    case.command("wait_index", 40)
    case.command("wait_us", 1.2)
    case.offer(1, second, outcome="cut", reset=(domain, 1500))
    case.command("wait_index", 286)
    case.command("wait_us", 1.5)
    case.offer(0, second, reset=(domain, 800))
    case.command("wait_sent")
    case.command("wait_us", 6)
    case.reset(domain, 500)
    case.command("wait_us", 12)
    case.command("end")
    case.run_us = 2200
    return case


def reset_sweep(seed):
    """Six resets, the domains taken in turn, each at a random point of a
    random frame of the set in flight, then a whole set."""
    case = Case("reset_sweep", seed)
    random_bases(case)
    corrections = [random_corrections(case) for _ in range(3)]
    case.command("gaps", 5, 3)
    case.command("wait_us", 8)
    case.offer(0, corrections[0], outcome="cut")
    for number in range(6):
        case.command("wait_index", case.random.randint(0, 286))
        case.command("wait_us", round(case.random.uniform(0.2, 2.6), 3))
        reset = (("tx", "sdram")[number % 2], case.random.randint(10, 2000))
        case.offer(case.random.randint(0, 1), corrections[number % 3],
                   outcome="cut" if number < 5 else "whole", reset=reset)
    case.command("wait_sent")
    case.command("wait_us", 12)
    case.command("end")
    case.run_us = 4500
    return case


def aborts(seed):
    """Solver-side handoff resets after an odd and after an even number of
    posted frames, each followed by a whole set, which must start in the
    buffer half after the last frame posted and go out in order."""
    case = Case("aborts", seed)
    random_bases(case)
    first = random_corrections(case)
    second = random_corrections(case)
    case.command("gaps", 5, 3)
    case.command("wait_us", 8)
    case.offer(0, first, outcome="cut")
    case.command("wait_index", 175)
    case.command("wait_us", 1.0)
    case.offer(1, second, reset=("abort", 10000))
    case.aborts.append("odd")
    case.command("wait_sent")
    case.command("wait_us", 10)
    case.offer(1, first, outcome="cut")
    case.command("wait_index", 100)
    case.command("wait_us", 1.0)
    case.offer(0, second, reset=("abort", 10000))
    case.aborts.append("even")
    case.command("wait_sent")
    case.command("wait_us", 12)
    case.command("end")
    case.run_us = 3000
    return case


def tx_reset(seed):
    return resets(seed, "tx_reset", "tx")


def sdram_reset(seed):
    return resets(seed, "sdram_reset", "sdram")


CASES = {
    "whole": whole,
    "saturate": saturate,
    "stall": stall,
    "tx_reset": tx_reset,
    "sdram_reset": sdram_reset,
    "reset_sweep": reset_sweep,
    "aborts": aborts,
}
