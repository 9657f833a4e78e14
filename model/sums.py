# ============================================================================
# sums.py  Integration sums over released samples
# ============================================================================
import numpy as np

from .covariance import correlator_products, covariance_products, covariance_sums, exact_matmul, pairs
from .dump import CHANNELS, COVARIANCE_WORDS, PORTS, STREAM_WORDS
from .lane import PAYLOAD_WORDS

ELEMENT_PORTS = PAYLOAD_WORDS["elem_a"]


def correlator_sums(element_real, element_imag, reference_real, reference_imag):
    """Correlations (ports, 2) of elements (samples, ports) against a reference
    beam (samples) and the reference power, summed over the samples."""
    e_real = np.asarray(element_real, dtype=np.int64)
    e_imag = np.asarray(element_imag, dtype=np.int64)
    ref_real = np.asarray(reference_real, dtype=np.int64)
    ref_imag = np.asarray(reference_imag, dtype=np.int64)
    correlations = np.zeros((e_real.shape[1], 2), dtype=np.int64)
    correlations[:, 0] = exact_matmul(e_real.T, ref_real) + exact_matmul(e_imag.T, ref_imag)
    correlations[:, 1] = exact_matmul(e_imag.T, ref_real) - exact_matmul(e_real.T, ref_imag)
    return correlations, int(ref_real @ ref_real + ref_imag @ ref_imag)


def integration_words(case, slots, reference=None):
    """Stream words (CHANNELS, STREAM_WORDS, 2) summed over releases whose
    beam, element A and element B slots are the rows of `slots`, with the
    reference beams of the case or the given (x, y)."""
    reference_x, reference_y = reference or (case.reference_x, case.reference_y)
    slots = np.asarray(slots, dtype=np.int64).reshape(-1, 3)
    beam_real, beam_imag = (part[slots[:, 0]] for part in case.parts["beam"])
    a_real, a_imag = (part[slots[:, 1]] for part in case.parts["elem_a"])
    b_real, b_imag = (part[slots[:, 2]] for part in case.parts["elem_b"])
    words = np.zeros((CHANNELS, STREAM_WORDS, 2), dtype=np.int64)

    for channel in range(CHANNELS):
        beams_real = beam_real[:, channel, :]
        beams_imag = beam_imag[:, channel, :]
        words[channel, :COVARIANCE_WORDS, 0], words[channel, :COVARIANCE_WORDS, 1] = \
            covariance_sums(beams_real, beams_imag)

        links = ((a_real, a_imag, reference_x), (b_real, b_imag, reference_y))
        for polarization, (element_real, element_imag, reference) in enumerate(links):
            correlations, power = correlator_sums(element_real[:, channel, :], element_imag[:, channel, :],
                                                  beams_real[:, reference], beams_imag[:, reference])
            column = COVARIANCE_WORDS + polarization * ELEMENT_PORTS
            words[channel, column:column + ELEMENT_PORTS] = correlations
            words[channel, COVARIANCE_WORDS + PORTS + polarization, 0] = power
    return words


class SpotWords:
    """Per-release products at a few stream positions, for fast set searches."""

    def __init__(self, case, positions, reference=None):
        self.case = case
        self.positions = list(positions)
        reference_x, reference_y = reference or (case.reference_x, case.reference_y)
        rows, columns = pairs(PAYLOAD_WORDS["beam"])
        self.plan = []
        for channel, word in self.positions:
            if word < COVARIANCE_WORDS:
                self.plan.append((channel, "pair", int(rows[word]), int(columns[word])))
            elif word < COVARIANCE_WORDS + PORTS:
                port = word - COVARIANCE_WORDS
                if port < ELEMENT_PORTS:
                    self.plan.append((channel, "elem_a", port, reference_x))
                else:
                    self.plan.append((channel, "elem_b", port - ELEMENT_PORTS, reference_y))
            else:
                reference = reference_x if word == STREAM_WORDS - 2 else reference_y
                self.plan.append((channel, "power", reference, reference))

    def products(self, slots):
        """(releases, positions, 2) products of each release at each position."""
        slots = np.asarray(slots, dtype=np.int64).reshape(-1, 3)
        result = np.zeros((len(slots), len(self.plan), 2), dtype=np.int64)
        beam_real, beam_imag = self.case.parts["beam"]
        for column, (channel, kind, first, second) in enumerate(self.plan):
            ref_real = beam_real[slots[:, 0], channel, second]
            ref_imag = beam_imag[slots[:, 0], channel, second]
            if kind in ("pair", "power"):
                row_real = beam_real[slots[:, 0], channel, first]
                row_imag = beam_imag[slots[:, 0], channel, first]
                product_real, product_imag = covariance_products(
                    np.stack([row_real, ref_real], axis=-1), np.stack([row_imag, ref_imag], axis=-1))
                result[:, column, 0] = product_real[:, 1]
                result[:, column, 1] = product_imag[:, 1]
            else:
                link_index = 1 if kind == "elem_a" else 2
                element_real, element_imag = self.case.parts[kind]
                e_real = element_real[slots[:, link_index], channel, first]
                e_imag = element_imag[slots[:, link_index], channel, first]
                product_real, product_imag = correlator_products(e_real[:, None], e_imag[:, None],
                                                                 ref_real, ref_imag)
                result[:, column, 0] = product_real[:, 0]
                result[:, column, 1] = product_imag[:, 0]
        return result
