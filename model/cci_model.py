# ============================================================================
# cci_model.py : fixed-point model of one lane carrier
# ============================================================================
import math

import numpy as np

import channel

PREAMBLE_LEN = channel.PREAMBLE_LEN
SPACING = channel.SPACING
DEMAP_SHIFT = (7, 6, 5)

# register reset values
MU_AGGR = 0x0052
MU_RECON = 0x0F09
MU_VICTIM = 0x0C66


def fields(mu_aggr=None, mu_recon=None, mu_victim=None):
    mu_aggr = MU_AGGR if mu_aggr is None else mu_aggr
    mu_recon = MU_RECON if mu_recon is None else mu_recon
    mu_victim = MU_VICTIM if mu_victim is None else mu_victim
    return {
        "aggr": (mu_aggr & 15, (mu_aggr >> 4) & 15),
        "recon": (mu_recon & 15, (mu_recon >> 8) & 15),
        "ffe": (mu_victim & 15, (mu_victim >> 4) & 15),
        "dfe": (mu_victim >> 8) & 15,
    }


# ---- integer arithmetic--------------------------------------------------------------
# Tap updates round to nearest. A bare arithmetic shift biases every update
# by half an LSB, which drags slow taps away at the data step sizes.
ROUND_UPDATES = True


def step(value, shift):
    if ROUND_UPDATES and shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value >> shift


def saturate(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit - 1, min(limit, value))


def sincos(phase):
    """cos and sin of a 16-bit phase, 1.0 = 1024, limited to +-1023."""
    angle = 2 * math.pi * (phase & 0xFFFF) / 65536.0
    return (max(-1023, min(1023, round(1024 * math.cos(angle)))),
            max(-1023, min(1023, round(1024 * math.sin(angle)))))


SINCOS = [sincos(phase) for phase in range(65536)]


def rotate(re, im, phase, shift, conjugate=False):
    cos, sin = SINCOS[phase & 0xFFFF]
    if conjugate:
        sin = -sin
    return (re * cos - im * sin) >> shift, (re * sin + im * cos) >> shift


def slice_level(value, modulation):
    spacing = SPACING[modulation]
    top = (1 << channel.BITS_PER_COMPONENT[modulation]) - 1
    level = 2 * (value // (2 * spacing)) + 1
    return max(-top, min(top, level))


def angle_units(re, im):
    return round(math.atan2(im, re) * 65536 / (2 * math.pi))


# ---- front end and buffer word ------------------------------------------------------
def buffer_words(samples, flags):
    """Decoded buffer contents of one sector: (s0i, s0q, s1i, s1q) and the clip flag.

    samples: [symbol][s0i, s0q, s1i, s1q] as the port carries them, flags: [symbol].
    """
    limited = np.maximum(samples, -127)
    coded = np.where(flags[:, None], (limited & ~3) | 2, limited)
    return coded.astype(np.int64), flags.astype(bool)


# ---- acquisition ---------------------------------------------------------------------
def acquire(victim, aggressor, start, psel):
    pv = channel.preamble(psel)
    pa = channel.preamble(1 - psel)
    corr = np.zeros((2, 2, 2, 2), dtype=np.int64)  # half, p, l, re/im
    corr_a = np.zeros((2, 2), dtype=np.int64)
    for n in range(PREAMBLE_LEN):
        half = n // 32
        v = victim[start + n] * 4
        x = aggressor[start + n] * 4
        for p in (0, 1):
            yi, yq = int(v[2 * p]), int(v[2 * p + 1])
            for lag in (0, 1):
                ci, cq = pv[n + lag]
                corr[half, p, lag, 0] += yi * ci + yq * cq
                corr[half, p, lag, 1] += yq * ci - yi * cq
        ci, cq = pa[n]
        corr_a[half, 0] += int(x[0]) * ci + int(x[1]) * cq
        corr_a[half, 1] += int(x[1]) * ci - int(x[0]) * cq

    def frequency(first, second):
        re = first[0] * second[0] + first[1] * second[1]
        im = first[0] * second[1] - first[1] * second[0]
        return int(round(angle_units(re, im) / 32))

    fa = frequency(corr_a[0], corr_a[1])
    fv = frequency(corr[0, 0, 0], corr[1, 0, 0])

    def gain(total, offset):
        value = complex(total[0], total[1]) / 128 * np.exp(-1j * 2 * np.pi * 31.5 * offset / 65536)
        return (saturate(int(round(value.real)), 12), saturate(int(round(value.imag)), 12))

    ga = gain(corr_a[0] + corr_a[1], fa)
    gv = [[gain(corr[0, p, lag] + corr[1, p, lag], fv) for lag in (0, 1)] for p in (0, 1)]

    def inverse(g):
        power = g[0] ** 2 + g[1] ** 2
        if power == 0:
            return (32767, 0)
        return (saturate(round((1 << 19) * g[0] / power), 16), saturate(round(-(1 << 19) * g[1] / power), 16))

    return {"fa": fa, "fv": fv, "ga": ga, "gv": gv, "ainit": inverse(ga), "vinit": inverse(gv[0][0])}


# ---- aggressor demodulator -------------------------------------------------------------
def demod_aggressor(aggressor, clips, start, length, alen, amod, psel, acq, mu, trace=None):
    """Decision values (I, Q) of aggressor symbols 0..length-1 and the NCO phase per symbol."""
    fa = acq["fa"]
    pa = channel.preamble(1 - psel)
    taps = [[0, 0] for _ in range(8)]
    taps[3] = list(acq["ainit"])
    line = [(0, 0)] * 8
    decisions = [(0, 0)] * (length + 2)
    clip_line = [False] * 4

    for m in range(-3, length + 1):
        phase = fa * m
        symbol = aggressor[start + m]
        z0 = rotate(int(symbol[0]) * 4, int(symbol[1]) * 4, phase, 10, conjugate=True)
        z1 = rotate(int(symbol[2]) * 4, int(symbol[3]) * 4, phase + (fa >> 1), 10, conjugate=True)
        line = [(saturate(z1[0], 12), saturate(z1[1], 12)), (saturate(z0[0], 12), saturate(z0[1], 12))] + line[:6]
        clip_line = [bool(clips[start + m])] + clip_line[:3]
        n = m - 1
        if n < 0:
            continue

        # FFE and slicer
        acc_re = acc_im = 0
        for (c_re, c_im), (z_re, z_im) in zip(taps, line):
            acc_re += c_re * z_re - c_im * z_im
            acc_im += c_re * z_im + c_im * z_re
        y_re, y_im = saturate(acc_re >> 11, 12), saturate(acc_im >> 11, 12)
        if n < PREAMBLE_LEN:
            d_re, d_im = pa[n][0] * 256, pa[n][1] * 256
        else:
            d_re = slice_level(y_re, amod) * SPACING[amod]
            d_im = slice_level(y_im, amod) * SPACING[amod]
        if n < alen:
            decisions[n] = (d_re, d_im)
        if trace is not None:
            trace.append((n, y_re, y_im, d_re, d_im, [tuple(t) for t in taps]))

        # sign-data update
        if any(clip_line) or n >= alen:
            continue
        shift = mu[0] if n < PREAMBLE_LEN else mu[1]
        e_re, e_im = d_re - y_re, d_im - y_im
        for k in range(8):
            s_re = 1 if line[k][0] >= 0 else -1
            s_im = 1 if line[k][1] >= 0 else -1
            taps[k][0] = saturate(taps[k][0] + step(e_re * s_re + e_im * s_im, shift), 16)
            taps[k][1] = saturate(taps[k][1] + step(e_im * s_re - e_re * s_im, shift), 16)
    return decisions


# ---- reconstruction ------------------------------------------------------------------
def reconstruct(victim, clips, start, vlen, alen, decisions, psel, acq, mu, trace=None, rotate_decisions=True):
    """Cleaned and derotated victim samples (c0, c1) per symbol, q units."""
    fa = acq["fa"] if rotate_decisions else 0
    fv = acq["fv"]
    gv = acq["gv"]
    pv = channel.preamble(psel)
    h = [[[0, 0] for _ in range(4)] for _ in range(2)]
    clean = []

    for n in range(vlen):
        phi = fa * n
        psi = fv * n
        symbol = victim[start + n]
        near = [decisions[n + 1 - k] if 0 <= n + 1 - k < alen else (0, 0) for k in range(4)]
        out = []
        for p in (0, 1):
            acc_re = acc_im = 0
            for k in range(4):
                h_re, h_im = h[p][k]
                d_re, d_im = near[k]
                acc_re += h_re * d_re - h_im * d_im
                acc_im += h_re * d_im + h_im * d_re
            r_re, r_im = rotate(acc_re, acc_im, phi, 22)
            r_re, r_im = saturate(r_re, 12), saturate(r_im, 12)
            c_re = saturate(4 * int(symbol[2 * p]) - r_re, 12)
            c_im = saturate(4 * int(symbol[2 * p + 1]) - r_im, 12)

            # error, with the scaled preamble removed
            e_re, e_im = c_re, c_im
            if n < PREAMBLE_LEN:
                g0, g1 = gv[p]
                a0, a1 = pv[n], pv[n + 1]
                ref_re = g0[0] * a0[0] - g0[1] * a0[1] + g1[0] * a1[0] - g1[1] * a1[1]
                ref_im = g0[0] * a0[1] + g0[1] * a0[0] + g1[0] * a1[1] + g1[1] * a1[0]
                ref_re, ref_im = rotate(ref_re, ref_im, psi, 10)
                e_re, e_im = e_re - ref_re, e_im - ref_im

            if not clips[start + n] and n < alen:
                shift = mu[0] if n < PREAMBLE_LEN else mu[1]
                ed_re, ed_im = rotate(e_re, e_im, phi, 10, conjugate=True)
                for k in range(4):
                    d_re, d_im = near[k]
                    h[p][k][0] = saturate(h[p][k][0] + step(ed_re * d_re + ed_im * d_im, shift), 16)
                    h[p][k][1] = saturate(h[p][k][1] + step(ed_im * d_re - ed_re * d_im, shift), 16)

            c_re, c_im = rotate(c_re, c_im, psi, 10, conjugate=True)
            out.append((saturate(c_re, 12), saturate(c_im, 12)))
            if trace is not None:
                trace.append((n, p, r_re, r_im))
        clean.append(out)
    return clean


# ---- victim equalizer and demapper ------------------------------------------------------
def equalize(clean, clips, start, vlen, vmod, psel, acq, mu_ffe, mu_dfe, trace=None):
    """LLRs of the data symbols, in output order."""
    pv = channel.preamble(psel)
    taps = [[0, 0] for _ in range(8)]
    taps[3] = list(acq["vinit"])
    feedback = [[0, 0] for _ in range(4)]
    history = [(0, 0)] * 4
    line = [(0, 0)] * 8
    pending = []
    llrs = []
    spacing = SPACING[vmod]
    shift_out = DEMAP_SHIFT[vmod]

    clip_line = [False] * 4
    for m in range(vlen + 1):
        c0, c1 = clean[m] if m < vlen else ((0, 0), (0, 0))
        line = [c1, c0] + line[:6]
        clip_line = [bool(clips[start + m])] + clip_line[:3]
        n = m - 1

        # delayed update from two symbols back
        for update in pending:
            if update[0] == n - 2:
                for k in range(8):
                    taps[k][0] = saturate(taps[k][0] + update[1][k][0], 16)
                    taps[k][1] = saturate(taps[k][1] + update[1][k][1], 16)
                for k in range(4):
                    feedback[k][0] = saturate(feedback[k][0] - update[2][k][0], 16)
                    feedback[k][1] = saturate(feedback[k][1] - update[2][k][1], 16)
        pending = [u for u in pending if u[0] > n - 2]
        if n < 0:
            continue

        acc_re = acc_im = 0
        for (c_re, c_im), (z_re, z_im) in zip(taps, line):
            acc_re += c_re * z_re - c_im * z_im
            acc_im += c_re * z_im + c_im * z_re
        y_re, y_im = saturate(acc_re >> 11, 12), saturate(acc_im >> 11, 12)
        fb_re = fb_im = 0
        for (b_re, b_im), (d_re, d_im) in zip(feedback, history):
            fb_re += b_re * d_re - b_im * d_im
            fb_im += b_re * d_im + b_im * d_re
        y_re = saturate(y_re - (fb_re >> 11), 12)
        y_im = saturate(y_im - (fb_im >> 11), 12)

        if n < PREAMBLE_LEN:
            d_re, d_im = pv[n][0] * 256, pv[n][1] * 256
        else:
            d_re = slice_level(y_re, vmod) * spacing
            d_im = slice_level(y_im, vmod) * spacing
            for value in (y_re, y_im):
                llrs.extend(demap(value, vmod, spacing, shift_out))
        if trace is not None:
            trace.append((n, y_re, y_im, d_re, d_im, [tuple(t) for t in taps]))

        e_re, e_im = d_re - y_re, d_im - y_im
        if not any(clip_line):
            shift = mu_ffe[0] if n < PREAMBLE_LEN else mu_ffe[1]
            ffe = [(step(e_re * z_re + e_im * z_im, shift), step(e_im * z_re - e_re * z_im, shift))
                   for z_re, z_im in line]
            dfe = [(step(e_re * h_re + e_im * h_im, mu_dfe), step(e_im * h_re - e_re * h_im, mu_dfe))
                   for h_re, h_im in history]
            pending.append((n, ffe, dfe))
        history = [(d_re, d_im)] + history[:3]
    return llrs


def demap(value, modulation, spacing, shift):
    magnitude = abs(value)
    if modulation == 0:
        distances = [-value]
    elif modulation == 1:
        distances = [-value, magnitude - 2 * spacing]
    else:
        distances = [-value, magnitude - 4 * spacing, abs(magnitude - 4 * spacing) - 2 * spacing]
    return [max(-15, min(15, d >> shift)) for d in distances]


# ---- whole burst -------------------------------------------------------------------------
def run_burst(burst, samples, clip_flags, mu=None, traces=None, adjust=None, rotate_decisions=True):
    mu = fields() if mu is None else mu
    lane, carrier = burst["lane"], burst["carrier"]
    start, vlen, alen = burst["start"], burst["vlen"], burst["alen"]
    victim, victim_clip = buffer_words(samples[lane, carrier, 0].transpose(1, 0, 2).reshape(-1, 4),
                                       clip_flags[lane, carrier, 0])
    aggressor, aggressor_clip = buffer_words(samples[lane, carrier, 1].transpose(1, 0, 2).reshape(-1, 4),
                                             clip_flags[lane, carrier, 1])
    acq = acquire(victim, aggressor, start, burst["psel"])
    if adjust is not None:
        adjust(acq)
    amod = burst["amod"] if burst["amod"] != 3 else 0
    traces = {} if traces is None else traces
    traces["acq"] = acq
    decisions = demod_aggressor(aggressor, aggressor_clip, start, vlen, alen, amod, burst["psel"], acq,
                                mu["aggr"], traces.get("aggr"))
    clean = reconstruct(victim, victim_clip, start, vlen, alen, decisions, burst["psel"], acq, mu["recon"],
                        traces.get("recon"), rotate_decisions)
    llrs = equalize(clean, victim_clip, start, vlen, burst["vmod"], burst["psel"], acq, mu["ffe"], mu["dfe"],
                    traces.get("victim"))
    traces["decisions"] = decisions
    traces["clean"] = clean
    return llrs


def sign_errors(llrs, bits):
    errors = 0
    for llr, bit in zip(llrs, bits):
        if llr == 0 or (llr < 0) != bool(bit):
            errors += 1
    return errors


def burst_errors(burst, samples, clip_flags, mu=None):
    llrs = run_burst(burst, samples, clip_flags, mu)
    bits = channel.data_bits(burst["vlevels"], burst["vmod"])
    if len(llrs) != len(bits):
        raise ValueError("model LLR count differs from the burst's bit count")
    return sign_errors(llrs, bits)
