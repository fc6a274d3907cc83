# ============================================================================
# channel.py : burst transmitters, sector channels and front end
# ============================================================================
import numpy as np

# ---- constants ---------------------------------------------------------------
PREAMBLE_LEN = 64
SPACING = (256, 114, 56)
BITS_PER_COMPONENT = (1, 2, 3)
PREAMBLE_S0 = 0x3aa6774b1bdad92385f2b9a278a18207f
PREAMBLE_S1 = 0x38779648113175b066a73da157d28dc7f


# ---- preamble ------------------------------------------------------------------
def lfsr_bits(tap, count, seed=0x7F):
    state = seed
    bits = []
    for _ in range(count):
        out = (state >> 6) & 1
        state = ((state << 1) & 0x7F) | (out ^ ((state >> tap) & 1))
        bits.append(out)
    return bits


def preamble(select):
    """Symbols 0..64 of S0 or S1 as integer pairs (+-1, +-1); a set bit is -1."""
    table = PREAMBLE_S1 if select else PREAMBLE_S0
    values = []
    for n in range(PREAMBLE_LEN + 1):
        i_bit = (table >> (2 * n)) & 1
        q_bit = (table >> (2 * n + 1)) & 1
        values.append((1 - 2 * i_bit, 1 - 2 * q_bit))
    return values


def _check_preamble_tables():
    for tap, table in ((5, PREAMBLE_S0), (2, PREAMBLE_S1)):
        bits = lfsr_bits(tap, 2 * (PREAMBLE_LEN + 1))
        value = sum(bit << position for position, bit in enumerate(bits))
        if value != table:
            raise ValueError("preamble table does not match its LFSR")


_check_preamble_tables()


# ---- mapping ---------------------------------------------------------------------
def gray(index):
    return index ^ (index >> 1)


def component_bits(level, modulation):
    """Gray bits of one odd level, MSB first; level index 0 is the most negative."""
    width = BITS_PER_COMPONENT[modulation]
    index = (level + (1 << width) - 1) // 2
    code = gray(index)
    return [(code >> (width - 1 - b)) & 1 for b in range(width)]


def symbol_bits(level_i, level_q, modulation):
    return component_bits(level_i, modulation) + component_bits(level_q, modulation)


def random_levels(rng, count, modulation):
    width = BITS_PER_COMPONENT[modulation]
    index = rng.integers(0, 1 << width, size=(count, 2))
    return 2 * index - ((1 << width) - 1)


def burst_levels(rng, length, modulation, select):
    """Odd levels (I, Q) of a whole burst: the preamble, then random data."""
    levels = np.zeros((length, 2), dtype=np.int64)
    levels[:PREAMBLE_LEN] = np.array(preamble(select)[:PREAMBLE_LEN])
    levels[PREAMBLE_LEN:] = random_levels(rng, length - PREAMBLE_LEN, modulation)
    return levels


def burst_amplitudes(levels, modulation):
    """Normalized complex symbols: the preamble at +-1, data at level x A / 256."""
    scale = np.full(len(levels), SPACING[modulation] / 256.0)
    scale[:PREAMBLE_LEN] = 1.0
    return (levels[:, 0] + 1j * levels[:, 1]) * scale


def data_bits(levels, modulation):
    bits = []
    for level_i, level_q in levels[PREAMBLE_LEN:]:
        bits.extend(symbol_bits(int(level_i), int(level_q), modulation))
    return bits


# ---- pulse and channels ----------------------------------------------------------
def half_symbol_stream(symbols):
    """T/2 samples of the triangular pulse: s0 = a[n], s1 = (a[n] + a[n+1]) / 2."""
    s0 = symbols
    following = np.concatenate([symbols[1:], [0]])
    s1 = 0.5 * (symbols + following)
    return s0, s1


def cross_taps(rng, gain, profile=None):
    """Cross-sector taps h[p][k] on a[n+1-k] from a half-sample echo profile.

    Half-sample taps c[-1..3] on the T/2 pulse fold exactly into two sample
    phases of four symbols each, with one future symbol. A given profile
    fixes the magnitudes of c[-1..3], and the phases stay random.
    """
    if profile is None:
        magnitudes = [rng.uniform(0.0, 0.25), 1.0, rng.uniform(0.0, 0.40), rng.uniform(0.0, 0.20),
                      rng.uniform(0.0, 0.10)]
    else:
        magnitudes = list(profile)
    echo = np.array(magnitudes) * np.exp(1j * rng.uniform(0, 2 * np.pi, 5))
    echo[1] = 1.0
    c_early, c0, c1, c2, c3 = echo
    taps = np.zeros((2, 4), dtype=complex)
    taps[0] = [0.5 * c_early, 0.5 * c_early + c0 + 0.5 * c1, 0.5 * c1 + c2 + 0.5 * c3, 0.5 * c3]
    taps[1] = [c_early + 0.5 * c0, 0.5 * c0 + c1 + 0.5 * c2, 0.5 * c2 + c3, 0.0]
    taps *= gain / np.sqrt(np.sum(np.abs(taps[0]) ** 2))
    return taps


def apply_cross(taps, symbols):
    length = len(symbols)
    padded = np.concatenate([[0, 0], symbols, [0]])
    out = np.zeros((2, length), dtype=complex)
    for k in range(4):
        window = padded[3 - k:3 - k + length]
        out[0] += taps[0, k] * window
        out[1] += taps[1, k] * window
    return out


def rotation(offset, phase, length):
    """Carrier phase of s0 and s1 for a phase step `offset` (2^16 = 2 pi per symbol)."""
    step = 2 * np.pi * offset / 65536.0
    n = np.arange(length)
    return np.exp(1j * (phase + step * n)), np.exp(1j * (phase + step * (n + 0.5)))


# ---- front end -------------------------------------------------------------------
def quantize(samples, negative_full_scale=-127):
    """Round to 8 bit and saturate; return integers and the saturation mask."""
    rounded = np.round(samples)
    saturated = (rounded > 127) | (rounded < -127)
    return np.clip(rounded, negative_full_scale, 127).astype(np.int64), saturated
