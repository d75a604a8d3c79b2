"""Bit-exact model of the capture and feedback records and the correlation engine."""

from typing import Optional

from model.dessiatine_model import pack_complex, sat16, signed, split_capture_word, unpack_complex

RECORD_LENGTH = 2048
ACCUMULATOR_BITS = 48


# CAPTURE AND FEEDBACK RECORDS

def capture_record(capture, start):
    """The 2,048 capture words of a capture whose word 0 is line start."""
    record = capture[start:start + RECORD_LENGTH]
    if len(record) != RECORD_LENGTH:
        raise ValueError("stim ends before the capture record is complete")
    return record


def feedback_samples(words):
    """Unpack 1,024 feedback words into 2,048 complex samples."""
    samples = []
    for word in words:
        samples.append(unpack_complex(word))
        samples.append(unpack_complex(word >> 32))
    return samples


def feedback_words(samples):
    return [pack_complex(samples[2 * w]) | pack_complex(samples[2 * w + 1]) << 32
            for w in range(len(samples) // 2)]


# CORRELATION ENGINE

def basis_index(branch, order, tap, taps):
    """branch 1 or 2, order 1 or 3."""
    return (2 * (branch - 1) + (order == 3)) * taps + tap


def pass_list(taps):
    """Pass order: (i, j) for the Gram upper triangle, then (i, None) for the cross terms."""
    terms = 4 * taps
    gram = [(i, j) for i in range(terms) for j in range(i, terms)]
    return gram + [(i, None) for i in range(terms)]


def composite_power(x1, x2):
    total_i = x1[0] + x2[0]
    total_q = x1[1] + x2[1]
    return min((total_i * total_i + total_q * total_q) >> 16, 65535)


def third_order(x, power):
    return sat16((x[0] * power) >> 15), sat16((x[1] * power) >> 15)


def basis(capture, taps, n):
    """The 4 TAPS basis terms phi_i(n) in index order."""
    terms = [None] * (4 * taps)
    for m in range(taps):
        x1, x2 = split_capture_word(capture[n - m])
        power = composite_power(x1, x2)
        for branch, x in ((1, x1), (2, x2)):
            terms[basis_index(branch, 1, m, taps)] = x
            terms[basis_index(branch, 3, m, taps)] = third_order(x, power)
    return terms


def sample_range(n_samples, delay, taps) -> Optional[range]:
    """Indices n of a pass, or None when the start is refused."""
    first = max(taps - 1, -delay)
    if n_samples < taps or first > n_samples - 1 or n_samples - 1 + delay > RECORD_LENGTH - 1:
        return None

    # CORR_N holds up to 4,095.  N above 2,048 is refused as well, because
    # with a negative d the three rules above would let n run past the capture.
    if n_samples > RECORD_LENGTH:
        return None
    return range(first, n_samples)


def conjugate_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def correlate(capture, feedback, n_samples, delay, taps):
    """Results of every pass in pass order as (re, im) 48-bit signed values.

    capture holds 2,048 capture words and feedback 2,048 complex samples.
    Returns None for a refused start.
    """
    indices = sample_range(n_samples, delay, taps)
    if indices is None:
        return None

    bases = [basis(capture, taps, n) for n in indices]
    results = []
    for i, j in pass_list(taps):
        sum_re = 0
        sum_im = 0
        for offset, n in enumerate(indices):
            phi = bases[offset]
            other = phi[j] if j is not None else feedback[n + delay]
            re, im = conjugate_product(phi[i], other)
            sum_re = signed(sum_re + re, ACCUMULATOR_BITS)
            sum_im = signed(sum_im + im, ACCUMULATOR_BITS)
        results.append((sum_re, sum_im))
    return results


def result_word(result):
    """128-bit results macro word: real part in [63:0], imaginary in [127:64]."""
    mask = (1 << 64) - 1
    return (result[0] & mask) | (result[1] & mask) << 64


def correlate_registers(capture, feedback_record, corr_n, corr_d, taps):
    """Results macro words from the two records and the raw CORR_N and CORR_D fields.

    feedback_record holds the 1,024 feedback words.  Returns None for a refused start.
    """
    results = correlate(capture, feedback_samples(feedback_record), corr_n & 0xFFF,
                        signed(corr_d, 12), taps)
    return None if results is None else [result_word(result) for result in results]
