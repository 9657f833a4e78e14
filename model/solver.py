# ============================================================================
# solver.py  Bit-exact gain solver arithmetic
# ============================================================================
"""Integer model of the gain solver, specification section 10.2.

Complex values are (real, imaginary) pairs of Python integers, because the
intermediate products are wider than 64 bits.
"""

PORTS_PER_POLARIZATION = 94
GAIN_ONE = 1 << 14


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def round_shift(value, shift):
    if shift <= 0:
        return value << (-shift)
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def round_divide(numerator, denominator):
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def saturate_complex(value, bits):
    return (saturate(value[0], bits), saturate(value[1], bits))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ----------------------------------------------------------------------------
# Solver steps
# ----------------------------------------------------------------------------

def power_reciprocal(power):
    leading_zeros = 32 - power.bit_length()
    mantissa = (power << leading_zeros) >> 15
    return ((1 << 34) - 1) // mantissa, leading_zeros


def gain_estimate(correlation, h, power, h_shift):
    reciprocal, leading_zeros = power_reciprocal(power)
    product = complex_multiply(correlation, h)
    shift = 49 - leading_zeros - h_shift
    return saturate_complex((round_shift(product[0] * reciprocal, shift),
                             round_shift(product[1] * reciprocal, shift)), 18)


def gain_update(gain, estimate, gain_shift):
    step = (round_shift(estimate[0] - gain[0], gain_shift),
            round_shift(estimate[1] - gain[1], gain_shift))
    return saturate_complex((gain[0] + step[0], gain[1] + step[1]), 18)


def common_gain_rescale(gains):
    total = (sum(g[0] for g in gains), sum(g[1] for g in gains))
    magnitude = total[0] * total[0] + total[1] * total[1]
    if magnitude == 0:
        return list(gains)
    scale_numerator = len(gains) << 28
    factor = saturate_complex(
        (round_divide(scale_numerator * total[0], magnitude),
         round_divide(-scale_numerator * total[1], magnitude)), 18)
    result = []
    for gain in gains:
        product = complex_multiply(gain, factor)
        result.append(saturate_complex((round_shift(product[0], 14),
                                        round_shift(product[1], 14)), 18))
    return result


def correction(gain, previous):
    magnitude = gain[0] * gain[0] + gain[1] * gain[1]
    if magnitude == 0:
        return previous
    return saturate_complex((round_divide(gain[0] << 28, magnitude),
                             round_divide(-(gain[1] << 28), magnitude)), 18)


# ----------------------------------------------------------------------------
# One integration
# ----------------------------------------------------------------------------

def solve_polarization(correlations, h_table, power, gains, corrections,
                       gain_shift, h_shift):
    """Update one channel and polarization; returns (gains, corrections)."""
    if power == 0:
        return list(gains), list(corrections)
    updated = [gain_update(g, gain_estimate(c, h, power, h_shift), gain_shift)
               for c, h, g in zip(correlations, h_table, gains)]
    rescaled = common_gain_rescale(updated)
    new_corrections = [correction(g, previous)
                       for g, previous in zip(rescaled, corrections)]
    return rescaled, new_corrections


def solve_integration(correlations, powers, h_table, state, gain_shift,
                      h_shift):
    """correlations[c][port], powers[c][pol], h_table[c][port] as complex
    integer pairs; state holds 'gains' and 'corrections' lists of the same
    shape. Returns the new state; the old one is left unchanged, as the
    solver commits a set only when it is whole."""
    gains = [list(row) for row in state["gains"]]
    corrections = [list(row) for row in state["corrections"]]
    for channel in range(len(correlations)):
        for polarization in range(2):
            ports = slice(polarization * PORTS_PER_POLARIZATION,
                          (polarization + 1) * PORTS_PER_POLARIZATION)
            new_gains, new_corrections = solve_polarization(
                correlations[channel][ports], h_table[channel][ports],
                powers[channel][polarization], gains[channel][ports],
                corrections[channel][ports], gain_shift, h_shift)
            gains[channel][ports] = new_gains
            corrections[channel][ports] = new_corrections
    return {"gains": gains, "corrections": corrections}


def initial_state(channels=4, ports=2 * PORTS_PER_POLARIZATION):
    one = (GAIN_ONE, 0)
    return {"gains": [[one] * ports for _ in range(channels)],
            "corrections": [[one] * ports for _ in range(channels)]}
