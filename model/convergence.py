# ============================================================================
# convergence.py  Closed-loop solver tracking runs
# ============================================================================
"""Closed-loop runs of the integer solver against injected gain drift.

The correlator sums are drawn from their expectation for the current true
gains and applied weights, plus Gaussian estimation noise of the size that L
samples give. The solver and corrector arithmetic is the bit-exact model.
"""

import argparse
import math
import sys

import numpy as np

from . import solver
from .corrector import corrected_weight

PORTS = solver.PORTS_PER_POLARIZATION
LENGTH = 2963
MIXED_FRACTION = 0.13
NOISE_POWER = 300.0
SOURCE_POWER = 100.0
BEAM_RMS = 20.0
WEIGHT_SCALE = 1 << 14


# ----------------------------------------------------------------------------
# Array and host tables
# ----------------------------------------------------------------------------

def make_array(rng):
    radius = rng.uniform(0.0, 1.0, PORTS)
    amplitude = 0.3 + 0.7 * np.exp(-(radius / 0.6) ** 2)
    phase = rng.uniform(-math.pi, math.pi, PORTS)
    response = amplitude * np.exp(1j * phase)
    weights = np.conj(response) / np.abs(response).max()
    integer_weights = [(int(round(w.real * 0.9 * WEIGHT_SCALE)),
                        int(round(w.imag * 0.9 * WEIGHT_SCALE))) for w in weights]
    return response, integer_weights


def applied_weights(base, corrections, beam_scale):
    values = [corrected_weight(w, c) for w, c in zip(base, corrections)]
    return np.array([complex(v[0], v[1]) for v in values]) * beam_scale


def expectations(response, true_gain, weights):
    effective = weights * true_gain
    coherent = np.sum(effective * response)
    power = abs(coherent) ** 2 * SOURCE_POWER + np.sum(np.abs(effective) ** 2) * NOISE_POWER
    cross = true_gain * (response * SOURCE_POWER * np.conj(coherent)
                         + np.conj(effective) * NOISE_POWER)
    element_power = np.abs(true_gain) ** 2 * (np.abs(response) ** 2 * SOURCE_POWER + NOISE_POWER)
    return cross, power, element_power


def beam_scale_for(response, base):
    raw = np.array([complex(w[0], w[1]) for w in base])
    _, power, _ = expectations(response, np.ones(PORTS), raw)
    return BEAM_RMS / math.sqrt(power)


def host_h_table(response, base, beam_scale, h_error):
    weights = applied_weights(base, [(solver.GAIN_ONE, 0)] * PORTS, beam_scale)
    cross, power, _ = expectations(response, np.ones(PORTS), weights)
    h = power / cross * (1.0 - h_error)
    h_shift = 0
    while np.max(np.abs(np.concatenate([h.real, h.imag]))) * 2 ** (14 - h_shift) >= 32767:
        h_shift += 1
    scaled = h * 2 ** (14 - h_shift)
    return [(int(round(v.real)), int(round(v.imag))) for v in scaled], h_shift


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def draw_sums(rng, cross, power, element_power):
    sigma = np.sqrt(LENGTH * element_power * power / 2.0)
    real = np.rint(LENGTH * cross.real + rng.normal(0.0, 1.0, PORTS) * sigma)
    imag = np.rint(LENGTH * cross.imag + rng.normal(0.0, 1.0, PORTS) * sigma)
    total = int(round(LENGTH * power + rng.normal() * math.sqrt(LENGTH) * power))
    return [(int(r), int(i)) for r, i in zip(real, imag)], max(total, 1)


def tracking_error(true_gain, corrections, watched=None):
    applied = true_gain * np.array([complex(c[0], c[1]) for c in corrections]) / solver.GAIN_ONE
    relative = applied / np.mean(applied)
    amplitude = 20.0 * np.log10(np.abs(relative))
    phase = np.degrees(np.angle(relative))
    result = [math.sqrt(np.mean(amplitude ** 2)), math.sqrt(np.mean(phase ** 2)),
              abs(np.mean(applied))]
    if watched is not None:
        result += [float(np.mean(amplitude[watched])), float(np.mean(phase[watched]))]
    return result


def run(drift, integrations, gain_shift, seed, h_error=0.0, rescale=True, watched=None):
    rng = np.random.default_rng(seed)
    response, base = make_array(rng)
    beam_scale = beam_scale_for(response, base)
    h_table, h_shift = host_h_table(response, base, beam_scale, h_error)
    gains = [(solver.GAIN_ONE, 0)] * PORTS
    corrections = list(gains)
    previous_weights = applied_weights(base, corrections, beam_scale)
    history = []
    for index in range(integrations):
        true_gain = drift(index, rng)
        weights = applied_weights(base, corrections, beam_scale)
        cross_new, power_new, element_power = expectations(response, true_gain, weights)
        cross_old, power_old, _ = expectations(response, true_gain, previous_weights)
        cross = MIXED_FRACTION * cross_old + (1 - MIXED_FRACTION) * cross_new
        power = MIXED_FRACTION * power_old + (1 - MIXED_FRACTION) * power_new
        correlations, total_power = draw_sums(rng, cross, power, element_power)
        history.append(tracking_error(true_gain, corrections, watched))

        updated = [solver.gain_update(g, solver.gain_estimate(c, h, total_power, h_shift),
                                      gain_shift)
                   for c, h, g in zip(correlations, h_table, gains)]
        gains = solver.common_gain_rescale(updated) if rescale else updated
        previous_weights = weights
        corrections = [solver.correction(g, c) for g, c in zip(gains, corrections)]
    return history


# ----------------------------------------------------------------------------
# Drift cases
# ----------------------------------------------------------------------------

def stepped_ports(fraction, seed):
    return np.random.default_rng(seed + 1000).random(PORTS) < fraction


def step_drift(step_at, fraction, seed):
    chosen = stepped_ports(fraction, seed)
    step = 10 ** (1.0 / 20) * np.exp(1j * math.radians(10.0))

    def drift(index, rng):
        gain = np.ones(PORTS, dtype=complex)
        if index >= step_at:
            gain[chosen] = step
        return gain
    return drift


def ramp_drift(seed, per_integration_db, per_integration_degrees):
    picker = np.random.default_rng(seed + 2000)
    amplitude_rate = picker.uniform(-1, 1, PORTS) * per_integration_db
    phase_rate = picker.uniform(-1, 1, PORTS) * per_integration_degrees

    def drift(index, rng):
        return (10 ** (amplitude_rate * index / 20.0)
                * np.exp(1j * np.radians(phase_rate * index)))
    return drift


def fixed_drift():
    return lambda index, rng: np.ones(PORTS, dtype=complex)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(out):
    seed = 7
    lines = []
    lines.append("Step of +1 dB and +10 degrees on 10 % of the ports at integration 20, "
                 "10-ms integrations, one polarization of 94 ports. The residual is the "
                 "mean error of the stepped ports after correction, relative to the "
                 "mean of all ports, before the step and 1 to 64 integrations after it.")
    lines.append("")
    lines.append("| k | before | 1 | 2 | 4 | 8 | 16 | 32 | 64 |")
    lines.append("|---|---|---|---|---|---|---|---|---|")
    chosen = stepped_ports(0.1, seed)
    for gain_shift in (1, 2, 3, 4):
        history = run(step_drift(20, 0.1, seed), 90, gain_shift, seed, watched=chosen)
        cells = []
        for index in (19, 21, 22, 24, 28, 36, 52, 84):
            cells.append(f"{history[index][3]:+.2f} dB {history[index][4]:+.1f} deg")
        lines.append(f"| {gain_shift} | " + " | ".join(cells) + " |")
    lines.append("")
    lines.append("The rms error over all ports, the noise floor of the estimate, is listed "
                 "below for the same runs, 64 integrations after the step.")
    lines.append("")
    lines.append("| k | rms amplitude error | rms phase error |")
    lines.append("|---|---|---|")
    for gain_shift in (1, 2, 3, 4):
        history = run(step_drift(20, 0.1, seed), 90, gain_shift, seed)
        lines.append(f"| {gain_shift} | {history[84][0]:.3f} dB | {history[84][1]:.2f} deg |")
    lines.append("")
    lines.append("Ramp of up to 1 dB and 10 degrees per 1,000 integrations (10 s), "
                 "independent per port, 1,000 integrations.")
    lines.append("")
    lines.append("| k | rms error at 100 | at 500 | at 1,000 |")
    lines.append("|---|---|---|---|")
    for gain_shift in (1, 2, 3, 4):
        history = run(ramp_drift(seed, 0.001, 0.01), 1000, gain_shift, seed)
        cells = [f"{history[i][0]:.3f} dB / {history[i][1]:.2f} deg" for i in (99, 499, 999)]
        lines.append(f"| {gain_shift} | " + " | ".join(cells) + " |")
    lines.append("")
    lines.append("Common gain with an h table 1 % low, no drift, k = 3, 2,000 integrations "
                 "(20 s). The last column is the magnitude of the mean applied gain.")
    lines.append("")
    lines.append("| Rescaling | mean gain at 1 | at 200 | at 1,000 | at 2,000 |")
    lines.append("|---|---|---|---|---|")
    for rescale in (True, False):
        history = run(fixed_drift(), 2000, 3, seed, h_error=0.01, rescale=rescale)
        cells = [f"{history[i][2]:.4f}" for i in (0, 199, 999, 1999)]
        lines.append(f"| {'on' if rescale else 'off'} | " + " | ".join(cells) + " |")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="write the tables to this file")
    report(parser.parse_args().out)


if __name__ == "__main__":
    main()
