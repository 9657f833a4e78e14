# ============================================================================
# loop_case.py  Loop case array, samples, base weights and h table
# ============================================================================
import copy
import math
from dataclasses import dataclass, field

import numpy as np

CHANNELS = 4
BEAMS = 72
PORTS = 188
POLARIZATION_PORTS = 94
SET_WORDS = CHANNELS * BEAMS * PORTS
TABLE_WORDS = CHANNELS * PORTS
WEIGHT_SHIFT = 15
GAIN_ONE = 1 << 14

# Expected power of a reference beam, in LSB^2 of the 8-bit beam sample. An
# rms of 20 leaves the parts more than six standard deviations inside 8 bits
# even after a 3-dB drift.
BEAM_POWER = 400.0
SAMPLE_BLOCK = 1024
QUANTIZATION_POWER = 2.0 / 12.0

LOOP_DEFAULTS = {"drift": [], "source": {}, "gain_shift": 3}
BASE_SET1_CHOICES = ("rotated_reference",)
SOURCE_DEFAULTS = {"seed": 1, "source_power": 100.0, "noise_power": 300.0}
DRIFT_FIELDS = ("channel", "port", "gain_db_per_integration", "phase_deg_per_integration")


class LoopError(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def _integer(value, name, low, high):
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise LoopError("loop.%s must be an integer from %d to %d, got %r" % (name, low, high, value))
    return value


def _number(value, name, low, high):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not low <= value <= high:
        raise LoopError("loop.%s must be a number from %s to %s, got %r" % (name, low, high, value))
    return value


def complete_loop(loop, reference_x, reference_y):
    """The loop object with its defaults filled in, checked."""
    if not isinstance(loop, dict):
        raise LoopError("loop must be an object")
    unknown = set(loop) - {"weight_latency", "base_seed", "drift", "source", "gain_shift", "reference",
                          "base_set1"}
    if unknown:
        raise LoopError("unknown loop keys: %s" % ", ".join(sorted(unknown)))
    for key in ("weight_latency", "base_seed"):
        if key not in loop:
            raise LoopError("loop.%s is required" % key)
    full = copy.deepcopy(loop)
    for key, value in LOOP_DEFAULTS.items():
        full.setdefault(key, copy.deepcopy(value))
    full.setdefault("reference", [reference_x, reference_y])

    _integer(full["weight_latency"], "weight_latency", 0, 0xFFFF)
    _integer(full["base_seed"], "base_seed", 0, (1 << 63) - 1)
    _integer(full["gain_shift"], "gain_shift", 0, 15)
    reference = full["reference"]
    if not isinstance(reference, list) or len(reference) != 2:
        raise LoopError("loop.reference must be [x, y]")
    for value in reference:
        _integer(value, "reference", 0, BEAMS - 1)
    if reference[0] == reference[1]:
        raise LoopError("loop.reference names beam %d for both polarizations" % reference[0])
    if "base_set1" in full and full["base_set1"] not in BASE_SET1_CHOICES:
        raise LoopError("loop.base_set1 must be %s, got %r" % (" or ".join(BASE_SET1_CHOICES), full["base_set1"]))

    source = full["source"]
    if not isinstance(source, dict):
        raise LoopError("loop.source must be an object")
    unknown = set(source) - set(SOURCE_DEFAULTS)
    if unknown:
        raise LoopError("unknown loop.source keys: %s" % ", ".join(sorted(unknown)))
    for key, value in SOURCE_DEFAULTS.items():
        source.setdefault(key, value)
    _integer(source["seed"], "source.seed", 0, (1 << 63) - 1)
    _number(source["source_power"], "source.source_power", 0, 2000)
    _number(source["noise_power"], "source.noise_power", 1, 2000)

    if not isinstance(full["drift"], list):
        raise LoopError("loop.drift must be a list")
    for step in full["drift"]:
        if not isinstance(step, dict) or set(step) != set(DRIFT_FIELDS):
            raise LoopError("loop.drift entries need exactly %s" % ", ".join(DRIFT_FIELDS))
        _integer(step["channel"], "drift.channel", 0, CHANNELS - 1)
        _integer(step["port"], "drift.port", 0, PORTS - 1)
        _number(step["gain_db_per_integration"], "drift.gain_db_per_integration", -6, 6)
        _number(step["phase_deg_per_integration"], "drift.phase_deg_per_integration", -180, 180)
    return full


# ----------------------------------------------------------------------------
# Array and base weights
# ----------------------------------------------------------------------------
def polarization_of_port(port):
    return port // POLARIZATION_PORTS


def port_slice(polarization):
    return slice(polarization * POLARIZATION_PORTS, (polarization + 1) * POLARIZATION_PORTS)


def beam_polarizations(reference):
    """Polarization of every beam: the references their own, the others
    alternating X and Y from beam 0."""
    polarization = np.arange(BEAMS) % 2
    polarization[reference[0]] = 0
    polarization[reference[1]] = 1
    return polarization


def array_response(rng, channels=CHANNELS):
    """Complex response (channels, PORTS) with a Gaussian illumination taper."""
    radius = rng.uniform(0.0, 1.0, (channels, PORTS))
    amplitude = 0.3 + 0.7 * np.exp(-(radius / 0.6) ** 2)
    phase = rng.uniform(-math.pi, math.pi, (channels, PORTS))
    return amplitude * np.exp(1j * phase)


def beam_power(weights, response, source_power, noise_power):
    """Expected power of the beam formed with complex weights (..., PORTS)."""
    coherent = np.abs(np.sum(weights * response, axis=-1)) ** 2 * source_power
    noise = np.sum(np.abs(weights) ** 2, axis=-1) * (noise_power + QUANTIZATION_POWER)
    return (coherent + noise) / 2.0 ** (2 * WEIGHT_SHIFT) + QUANTIZATION_POWER


def reference_weights(response, source_power, noise_power):
    """Matched weights (channels, 2, PORTS) of the X and Y reference beams,
    scaled so that each beam has BEAM_POWER, as complex integers."""
    weights = np.zeros((response.shape[0], 2, PORTS), dtype=complex)
    for polarization in range(2):
        ports = port_slice(polarization)
        shape = np.conj(response[:, ports]) / np.abs(response[:, ports]).max(axis=1, keepdims=True)
        unit = np.zeros((response.shape[0], PORTS), dtype=complex)
        unit[:, ports] = shape
        power = beam_power(unit, response, source_power, noise_power) - QUANTIZATION_POWER
        scale = np.sqrt((BEAM_POWER - QUANTIZATION_POWER) / power)[:, None]
        weights[:, polarization] = np.round((unit * scale).real) + 1j * np.round((unit * scale).imag)
    return weights


def base_sets(settings, response):
    """Both base weight sets as int64 arrays (2, CHANNELS, BEAMS, PORTS, 2).
    The reference beams are the same in both sets, so one h table serves
    both. Every other beam has the taper of its polarization and a phase
    slope drawn per set. With base_set1 "rotated_reference", set 1 is set 0
    with the reference beams' weights multiplied by j."""
    source = settings["source"]
    reference = settings["reference"]
    matched = reference_weights(response, source["source_power"], source["noise_power"])
    polarization = beam_polarizations(reference)
    rng = np.random.default_rng([settings["base_seed"], 1])
    sets = np.zeros((2, CHANNELS, BEAMS, PORTS, 2), dtype=np.int64)
    for number in range(2):
        for channel in range(CHANNELS):
            for beam in range(BEAMS):
                pol = polarization[beam]
                if beam == reference[pol]:
                    weight = matched[channel, pol]
                else:
                    ports = port_slice(pol)
                    taper = np.abs(matched[channel, pol, ports])
                    weight = np.zeros(PORTS, dtype=complex)
                    weight[ports] = taper * np.exp(1j * rng.uniform(-math.pi, math.pi, POLARIZATION_PORTS))
                sets[number, channel, beam, :, 0] = np.round(weight.real)
                sets[number, channel, beam, :, 1] = np.round(weight.imag)

    # A rotation by j is exact on the rounded weights: (re, im) to (-im, re)
    if settings.get("base_set1") == "rotated_reference":
        sets[1] = sets[0]
        for beam in reference:
            sets[1, :, beam, :, 0] = -sets[0, :, beam, :, 1]
            sets[1, :, beam, :, 1] = sets[0, :, beam, :, 0]
    return sets


# ----------------------------------------------------------------------------
# h table
# ----------------------------------------------------------------------------
def expected_sums(weights, response, source_power, noise_power):
    """Expected correlation (channels, PORTS) and reference power (channels, 2)
    per sample, for reference weights (channels, 2, PORTS) of complex values.
    The element and beam rounding add 1/6 to the noise of every sample."""
    noise = noise_power + QUANTIZATION_POWER
    correlation = np.zeros(response.shape, dtype=complex)
    power = np.zeros((response.shape[0], 2))
    for polarization in range(2):
        ports = port_slice(polarization)
        w = weights[:, polarization]
        coherent = np.sum(w * response, axis=-1)
        correlation[:, ports] = (source_power * response[:, ports] * np.conj(coherent)[:, None]
                                 + noise * np.conj(w[:, ports])) / 2.0 ** WEIGHT_SHIFT
        power[:, polarization] = beam_power(w, response, source_power, noise_power)
    return correlation, power


def table_values(weights, response, source_power, noise_power):
    """Reference reciprocals P / C (channels, PORTS) for reference weights
    (channels, 2, PORTS) of complex values."""
    correlation, power = expected_sums(weights, response, source_power, noise_power)
    polarization = np.array([polarization_of_port(port) for port in range(PORTS)])
    return power[:, polarization] / correlation


def quantize_table(values):
    """Table words (..., 2) at value x 2^(14 - s) and the smallest shift s
    that keeps both parts in 16 bits."""
    peak = np.max(np.abs(np.concatenate([values.real.ravel(), values.imag.ravel()])))
    shift = 0
    while peak * 2.0 ** (14 - shift) > 32767.0:
        shift += 1
    if shift > 15:
        raise LoopError("h table needs a shift above 15")
    scaled = values * 2.0 ** (14 - shift)
    return np.stack([np.round(scaled.real), np.round(scaled.imag)], axis=-1).astype(np.int64), shift


def complex_weights(pairs):
    pairs = np.asarray(pairs)
    return pairs[..., 0] + 1j * pairs[..., 1]


def h_table(settings, response, base):
    """Host table (CHANNELS, PORTS, 2) and table shift s that give q = 1 for
    every undrifted element under the base weights."""
    source = settings["source"]
    reference = list(settings["reference"])
    weights = complex_weights(base[0][:, reference])
    values = table_values(weights, response, source["source_power"], source["noise_power"])
    return quantize_table(values)


# ----------------------------------------------------------------------------
# Element samples
# ----------------------------------------------------------------------------
def drift_gains(settings, slots, length):
    """Element gains (len(slots), CHANNELS, PORTS) at the given slots: each
    drift entry steps its element once every `length` slots from slot 0."""
    slots = np.asarray(slots, dtype=np.int64)
    gains = np.ones((len(slots), CHANNELS, PORTS), dtype=complex)
    steps = (slots // length).astype(float)
    for step in settings["drift"]:
        change = (10.0 ** (step["gain_db_per_integration"] * steps / 20.0)
                  * np.exp(1j * np.radians(step["phase_deg_per_integration"] * steps)))
        gains[:, step["channel"], step["port"]] *= change
    return gains


def quantize(values):
    """Complex values to 8-bit real and imaginary parts, rounded and clipped."""
    real = np.clip(np.rint(values.real), -128, 127).astype(np.int64)
    imag = np.clip(np.rint(values.imag), -128, 127).astype(np.int64)
    return real, imag


def element_samples(source, response, gains, first_slot, count):
    """Quantized element samples (count, channels, PORTS) of the slots from
    first_slot. Block k of SAMPLE_BLOCK slots draws from its own generator
    seeded with [seed, k], so any slot range can be made on its own. `gains`
    multiplies signal and noise alike and broadcasts to (count, channels,
    PORTS)."""
    channels = response.shape[0]
    first_block = first_slot // SAMPLE_BLOCK
    last_block = (first_slot + count - 1) // SAMPLE_BLOCK
    source_scale = math.sqrt(source["source_power"] / 2.0)
    noise_scale = math.sqrt(source["noise_power"] / 2.0)
    pieces = []
    for block in range(first_block, last_block + 1):
        rng = np.random.default_rng([source["seed"], block])
        signal = rng.standard_normal((2, SAMPLE_BLOCK, channels, 2), dtype=np.float32) * source_scale
        noise = rng.standard_normal((2, SAMPLE_BLOCK, channels, PORTS), dtype=np.float32) * noise_scale
        signal = np.repeat(signal[0] + 1j * signal[1], POLARIZATION_PORTS, axis=-1)
        pieces.append(signal * response[None].astype(np.complex64) + (noise[0] + 1j * noise[1]))
    values = np.concatenate(pieces, axis=0)
    start = first_slot - first_block * SAMPLE_BLOCK
    values = values[start:start + count] * gains
    return quantize(values)


# ----------------------------------------------------------------------------
# Beamformer rule
# ----------------------------------------------------------------------------
def round_shift_array(values, shift):
    """rnd(values 2^-shift), ties away from zero, on int64 arrays."""
    values = np.asarray(values, dtype=np.int64)
    magnitude = (np.abs(values) + (1 << (shift - 1))) >> shift
    return np.where(values < 0, -magnitude, magnitude)


def saturate_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def form_beams(weights, element_real, element_imag):
    """Beams (slots, beams) real and imaginary of one channel from weights
    (beams, PORTS, 2) and elements (slots, PORTS): sat_8(rnd(sum w x 2^-15)).
    Every product is below 2^23 and every sum below 2^31, so the double
    precision matrix products are exact."""
    w_real = np.asarray(weights[..., 0], dtype=np.float64).T
    w_imag = np.asarray(weights[..., 1], dtype=np.float64).T
    x_real = np.asarray(element_real, dtype=np.float64)
    x_imag = np.asarray(element_imag, dtype=np.float64)
    real = np.rint(x_real @ w_real - x_imag @ w_imag).astype(np.int64)
    imag = np.rint(x_real @ w_imag + x_imag @ w_real).astype(np.int64)
    return (saturate_array(round_shift_array(real, WEIGHT_SHIFT), 8),
            saturate_array(round_shift_array(imag, WEIGHT_SHIFT), 8))


def corrected_weights(base, corrections):
    """Corrected set sat_16(rnd(w corr 2^-14)) of a base set (CHANNELS, BEAMS,
    PORTS, 2) with corrections (CHANNELS, PORTS, 2), as int64 arrays."""
    base = np.asarray(base, dtype=np.int64)
    corrections = np.asarray(corrections, dtype=np.int64)[:, None]
    real = base[..., 0] * corrections[..., 0] - base[..., 1] * corrections[..., 1]
    imag = base[..., 0] * corrections[..., 1] + base[..., 1] * corrections[..., 0]
    return np.stack([saturate_array(round_shift_array(real, 14), 16),
                     saturate_array(round_shift_array(imag, 14), 16)], axis=-1)


# ----------------------------------------------------------------------------
# Packed words
# ----------------------------------------------------------------------------
def pack_pairs(values):
    """(..., 2) signed 16-bit pairs to words with the real part in 31:16."""
    values = np.asarray(values, dtype=np.int64)
    return ((values[..., 0] & 0xFFFF) << 16) | (values[..., 1] & 0xFFFF)


def unpack_pairs(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> 16) & 0xFFFF
    imag = words & 0xFFFF
    return np.stack([real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1)], axis=-1)


# ----------------------------------------------------------------------------
# Loop case
# ----------------------------------------------------------------------------
@dataclass
class LoopCase:
    settings: dict
    length: int
    response: np.ndarray = None
    base: np.ndarray = None
    table: np.ndarray = None
    table_shift: int = 0
    polarization: np.ndarray = field(default=None)

    def __post_init__(self):
        rng = np.random.default_rng([self.settings["base_seed"], 0])
        self.response = array_response(rng)
        self.base = base_sets(self.settings, self.response)
        self.table, self.table_shift = h_table(self.settings, self.response, self.base)
        self.polarization = beam_polarizations(self.settings["reference"])

    @property
    def reference(self):
        return tuple(self.settings["reference"])

    @property
    def gain_shift(self):
        return self.settings["gain_shift"]

    @property
    def weight_latency(self):
        return self.settings["weight_latency"]

    def elements(self, first_slot, count):
        """Quantized element samples (count, CHANNELS, PORTS) with the drift."""
        gains = drift_gains(self.settings, np.arange(first_slot, first_slot + count), self.length)
        return element_samples(self.settings["source"], self.response, gains, first_slot, count)

    def description(self):
        description = {"weight_latency": self.weight_latency, "gain_shift": self.gain_shift,
                       "table_shift": self.table_shift, "reference": list(self.reference),
                       "length": self.length}
        if "base_set1" in self.settings:
            description["base_set1"] = self.settings["base_set1"]
        return description
