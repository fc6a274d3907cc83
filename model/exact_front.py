# ============================================================================
# exact_front.py : bit-exact acquisition, aggressor demodulator, reconstruction
# ============================================================================
import math

import numpy as np

import channel

PREAMBLE_LEN = channel.PREAMBLE_LEN
SPACING = channel.SPACING
VICTIM_DELAY = 3
NCO_PHASE_STEP = 64
NCO_FREQUENCY_STEP = 4
NCO_DELAY = 4
QPSK, QAM16, QAM64 = 0, 1, 2

# register reset values
MU_AGGR = 0x0086
MU_RECON = 0x0C03


# ---- integer helpers -----------------------------------------------------------------
def saturate(value, bits):
    limit = 1 << (bits - 1)
    return -limit if value < -limit else (limit - 1 if value >= limit else value)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed16(phase):
    return wrap(phase, 16)


# ---- sine tables ---------------------------------------------------------------------
def quarter_table(entries, scale):
    return [min(scale - 1, round(scale * math.sin((index + 0.5) * math.pi / (2 * entries))))
            for index in range(entries)]


def phasor_table(entries, scale):
    """(cos, sin) for every value of the top phase bits, folded by quadrant."""
    quarter = quarter_table(entries, scale)
    phasors = []
    for quadrant in range(4):
        for index in range(entries):
            sine, cosine = quarter[index], quarter[entries - 1 - index]
            phasors.append(((cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine))[quadrant])
    return phasors


LANE_PHASORS = phasor_table(128, 512)         # top 9 phase bits, 1.0 = 512
ACQUISITION_PHASORS = phasor_table(256, 1024)  # top 10 phase bits, 1.0 = 1024


def lane_phasor(phase):
    return LANE_PHASORS[(phase & 0xFFFF) >> 7]


def acquisition_phasor(phase):
    return ACQUISITION_PHASORS[(phase & 0xFFFF) >> 6]


# ---- buffer words -----------------------------------------------------------------------
def buffer_words(samples, flags):
    """Samples (s0i, s0q, s1i, s1q) per symbol as the read side decodes them, and the clip flags."""
    limited = np.maximum(samples, -127)
    coded = np.where(flags[:, None], (limited & ~3) | 2, limited)
    return coded.astype(np.int64).tolist(), [bool(flag) for flag in flags]


# ---- acquisition -------------------------------------------------------------------------
CORDIC_STEPS = 12
CORDIC_ANGLES = [round(math.atan(2.0 ** -step) * 65536 / (2 * math.pi)) for step in range(CORDIC_STEPS)]
DIVIDEND = 110512206
DIVIDEND_STEP = 7
DIVIDEND_LAST = 105


def correlation_loss(delta):
    """|C| over its value without offset, for 64 terms advancing delta / 32 units each."""
    return math.sin(2 * math.pi * delta / 2 ** 16) / (64 * math.sin(2 * math.pi * delta / 2 ** 22))


# aggressor dividend per step of 128 in |delta|, at the centre of the step
DIVIDENDS = [round(DIVIDEND * correlation_loss(((index << 1) + 1) << (DIVIDEND_STEP - 1)))
             for index in range(DIVIDEND_LAST + 1)]


def cordic(re, im):
    """Vectoring CORDIC on 4x the input: (magnitude x, angle in phase units)."""
    x, y, z = 4 * re, 4 * im, 0
    if x < 0:
        if y < 0:
            x, y, z = -y, x, 0xC000
        else:
            x, y, z = y, -x, 0x4000
    for step in range(CORDIC_STEPS):
        if y < 0:
            x, y, z = x - (y >> step), y + (x >> step), z - CORDIC_ANGLES[step]
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + CORDIC_ANGLES[step]
    return x, z & 0xFFFF


def aggressor_dividend(delta):
    """Dividend that takes the loss of |C| at the measured frequency out of q."""
    return DIVIDENDS[min(abs(signed16(delta)) >> DIVIDEND_STEP, DIVIDEND_LAST)]


def reciprocal(magnitude, dividend):
    if magnitude <= dividend >> 15:
        return 32767
    return dividend // magnitude


def times_conj(sample_i, sample_q, symbol):
    pilot_i, pilot_q = symbol
    return sample_i * pilot_i + sample_q * pilot_q, sample_q * pilot_i - sample_i * pilot_q


def frequency_word(delta):
    return (signed16(delta) + 16) >> 5


def acquire(victim, aggressor, start, psel):
    """Frequencies, gains and initial taps of one burst from its 64 preamble words."""
    pv = channel.preamble(psel)
    pa = channel.preamble(1 - psel)

    # correlation sums in input steps, terms C00, C01, C10, C11, CA
    totals = [[0, 0] for _ in range(5)]
    first_half = [[0, 0], [0, 0]]
    for n in range(PREAMBLE_LEN):
        s0i, s0q, s1i, s1q = victim[start + n]
        a0i, a0q = aggressor[start + n][:2]
        terms = (times_conj(s0i, s0q, pv[n]), times_conj(s0i, s0q, pv[n + 1]),
                 times_conj(s1i, s1q, pv[n]), times_conj(s1i, s1q, pv[n + 1]),
                 times_conj(a0i, a0q, pa[n]))
        for term, (re, im) in zip(totals, terms):
            term[0] += re
            term[1] += im
        if n == 31:
            first_half = [list(totals[0]), list(totals[4])]

    # angles and magnitudes, victim C00 then aggressor
    results = {}
    for name, total, half in (("v", totals[0], first_half[0]), ("a", totals[4], first_half[1])):
        magnitude, total_angle = cordic(*total)
        _, first_angle = cordic(*half)
        _, second_angle = cordic(total[0] - half[0], total[1] - half[1])
        delta = signed16(second_angle - first_angle)
        rho = ((delta >> 6) - delta) & 0xFFFF
        phi = (delta - (delta >> 6) - total_angle) & 0xFFFF
        dividend = DIVIDEND if name == "v" else aggressor_dividend(delta)
        results[name] = (frequency_word(delta), rho, phi, reciprocal(magnitude, dividend))

    def gain(total, rho):
        cosine, sine = acquisition_phasor(rho)
        re = total[0] * cosine - total[1] * sine
        im = total[0] * sine + total[1] * cosine
        return (re + 16384) >> 15, (im + 16384) >> 15

    def tap(quotient, phi):
        cosine, sine = acquisition_phasor(phi)
        return (quotient * cosine + 512) >> 10, (quotient * sine + 512) >> 10

    fv, rho_v, phi_v, quotient_v = results["v"]
    fa, rho_a, phi_a, quotient_a = results["a"]
    gv = [gain(totals[term], rho_v) for term in range(4)]
    ga = gain(totals[4], rho_a)
    vinit, ainit = tap(quotient_v, phi_v), tap(quotient_a, phi_a)

    # The specification keeps these within their formats without saturation.
    for value in [part for pair in gv + [ga] for part in pair]:
        if not -2048 <= value < 2048:
            raise ValueError(f"acquisition gain {value} outside 12 bits at symbol {start}")
    for value in vinit + ainit:
        if not -32768 <= value < 32768:
            raise ValueError(f"initial tap {value} outside 16 bits at symbol {start}")
    return {
        "fv": fv, "fa": fa, "gv": gv, "ga": ga, "vinit": vinit, "ainit": ainit,
        "totals": totals, "first_half": first_half,
    }


# ---- aggressor demodulator ---------------------------------------------------------------
def slice_level(value, modulation):
    if modulation == QAM16:
        top, spacing = 3, SPACING[QAM16]
    elif modulation == QAM64:
        top, spacing = 7, SPACING[QAM64]
    else:
        return -1 if value < 0 else 1
    level = 2 * (value // (2 * spacing)) + 1
    return max(-top, min(top, level))


def grid_value(level, modulation):
    if modulation in (QAM16, QAM64):
        return level * SPACING[modulation]
    return -256 if level < 0 else 256


def derotate(sample_i, sample_q, phase):
    """Sample turned by -phase, rounded to 10 bits in input steps."""
    cosine, sine = lane_phasor(phase)
    return (sample_i * cosine + sample_q * sine + 256) >> 9, (sample_q * cosine - sample_i * sine + 256) >> 9


def sign_data_terms(error_i, error_q, negative_i, negative_q):
    """e x conj(csgn(z)) for the four sign pairs, from the error sum and difference."""
    if not negative_i and not negative_q:
        return error_i + error_q, error_q - error_i
    if not negative_i:
        return error_i - error_q, error_i + error_q
    if not negative_q:
        return error_q - error_i, -error_i - error_q
    return -error_i - error_q, error_i - error_q


PREAMBLES = (channel.preamble(0), channel.preamble(1))


class Decision:
    __slots__ = ("level_i", "level_q", "active", "n", "phase", "amod")

    def __init__(self, level_i=0, level_q=0, active=False, n=0, phase=0, amod=QPSK):
        self.level_i, self.level_q, self.active, self.n, self.phase = level_i, level_q, active, n, phase
        self.amod = amod


LOOP_STEP = 64
LOOP_LIMIT = 127


class AggressorDemodulator:
    def __init__(self):
        self.phase = 0
        self.step = 0
        self.integral = 0
        self.corrections = []
        self.modulation = QPSK
        self.psel = 0
        self.mu_preamble = 0
        self.mu_data = 0
        self.previous_n = 0
        self.previous_active = False
        self.previous_phase = 0
        self.previous_clips = [False, False, False]
        self.line = [(0, 0)] * 8
        self.taps = [[0, 0] for _ in range(8)]
        self.output = (0, 0)

    def slot(self, word, clip, start, n, inside, burst, acq, mu_aggr, start_ahead):
        """One read of the carrier: returns the decision of the word before.

        start_ahead is set when a burst starts within the next two reads, which
        keeps this read's phase detector output out of the new burst.
        """
        phase_now = 0 if start else self.phase
        step_now = acq["fa"] if start else self.step
        half_now = (phase_now + (signed16(step_now) >> 1)) & 0xFFFF

        # derotation and delay line
        s0i, s0q, s1i, s1q = word
        self.line = [derotate(s1i, s1q, half_now), derotate(s0i, s0q, phase_now)] + self.line[:6]

        # decided symbol m-1, with the burst registers not yet loaded by a start
        decided_n = self.previous_n
        training = decided_n < PREAMBLE_LEN
        modulation = QPSK if training else self.modulation
        shift = self.mu_preamble if training else self.mu_data
        frozen = clip or any(self.previous_clips) or not self.previous_active

        # FFE with the top 12 bits of every tap
        sum_i = sum_q = 0
        for (tap_i, tap_q), (z_i, z_q) in zip(self.taps, self.line):
            tap_i >>= 4
            tap_q >>= 4
            sum_i += tap_i * z_i - tap_q * z_q
            sum_q += tap_i * z_q + tap_q * z_i
        y_i = saturate(sum_i >> 5, 12)
        y_q = saturate(sum_q >> 5, 12)

        # slicer
        if training:
            level_i, level_q = PREAMBLES[1 - self.psel][decided_n]
        else:
            level_i, level_q = slice_level(y_i, modulation), slice_level(y_q, modulation)
        d_i, d_q = grid_value(level_i, modulation), grid_value(level_q, modulation)
        decision = Decision(level_i if self.previous_active else 0, level_q if self.previous_active else 0,
                            self.previous_active, decided_n, self.previous_phase, self.modulation)
        self.output = (y_i, y_q)

        # sign-data update, or the initial taps at a start
        if start:
            self.taps = [[0, 0] for _ in range(8)]
            self.taps[3] = list(acq["ainit"])
        elif not frozen:
            half = (1 << (shift - 1)) if shift else 0
            error_i, error_q = d_i - y_i, d_q - y_q
            for k, (z_i, z_q) in enumerate(self.line):
                term_i, term_q = sign_data_terms(error_i, error_q, z_i < 0, z_q < 0)
                self.taps[k][0] = saturate(self.taps[k][0] + ((term_i + half) >> shift), 16)
                self.taps[k][1] = saturate(self.taps[k][1] + ((term_q + half) >> shift), 16)

        # phase detector, applied after the second read from now
        detector = y_q * level_i - y_i * level_q
        sign = (detector > 0) - (detector < 0)
        self.corrections.append(0 if frozen or start or start_ahead else sign)

        # registers for the next read of the carrier
        self.phase = (phase_now + step_now) & 0xFFFF
        self.step = step_now
        if start:
            self.integral = 0
        if len(self.corrections) == 3:
            self.correct(self.corrections.pop(0))
        self.previous_n = n
        self.previous_active = inside
        self.previous_phase = phase_now
        self.previous_clips = [clip] + self.previous_clips[:2]
        if start:
            self.line = self.line[:2] + [(0, 0)] * 6
            self.previous_clips = [clip, False, False]
            self.modulation = burst["amod"]
            self.psel = burst["psel"]
            self.mu_preamble = mu_aggr & 15
            self.mu_data = (mu_aggr >> 4) & 15
        return decision

    def correct(self, sign):
        """Proportional kick on the phase, integral step held in the NCO frequency."""
        self.phase = (self.phase + LOOP_STEP * sign) & 0xFFFF
        integral = self.integral + sign
        if -LOOP_LIMIT <= integral <= LOOP_LIMIT:
            self.step = (self.step + integral - self.integral) & 0xFFFF
            self.integral = integral


# ---- reconstruction ------------------------------------------------------------------------
PREAMBLE_STEPS = {QPSK: 4, QAM16: 9, QAM64: 18}
MODULATION_SHIFT = {QAM16: 1, QAM64: 2}


def grid_code(decision):
    """Decision value in quarter level steps of its own burst's data grid."""
    if not decision.level_i and not decision.level_q:
        return (0, 0)
    if decision.n < PREAMBLE_LEN:
        magnitude = PREAMBLE_STEPS.get(decision.amod, 4)
        return (magnitude if decision.level_i > 0 else -magnitude,
                magnitude if decision.level_q > 0 else -magnitude)
    return (4 * decision.level_i, 4 * decision.level_q)


class Reconstruction:
    def __init__(self):
        self.psi = 0
        self.step = 0
        self.psel = 0
        self.amod = QPSK
        self.mu_preamble = 0
        self.mu_data = 0
        self.taps = [[[0, 0] for _ in range(4)] for _ in range(2)]
        self.gains = [[0, 0], [0, 0]]
        self.slots = 0
        self.pending = []

    def slot(self, word, clip, start, n, active, burst, acq, mu_recon, window, current):
        """One victim read: the cleaned samples (c0i, c0q, c1i, c1q).

        window holds the coded decisions d[n+1], d[n], d[n-1], d[n-2]; current is the decision d[n].
        """
        # updates of the reference gains and the victim NCO, four slots late
        for due, gain_steps, sign in [entry for entry in self.pending if entry[0] <= self.slots]:
            for gain, (step_i, step_q) in zip(self.gains, gain_steps):
                gain[0] = saturate(gain[0] + step_i, 14)
                gain[1] = saturate(gain[1] + step_q, 14)
            self.step = (self.step + NCO_FREQUENCY_STEP * sign) & 0xFFFF
            self.psi = (self.psi + NCO_PHASE_STEP * sign) & 0xFFFF
        self.pending = [entry for entry in self.pending if entry[0] > self.slots]
        self.slots += 1

        psi_now = 0 if start else self.psi
        self.phase = psi_now
        step_now = acq["fv"] if start else self.step
        psel = burst["psel"] if start else self.psel
        preamble = n < PREAMBLE_LEN
        if start:
            self.mu_preamble = mu_recon & 15
            self.mu_data = (mu_recon >> 8) & 15
            self.amod = burst["amod"]
            self.psel = burst["psel"]
            self.taps = [[[0, 0] for _ in range(4)] for _ in range(2)]
            self.gains = [[4 * part for part in acq["gv"][0]], [4 * part for part in acq["gv"][1]]]
        shift = (self.mu_preamble if preamble else self.mu_data) + MODULATION_SHIFT.get(self.amod, 0)
        self.psi = (psi_now + step_now) & 0xFFFF
        self.step = step_now

        phi = current.phase
        theta = (psi_now - phi) & 0xFFFF
        cos_phi, sin_phi = lane_phasor(phi)
        cos_theta, sin_theta = lane_phasor(theta)

        # preamble reference, saturated to 11 bits
        references = [(0, 0), (0, 0)]
        if preamble and active:
            pv = PREAMBLES[psel]
            now, following = pv[n], pv[n + 1]
            for p in (0, 1):
                (g0i, g0q), (g1i, g1q) = self.gains if p == 0 else (acq["gv"][2], acq["gv"][3])
                ref_i = g0i * now[0] - g0q * now[1] + g1i * following[0] - g1q * following[1]
                ref_q = g0i * now[1] + g0q * now[0] + g1i * following[1] + g1q * following[0]
                if p == 0:
                    ref_i, ref_q = ref_i >> 2, ref_q >> 2
                references[p] = (saturate(ref_i, 11), saturate(ref_q, 11))

        update = active and not clip and current.active and n != PREAMBLE_LEN - 1
        half = (1 << (shift - 1)) if shift else 0
        cleaned = []
        for p in (0, 1):
            sample_i, sample_q = word[2 * p], word[2 * p + 1]
            rotated_i = sample_i * cos_phi + sample_q * sin_phi
            rotated_q = sample_q * cos_phi - sample_i * sin_phi
            ref_i, ref_q = references[p]
            turned_i = ref_i * cos_theta - ref_q * sin_theta
            turned_q = ref_q * cos_theta + ref_i * sin_theta
            victim_i, victim_q = saturate(rotated_i >> 7, 13), saturate(rotated_q >> 7, 13)
            target_i = saturate((rotated_i >> 7) - (turned_i >> 9), 13)
            target_q = saturate((rotated_q >> 7) - (turned_q >> 9), 13)

            # estimate, 5 fraction bits and a factor of 4 from the stored decisions
            estimate_i = estimate_q = 0
            for (h_i, h_q), (code_i, code_q) in zip(self.taps[p], window):
                estimate_i += h_i * code_i - h_q * code_q
                estimate_q += h_i * code_q + h_q * code_i
            error_i = saturate(8 * target_i + half - (estimate_i >> 4), 16) >> shift
            error_q = saturate(8 * target_q + half - (estimate_q >> 4), 16) >> shift
            residual_i = saturate(victim_i - (estimate_i >> 7), 13)
            residual_q = saturate(victim_q - (estimate_q >> 7), 13)

            if update:
                for k, (code_i, code_q) in enumerate(window):
                    if code_i == 0:
                        continue
                    term_i, term_q = sign_data_terms(error_i, error_q, code_i < 0, code_q < 0)
                    self.taps[p][k][0] = saturate(self.taps[p][k][0] + term_i, 16)
                    self.taps[p][k][1] = saturate(self.taps[p][k][1] + term_q, 16)

            # back to the victim frame
            clean_i = residual_i * cos_theta + residual_q * sin_theta
            clean_q = residual_q * cos_theta - residual_i * sin_theta
            cleaned += [saturate(clean_i >> 9, 12), saturate(clean_q >> 9, 12)]

        # The phase-0 reference follows the cleaned preamble, and its phase
        # error steers the victim NCO, so that neither rests on acquisition
        # alone (case C14).
        if preamble and active and not clip and n != PREAMBLE_LEN - 1:
            ref_i, ref_q = references[0]
            error_i, error_q = cleaned[0] - ref_i, cleaned[1] - ref_q
            gain_steps = []
            for symbol_i, symbol_q in (pv[n], pv[n + 1]):
                product_i = error_i * symbol_i + error_q * symbol_q
                product_q = error_q * symbol_i - error_i * symbol_q
                gain_steps.append(((product_i + 4) >> 3, (product_q + 4) >> 3))
            detector = error_q * (1 if ref_i >= 0 else -1) - error_i * (1 if ref_q >= 0 else -1)
            sign = (detector > 0) - (detector < 0)
            self.pending.append((self.slots + NCO_DELAY - 1, gain_steps, sign))
        return tuple(cleaned)


# ---- carrier stream ---------------------------------------------------------------------------
def carrier_words(samples, clip_flags, lane, carrier, sector):
    block = samples[lane, carrier, sector].transpose(1, 0, 2).reshape(-1, 4)
    return buffer_words(block, clip_flags[lane, carrier, sector])


def run_carrier(bursts, victim, victim_clip, aggressor, aggressor_clip, mu_aggr, mu_recon, first_word=0,
                trace=None):
    """Every read of one carrier from first_word on, with its bursts in start order."""
    results = {}
    acquisitions = {id(burst): acquire(victim, aggressor, burst["start"], burst["psel"]) for burst in bursts}
    starts = {burst["start"]: burst for burst in bursts}
    last_word = max(burst["start"] + burst["vlen"] for burst in bursts) + VICTIM_DELAY + 2
    last_word = min(last_word, len(victim) - 1)

    demodulator = AggressorDemodulator()
    reconstruction = Reconstruction()
    empty = Decision()
    decisions = {}
    codes = {}
    aggressor_burst = victim_burst = None
    aggressor_n = victim_n = 0
    for word in range(first_word, last_word + 1):

        # aggressor read of this word, deciding the word before
        start = word in starts
        owner = aggressor_burst
        if start:
            aggressor_burst = starts[word]
            aggressor_n = 0
        else:
            aggressor_n = (aggressor_n + 1) & 0xFFF
        acq = acquisitions[id(aggressor_burst)] if aggressor_burst is not None else None
        on = aggressor_burst is not None and aggressor_n < aggressor_burst["vlen"] \
            and word < aggressor_burst["start"] + aggressor_burst["vlen"]
        inside = on and aggressor_n < aggressor_burst["alen"]
        start_ahead = word + 1 in starts or word + 2 in starts
        decision = demodulator.slot(aggressor[word], aggressor_clip[word], start, aggressor_n, inside,
                                    aggressor_burst, acq, mu_aggr, start_ahead)
        decisions[word - 1] = decision
        if trace is not None:
            trace.append((word - 1, demodulator.output, decision, [tuple(tap) for tap in demodulator.taps]))
        codes[word - 1] = (grid_code(decision), owner)

        # victim read, VICTIM_DELAY words behind
        victim_word = word - VICTIM_DELAY
        if victim_word < first_word:
            continue
        vstart = victim_word in starts
        if vstart:
            victim_burst = starts[victim_word]
            victim_n = 0
        else:
            victim_n = (victim_n + 1) & 0xFFF
        active = victim_burst is not None and victim_word < victim_burst["start"] + victim_burst["vlen"]
        window = []
        for k in range(4):
            code, owner = codes.get(victim_word + 1 - k, ((0, 0), None))
            window.append(code if owner is victim_burst else (0, 0))
        current = decisions.get(victim_word, empty)
        acq = acquisitions[id(victim_burst)] if victim_burst is not None else None
        cleaned = reconstruction.slot(victim[victim_word], victim_clip[victim_word], vstart, victim_n, active,
                                      victim_burst, acq, mu_recon, window, current)
        # A burst also keeps the read after its last symbol, which is the next
        # burst's first symbol when the two are back to back.
        owners = [burst for burst in bursts if burst["start"] <= victim_word <= burst["start"] + burst["vlen"]]
        for burst in owners:
            acquisition = acquisitions[id(burst)]
            entry = results.setdefault(id(burst), {
                "clean": [], "clip": [], "decisions": [], "acq": acquisition, "vinit": acquisition["vinit"],
                "fv": acquisition["fv"], "fa": acquisition["fa"]})
            entry["clean"].append(cleaned)
            entry.setdefault("psi", []).append(reconstruction.phase)
            entry["clip"].append(victim_clip[victim_word])
            entry["decisions"].append((current.level_i, current.level_q, current.active))
    return results


def front_run(run_bursts, samples, clip_flags, mu_aggr=MU_AGGR, mu_recon=MU_RECON, restarts=()):
    """Cleaned samples and per-burst values of every burst, keyed by id(burst).

    restarts lists the symbols from which a core reset has cleared the lane.
    """
    results = {}
    carriers = sorted({(burst["lane"], burst["carrier"]) for burst in run_bursts})
    for lane, carrier in carriers:
        victim, victim_clip = carrier_words(samples, clip_flags, lane, carrier, 0)
        aggressor, aggressor_clip = carrier_words(samples, clip_flags, lane, carrier, 1)
        bursts = sorted((b for b in run_bursts if (b["lane"], b["carrier"]) == (lane, carrier)),
                        key=lambda b: b["start"])
        epochs = [0] + sorted(restarts)
        for index, epoch in enumerate(epochs):
            end = epochs[index + 1] if index + 1 < len(epochs) else None
            group = [b for b in bursts if b["start"] >= epoch and (end is None or b["start"] < end)]
            if not group:
                continue
            first_word = 0 if index == 0 else max(epoch, group[0]["start"] - 8)
            results.update(run_carrier(group, victim, victim_clip, aggressor, aggressor_clip, mu_aggr, mu_recon,
                                       first_word))
    return results
