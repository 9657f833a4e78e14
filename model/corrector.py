# ============================================================================
# corrector.py  Bit-exact weight correction
# ============================================================================
from .solver import complex_multiply, round_shift, saturate_complex


def corrected_weight(weight, correction):
    product = complex_multiply(weight, correction)
    return saturate_complex((round_shift(product[0], 14),
                             round_shift(product[1], 14)), 16)


def corrected_set(base_weights, corrections):
    """base_weights[c][beam][port], corrections[c][port] -> same shape."""
    return [[[corrected_weight(w, corrections[channel][port])
              for port, w in enumerate(beam_row)]
             for beam_row in channel_rows]
            for channel, channel_rows in enumerate(base_weights)]
