#!/usr/bin/env python3
# ============================================================================
# phase_loop.py : aggressor phase loop pull-in, hunting and hold range
# ============================================================================
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channel  # noqa: E402
import exact_front  # noqa: E402
import make_cases  # noqa: E402

QAM64 = exact_front.QAM64
PREAMBLE_LEN = channel.PREAMBLE_LEN
TURN = 65536
START = 100
LONG_BURST = 4095
SHORT_BURST = 128
STEADY_FROM = 1024
SETTLE_WINDOW = 512
SIR_CASES = (("0 dB", 0.0), ("20 dB", 20.0))
SPECIFIED_OFFSET = 400.0
OFF_GRID = 0.37
SEEDS = (201, 202, 203, 204)
HOLD_RAMP = 200.0


def degrees(units):
    return 360.0 * units / TURN


def signed16(value):
    return exact_front.signed16(int(value))


# ---- loop with a shorter delay -----------------------------------------------------
class EarlierUpdate(exact_front.AggressorDemodulator):
    """The design demodulator with the phase loop update applied at symbol n + delay.

    The design queue holds two detector outputs between reads (delay 4). This
    subclass applies the older entries after each read, so the arithmetic of
    every read stays that of the design model.
    """

    def __init__(self, delay):
        super().__init__()
        self.held = delay - 2

    def slot(self, *arguments):
        decision = super().slot(*arguments)
        while len(self.corrections) > self.held:
            self.correct(self.corrections.pop(0))
        return decision


def demodulator(delay):
    return exact_front.AggressorDemodulator() if delay == 4 else EarlierUpdate(delay)


# ---- scenes --------------------------------------------------------------------------
def scene(seed, sir_db, fa, length, noise=True):
    """One 64-QAM burst pair on carrier 0 as the bench vectors build it."""
    run = make_cases.Run("phase_loop", seed, 4 * (START + length + 16))
    if not noise:
        run.noise_sigma = 0.0
    burst = run.burst(0, 0, START, length, QAM64, QAM64, sir_db=sir_db, fa=fa)
    samples, clips = make_cases.synthesize(run)
    victim, _ = exact_front.carrier_words(samples, clips, 0, 0, 0)
    aggressor, aggressor_clip = exact_front.carrier_words(samples, clips, 0, 0, 1)
    return burst, victim, aggressor, aggressor_clip


def ramp_scene(seed, fa, ramp, length):
    """Aggressor sector alone, its offset rising linearly by `ramp` from symbol 64 to the end."""
    run = make_cases.Run("phase_loop", seed, 4 * (START + length + 16))
    burst = run.burst(0, 0, START, length, QAM64, QAM64, fa=fa)
    burst["ramp"] = ramp
    symbols = run.total_cycles // make_cases.CARRIERS + 4
    air = (run.rng.normal(0, run.noise_sigma, (2, symbols))
           + 1j * run.rng.normal(0, run.noise_sigma, (2, symbols)))
    s0, s1 = channel.half_symbol_stream(channel.burst_amplitudes(burst["alevels"], QAM64)[:length])
    for phase, samples in ((0, s0), (1, s1)):
        carrier = np.array([true_phase(burst, n + 0.5 * phase) for n in range(length)])
        air[phase, START:START + length] += abs(burst["ga"]) * np.exp(2j * np.pi * carrier / TURN) * samples
    components = np.stack([air.real, air.imag], axis=-1)
    quantized, saturated = channel.quantize(components)
    words, clips = exact_front.buffer_words(quantized.transpose(1, 0, 2).reshape(-1, 4), saturated.any(axis=(0, 2)))
    return burst, [(0, 0, 0, 0)] * len(words), words, clips


def true_phase(burst, position):
    """Aggressor carrier phase in units at a symbol position (s1 lies at +0.5)."""
    phase = math.atan2(burst["ga"].imag, burst["ga"].real) * TURN / (2 * math.pi) + burst["fa"] * position
    ramp = burst.get("ramp", 0.0)
    if ramp and position > PREAMBLE_LEN:
        span = burst["alen"] - PREAMBLE_LEN
        phase += ramp * (position - PREAMBLE_LEN) ** 2 / (2 * span)
    return phase


def offset_at(burst, position):
    """Offset in units per symbol that the ramp has added at a symbol position."""
    span = burst["alen"] - PREAMBLE_LEN
    return burst.get("ramp", 0.0) * max(0, position - PREAMBLE_LEN) / span


# ---- one burst through the design demodulator -----------------------------------------
def track(burst, aggressor, aggressor_clip, acq, delay):
    """Phase error at the slicer and decision errors of every symbol of the burst.

    The phase error of symbol j is the angle of the FFE's response to a[j],
    formed from the taps that decided it and the NCO phase against the
    carrier phase of the three samples that carry a[j].
    """
    unit = demodulator(delay)
    length = burst["alen"]
    nco = {}
    errors = np.zeros(length)
    wrong = np.zeros(length, dtype=bool)
    for n in range(length + 1):
        word = START + n
        start = n == 0
        phase_now = 0 if start else unit.phase
        step_now = acq["fa"] if start else unit.step
        nco[n] = (phase_now, (phase_now + (signed16(step_now) >> 1)) & 0xFFFF)
        taps = [complex(tap_i >> 4, tap_q >> 4) for tap_i, tap_q in unit.taps]
        decision = unit.slot(aggressor[word], aggressor_clip[word], start, n, n < length, burst, acq,
                             exact_front.MU_AGGR, False)
        if start:
            continue

        # response to symbol j = n - 1 from z[2] (s1 of j), z[3] (s0 of j) and z[4] (s1 of j - 1)
        j = n - 1
        response = 0j
        for k, weight, sample_phase, position in ((2, 0.5, nco[j][1], j + 0.5), (3, 1.0, nco[j][0], j),
                                                  (4, 0.5, nco.get(j - 1, (0, 0))[1], j - 0.5)):
            if position < 0:
                continue
            angle = 2 * math.pi * (true_phase(burst, position) - sample_phase) / TURN
            response += taps[k] * weight * complex(math.cos(angle), math.sin(angle))
        errors[j] = math.atan2(response.imag, response.real) * TURN / (2 * math.pi)
        sent = burst["alevels"][j]
        wrong[j] = (decision.level_i, decision.level_q) != (int(sent[0]), int(sent[1]))
    return errors, wrong


def measure(burst, errors, wrong):
    """Pull-in symbol, hunting, slips and decision errors of one tracked burst."""
    length = burst["alen"]
    steady = errors[STEADY_FROM:length]
    centre = float(np.mean(steady))
    deviation = steady - centre
    low, high = float(np.min(deviation)), float(np.max(deviation))

    # Single excursions of the bang-bang loop reach the steady band's edge at
    # any time, so the settled symbol is sought within the first 512 only.
    early = np.abs(errors[:SETTLE_WINDOW] - centre)
    outside = np.nonzero(early > max(-low, high))[0]
    return {
        "pull_in": int(outside[-1]) + 1 if len(outside) else 0,
        "preamble": float(np.max(early[:PREAMBLE_LEN])),
        "band": max(-low, high),
        "peak": high - low,
        "rms": float(np.sqrt(np.mean(deviation ** 2))),
        "slip": bool(np.any(np.abs(errors[PREAMBLE_LEN:length]) > TURN / 8)),
        "data_errors": int(np.sum(wrong[PREAMBLE_LEN:length])),
        "steady_errors": int(np.sum(wrong[STEADY_FROM:length])),
        "bias": centre,
    }


def run_case(seed, sir_db, residual, delay, base=0, noise=True):
    """A burst whose NCO starts `residual` units per symbol below the true offset.

    Acquisition runs on the burst itself and keeps its phase and gain, and only
    its frequency word is replaced by the base offset.
    """
    burst, victim, aggressor, aggressor_clip = scene(seed, sir_db, base + residual, LONG_BURST, noise)
    acq = dict(exact_front.acquire(victim, aggressor, START, burst["psel"]), fa=base & 0xFFFF)
    errors, wrong = track(burst, aggressor, aggressor_clip, acq, delay)
    return measure(burst, errors, wrong)


def hold(seed, ramp, delay):
    """Ramp offsets at which the phase error first passes 45 degrees and the first decision fails."""
    burst, victim, aggressor, aggressor_clip = ramp_scene(seed, OFF_GRID, ramp, LONG_BURST)
    acq = exact_front.acquire(victim, aggressor, START, burst["psel"])
    errors, wrong = track(burst, aggressor, aggressor_clip, acq, delay)
    first_slip = np.nonzero(np.abs(errors[PREAMBLE_LEN:]) > TURN / 8)[0]
    first_error = np.nonzero(wrong[PREAMBLE_LEN:])[0]
    return tuple(offset_at(burst, PREAMBLE_LEN + found[0]) if len(found) else None
                 for found in (first_slip, first_error))


# ---- acquisition ---------------------------------------------------------------------------
def acquisition_residuals(seeds):
    """Largest aggressor offset left by acquisition over the specified range."""
    offsets = np.concatenate([np.linspace(-SPECIFIED_OFFSET, SPECIFIED_OFFSET, 33) + OFF_GRID,
                              [SPECIFIED_OFFSET - 0.61, -SPECIFIED_OFFSET + 0.61]])
    largest = {}
    for name, sir_db in SIR_CASES:
        worst = (0.0, 0.0, 0)
        count = 0
        for seed in seeds:
            for fa in offsets:
                burst, victim, aggressor, _ = scene(seed, sir_db, float(fa), SHORT_BURST)
                acq = exact_front.acquire(victim, aggressor, START, burst["psel"])
                residual = burst["fa"] - signed16(acq["fa"])
                count += 1
                if abs(residual) > abs(worst[0]):
                    worst = (residual, float(fa), seed)
        largest[name] = (worst, count)
    return largest


def acquisition_gain(seeds):
    """Initial tap against the nominal 2^17 / |ga| at offsets up to the specified edge."""
    ratios = {}
    for fa in (0.0, 100.0, 200.0, 300.0, SPECIFIED_OFFSET - 0.61):
        values = []
        for seed in seeds:
            burst, victim, aggressor, _ = scene(seed, 0.0, fa, SHORT_BURST)
            ainit = exact_front.acquire(victim, aggressor, START, burst["psel"])["ainit"]
            values.append(math.hypot(*ainit) * abs(burst["ga"]) / (1 << 17))
        ratios[fa] = float(np.mean(values))
    return ratios


# ---- tables ----------------------------------------------------------------------------
def summary(results):
    return {
        "pull_in": max(r["pull_in"] for r in results),
        "preamble": max(r["preamble"] for r in results),
        "band": min(r["band"] for r in results),
        "peak": max(r["peak"] for r in results),
        "rms": float(np.mean([r["rms"] for r in results])),
        "slips": sum(r["slip"] for r in results),
        "data_errors": sum(r["data_errors"] for r in results),
        "steady_errors": sum(r["steady_errors"] for r in results),
    }


def row(label, delay, residual, entry):
    return (f"{label:9s} {delay:5d} {residual:9.1f} {entry['pull_in']:7d} {entry['preamble']:5.0f} "
            f"{entry['band']:5.0f} {entry['peak']:7.0f} "
            f"{degrees(entry['peak']):6.2f} {entry['rms']:6.1f} {degrees(entry['rms']):5.2f} "
            f"{entry['slips']:5d} {entry['data_errors']:7d} {entry['steady_errors']:7d}")


HEADING = (f"{'case':9s} {'delay':>5s} {'residual':>9s} {'pull-in':>7s} {'pre':>5s} {'band':>5s} "
           f"{'p-p':>7s} {'deg':>6s} "
           f"{'rms':>6s} {'deg':>5s} {'slips':>5s} {'errors':>7s} {'steady':>7s}")


def sweep(label, sir_db, delay, magnitudes, seeds, base=0, noise=True):
    for magnitude in magnitudes:
        signs = (1, -1) if magnitude else (1,)
        results = [run_case(seed, sir_db, sign * magnitude, delay, sign * base, noise)
                   for seed in seeds for sign in signs]
        print(row(label, delay, magnitude, summary(results)), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Measure the aggressor phase loop on the exact model.")
    parser.add_argument("--quick", action="store_true", help="two seeds and fewer residuals")
    args = parser.parse_args()
    seeds = SEEDS[:2] if args.quick else SEEDS

    # acquisition
    largest = acquisition_residuals(range(300, 304 if args.quick else 316))
    for name, ((residual, fa, seed), count) in largest.items():
        print(f"acquisition, SIR {name}: largest residual {residual:+.2f} units/symbol "
              f"(offset {fa:+.2f}, seed {seed}) over {count} bursts")
    edge = round(max(abs(entry[0][0]) for entry in largest.values()) + 0.05, 1)
    ratios = acquisition_gain(range(300, 308))
    print("acquisition, initial aggressor tap over its nominal value: "
          + ", ".join(f"{ratio:.3f} at {fa:.0f}" for fa, ratio in ratios.items()))

    # pull-in and hunting
    residuals = [0.0, 0.5, 1.5, 2.5, edge, 8.0, 16.0, 32.0, 64.0, 96.0]
    if args.quick:
        residuals = [0.0, edge, 32.0]
    print()
    print(f"64-QAM aggressor, {LONG_BURST}-symbol bursts, seeds {list(seeds)}, both signs, residual from "
          f"symbol 0, steady state from symbol {STEADY_FROM}, errors from symbol {PREAMBLE_LEN}")
    print(HEADING)
    for delay in (4, 3):
        for name, sir_db in SIR_CASES:
            sweep(name, sir_db, delay, residuals, seeds)
        sweep("no noise", 0.0, delay, [0.0, edge], seeds, noise=False)
        sweep("edge 399", 0.0, delay, [0.0, edge], seeds, base=int(SPECIFIED_OFFSET) - 1)

    # hold range
    print()
    print(f"hold range: offset ramp of +-{HOLD_RAMP:.0f} units/symbol from symbol {PREAMBLE_LEN} to "
          f"{LONG_BURST - 1}, 0 dB")
    print(f"{'delay':>5s} {'seed':>5s} {'ramp':>6s} {'slip at':>8s} {'error at':>9s}")
    for delay in (4, 3):
        for seed in seeds[:2]:
            for sign in (1, -1):
                slip, error = hold(seed, sign * HOLD_RAMP, delay)
                text = ["{:+.1f}".format(value) if value is not None else "none" for value in (slip, error)]
                print(f"{delay:5d} {seed:5d} {sign * HOLD_RAMP:+6.0f} {text[0]:>8s} {text[1]:>9s}", flush=True)


if __name__ == "__main__":
    main()
