# ============================================================================
# cci_exact.py : bit-exact model of the lane, victim equalizer to output
# ============================================================================
import math

import channel
import exact_front

PREAMBLE_LEN = channel.PREAMBLE_LEN
SPACING = channel.SPACING
QPSK, QAM16, QAM64 = 0, 1, 2
BLOCK_WORDS = 32

FFE_TAPS = 8
DFE_TAPS = 4
PHASE_STEP = 64
FREQUENCY_LIMIT = 127
DEMAP_SHIFT = (5, 4, 3)
LLR_LIMIT = 15


# ---- integer helpers -----------------------------------------------------------
def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def rounded_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ---- lane sine table -------------------------------------------------------------
def table_value(value):
    return max(-511, min(511, math.floor(512 * value + 0.5)))


LANE_TABLE = [(table_value(math.cos(2 * math.pi * (k + 0.5) / 512)),
               table_value(math.sin(2 * math.pi * (k + 0.5) / 512))) for k in range(512)]


def lane_sincos(phase):
    """Cosine and sine of the top nine phase bits, 1.0 = 512."""
    return LANE_TABLE[(phase & 0xFFFF) >> 7]


def victim_sincos(phase):
    """The lane table at 1.0 = 256, shifted right by one bit."""
    cosine, sine = lane_sincos(phase)
    return cosine >> 1, sine >> 1


# ---- slicer and demapper -----------------------------------------------------------
def slice_level(value, modulation):
    top = (1 << channel.BITS_PER_COMPONENT[modulation]) - 1
    level = 2 * (value // (2 * SPACING[modulation])) + 1
    return max(-top, min(top, level))


def component_llrs(value, modulation):
    """LLRs of one 12-bit equalizer output component, most significant bit first."""
    spacing = SPACING[modulation]
    magnitude = abs(value)
    if modulation == QPSK:
        distances = [-value]
    elif modulation == QAM16:
        distances = [-value, magnitude - 2 * spacing]
    else:
        inner = magnitude - 4 * spacing
        distances = [-value, inner, abs(inner) - 2 * spacing]
    shift = DEMAP_SHIFT[modulation]
    return [max(-LLR_LIMIT, min(LLR_LIMIT, distance >> shift)) for distance in distances]


# ---- victim equalizer ---------------------------------------------------------------
def input_round(value):
    """Cleaned sample (12 bit, q units) to 10 bits in input steps."""
    return min(511, (value + 2) >> 2)


def equalize(clean, clips, vinit, vmod, psel, mu_victim, trace=None):
    """Equalizer outputs x[n] (I, Q) of victim symbols 0..vlen-1.

    clean: vlen + 1 cleaned symbols (c0i, c0q, c1i, c1q); the last one is the
    symbol that follows the burst in the carrier's slot, or None for a bubble.
    clips: the victim clip flag of each of the vlen symbols.
    """
    vlen = len(clean) - 1
    mu_ffe = (mu_victim & 15, (mu_victim >> 4) & 15)
    mu_dfe = (mu_victim >> 8) & 15
    preamble = channel.preamble(psel)

    ffe = [[0, 0] for _ in range(FFE_TAPS)]
    ffe[3] = [vinit[0], vinit[1]]
    dfe = [[0, 0] for _ in range(DFE_TAPS)]
    history = [(0, 0, 0)] * DFE_TAPS
    window = [(0, 0)] * FFE_TAPS
    clip_window = [False] * 4
    phase = frequency = 0
    phases = []
    pending = []
    outputs = []

    def incoming(m):
        if m >= len(clean) or clean[m] is None:
            return (0, 0), (0, 0)
        c0i, c0q, c1i, c1q = clean[m]
        return (input_round(c0i), input_round(c0q)), (input_round(c1i), input_round(c1q))

    s0, s1 = incoming(0)
    window = [s1, s0] + window[2:]
    clip_window = [bool(clips[0])] + clip_window[:3]

    for n in range(vlen):
        s0, s1 = incoming(n + 1)
        window = [s1, s0] + window[:6]
        clip_window = [n + 1 < vlen and bool(clips[n + 1])] + clip_window[:3]

        # delayed updates of symbol n-2
        if pending and pending[0][0] == n - 2:
            _, ffe_step, dfe_step = pending.pop(0)
            for k in range(FFE_TAPS):
                ffe[k][0] = saturate(ffe[k][0] + ffe_step[k][0], 16)
                ffe[k][1] = saturate(ffe[k][1] + ffe_step[k][1], 16)
            for k in range(DFE_TAPS):
                dfe[k][0] = saturate(dfe[k][0] - dfe_step[k][0], 16)
                dfe[k][1] = saturate(dfe[k][1] - dfe_step[k][1], 16)

        # FFE on the top 12 bits of each tap
        sum_i = sum_q = 0
        for (tap_i, tap_q), (z_i, z_q) in zip(ffe, window):
            top_i, top_q = tap_i >> 4, tap_q >> 4
            sum_i += top_i * z_i - top_q * z_q
            sum_q += top_i * z_q + top_q * z_i
        y_i, y_q = saturate(sum_i >> 5, 12), saturate(sum_q >> 5, 12)

        # derotation by the phase of symbol n-2
        theta = phases[n - 2] if n >= 2 else 0
        cosine, sine = victim_sincos(theta)
        u_i = (y_i * cosine + y_q * sine) >> 8
        u_q = (y_q * cosine - y_i * sine) >> 8

        # decision feedback
        feedback_i = feedback_q = 0
        for (tap_i, tap_q), (level_i, level_q, spacing) in zip(dfe, history):
            feedback_i += (tap_i * level_i - tap_q * level_q) * spacing
            feedback_q += (tap_i * level_q + tap_q * level_i) * spacing
        x_i = saturate(u_i - saturate(feedback_i >> 11, 14), 12)
        x_q = saturate(u_q - saturate(feedback_q >> 11, 14), 12)
        outputs.append((x_i, x_q))

        # slicer
        if n < PREAMBLE_LEN:
            level_i, level_q = preamble[n]
            spacing = SPACING[QPSK]
        else:
            level_i, level_q = slice_level(x_i, vmod), slice_level(x_q, vmod)
            spacing = SPACING[vmod]
        error_i = level_i * spacing - x_i
        error_q = level_q * spacing - x_q

        # phase loop
        detector = x_q * level_i - x_i * level_q
        sign = (detector > 0) - (detector < 0)
        phase = (phase + frequency + PHASE_STEP * sign) & 0xFFFF
        frequency = max(-FREQUENCY_LIMIT, min(FREQUENCY_LIMIT, frequency + sign))
        phases.append(phase)
        if trace is not None:
            trace.append((n, y_i, y_q, theta, x_i, x_q, level_i, level_q, sign))

        # LMS terms, applied two symbols later
        if not any(clip_window):
            shift = mu_ffe[0] if n < PREAMBLE_LEN else mu_ffe[1]
            ffe_step = ffe_steps(error_i, error_q, theta, window, shift)
            dfe_step = []
            for level_i_old, level_q_old, spacing_old in history:
                scaled_i, scaled_q = error_i * spacing_old, error_q * spacing_old
                gradient_i = scaled_i * level_i_old + scaled_q * level_q_old
                gradient_q = scaled_q * level_i_old - scaled_i * level_q_old
                dfe_step.append((gradient_i >> mu_dfe, gradient_q >> mu_dfe))
            pending.append((n, ffe_step, dfe_step))
        history = [(level_i, level_q, spacing)] + history[:3]
    return outputs


def ffe_steps(error_i, error_q, theta, window, shift):
    """Sign-data steps of the FFE taps, the error turned by theta rounded to 45 degrees."""
    sector = ((theta + 0x1000) >> 13) & 7
    quarter = sector >> 1
    if quarter == 0:
        turned_i, turned_q = error_i, error_q
    elif quarter == 1:
        turned_i, turned_q = -error_q, error_i
    elif quarter == 2:
        turned_i, turned_q = -error_i, -error_q
    else:
        turned_i, turned_q = error_q, -error_i
    if sector & 1:
        total = turned_i + (turned_i >> 2) + (turned_i >> 3)
        difference = -(turned_q + (turned_q >> 2) + (turned_q >> 3))
    else:
        total = turned_i + turned_q
        difference = turned_i - turned_q
    plus_total, minus_total = rounded_shift(total, shift), rounded_shift(-total, shift)
    plus_difference, minus_difference = rounded_shift(difference, shift), rounded_shift(-difference, shift)
    steps = []
    for z_i, z_q in window:
        if z_i >= 0 and z_q >= 0:
            steps.append((plus_total, minus_difference))
        elif z_i >= 0:
            steps.append((plus_difference, plus_total))
        elif z_q >= 0:
            steps.append((minus_difference, minus_total))
        else:
            steps.append((minus_total, plus_difference))
    return steps


# ---- demapper and packer -------------------------------------------------------------
def burst_llrs(outputs, vmod):
    """LLRs of the data symbols in output order: I bits, then Q bits."""
    llrs = []
    for x_i, x_q in outputs[PREAMBLE_LEN:]:
        llrs.extend(component_llrs(x_i, vmod))
        llrs.extend(component_llrs(x_q, vmod))
    return llrs


def pack(llrs):
    """Soft words of six LLRs, LLR j in bits 5j+4..5j, the last word padded with 0."""
    words = []
    for first in range(0, len(llrs), 6):
        word = 0
        for j, llr in enumerate(llrs[first:first + 6]):
            word |= (llr & 31) << (5 * j)
        words.append(word)
    return words


# ---- runs ----------------------------------------------------------------------------
MU_AGGR = 0x0086
MU_RECON = 0x0C03
MU_VICTIM = 0x0B33


def run_words(bursts, samples, clip_flags, mu_aggr=MU_AGGR, mu_recon=MU_RECON, mu_victim=MU_VICTIM,
              restarts=()):
    """LLRs, soft words, equalizer outputs and front-end values of every burst that the lane takes,
    keyed by id(burst).

    restarts lists the symbols from which a core reset has cleared the lane.
    """
    front = exact_front.front_run(bursts, samples, clip_flags, mu_aggr=mu_aggr, mu_recon=mu_recon,
                                  restarts=restarts)
    result = {}
    for burst in bursts:
        values = front[id(burst)]
        vlen = burst["vlen"]
        outputs = equalize(values["clean"], values["clip"][:vlen], values["vinit"], burst["vmod"], burst["psel"],
                           mu_victim)
        llrs = burst_llrs(outputs, burst["vmod"])
        result[id(burst)] = {"llrs": llrs, "words": pack(llrs), "outputs": outputs, "front": values}
    return result


# ---- output blocks ---------------------------------------------------------------------
def word_ready(burst, word_count):
    """Slot of each soft word's block becoming ready, as 4 x read word + carrier.

    The decision of symbol n is made in the carrier's read slot of word
    start + n + 1. A 16-QAM burst whose last symbol closes a word with two LLRs
    left over sends its last word one slot later.
    """
    bits = 2 * channel.BITS_PER_COMPONENT[burst["vmod"]]
    total = (burst["vlen"] - PREAMBLE_LEN) * bits

    def written(word):
        last_llr = min(6 * word + 5, total - 1)
        slot = burst["start"] + PREAMBLE_LEN + last_llr // bits + 1
        if word == word_count - 1 and (total - bits) // 6 != (total - 1) // 6:
            slot += 1
        return 4 * slot + burst["carrier"]

    ready = []
    for word in range(word_count):
        closing = min(word - word % BLOCK_WORDS + BLOCK_WORDS - 1, word_count - 1)
        ready.append(written(closing))
    return ready
