#!/usr/bin/env python3
# ============================================================================
# figures.py : cancellation and sign-error figures of the exact model
# ============================================================================
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cci_exact  # noqa: E402
import channel  # noqa: E402
import make_cases  # noqa: E402

import matplotlib  # noqa: E402

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

NAMES = ("QPSK", "16-QAM", "64-QAM")
SIR_DB = (0.0, 10.0, 20.0)
TRIALS = 8
LENGTH = 600
START = 100
VICTIM_OFFSET = 40.0
AGGRESSOR_OFFSET = 400.0
PREAMBLE_LEN = channel.PREAMBLE_LEN


# ---- one burst --------------------------------------------------------------------------
# Every trial puts both carrier offsets at the edge of the operating range, with
# the four sign pairs in turn, and the fractional part keeps them off the grid
# of the phase units.
def scene(seed, vmod, amod, sir_db):
    run = make_cases.Run("figure", seed, 4 * (START + LENGTH + 300))
    victim_sign = 1 if seed % 2 == 0 else -1
    aggressor_sign = 1 if (seed // 2) % 2 == 0 else -1
    burst = run.burst(0, 0, START, LENGTH, vmod, amod, sir_db=sir_db,
                      fv=victim_sign * (VICTIM_OFFSET - 0.37), fa=aggressor_sign * (AGGRESSOR_OFFSET - 0.61))
    samples, clips = make_cases.synthesize(run)
    return burst, samples, clips


def true_interference(burst):
    """Aggressor part of the victim sector before quantization, q units, [phase][symbol]."""
    alen = burst["alen"]
    amplitude = channel.burst_amplitudes(burst["alevels"], burst["amod"])[:alen]
    extended = np.concatenate([[0], amplitude, [0, 0]])
    cross = channel.apply_cross(burst["hx"], extended)
    rotation, _ = channel.rotation(burst["fa"], 0.0, alen + 3)
    return 4 * cross[:, 1:alen + 1] * rotation[1:alen + 1]


# The cleaned sample is compared with the victim sector's own samples less
# the true interference, turned by the same lane-table phasor as the
# reconstruction uses, so the residual holds the cancellation error and the
# rounding of the cleaned sample, but not the noise.
def residual_power(burst, samples, front):
    symbols = np.arange(PREAMBLE_LEN, burst["vlen"])
    truth = true_interference(burst)
    phasor = np.array([complex(*cci_exact.lane_sincos(front["psi"][n])) / 512 for n in symbols])
    error = power = 0.0
    for phase in (0, 1):
        received = samples[0, 0, 0, phase, START + symbols, :]
        victim = 4 * (received[:, 0] + 1j * received[:, 1]) - truth[phase, symbols]
        cleaned = np.array([complex(front["clean"][n][2 * phase], front["clean"][n][2 * phase + 1])
                            for n in symbols])
        error += np.sum(np.abs(cleaned - np.conj(phasor) * victim) ** 2)
        power += np.sum(np.abs(truth[phase, symbols]) ** 2)
    return error, power


def sign_errors(llrs, bits):
    return sum(1 for llr, bit in zip(llrs, bits) if llr == 0 or (llr < 0) != bool(bit))


# ---- grid of modulations and ratios -------------------------------------------------------
def measure():
    cells = {}
    offsets = {sir_db: [0.0, 0.0] for sir_db in SIR_DB}
    for vmod in range(3):
        for amod in range(3):
            for sir_db in SIR_DB:
                error = power = 0.0
                errors = bits_total = 0
                for trial in range(TRIALS):
                    burst, samples, clips = scene(1000 + trial, vmod, amod, sir_db)
                    result = cci_exact.run_words([burst], samples, clips)[id(burst)]
                    front = result["front"]
                    burst_error, burst_power = residual_power(burst, samples, front)
                    error += burst_error
                    power += burst_power
                    bits = channel.data_bits(burst["vlevels"], vmod)
                    errors += sign_errors(result["llrs"], bits)
                    bits_total += len(bits)
                    offsets[sir_db][0] = max(offsets[sir_db][0], abs(signed16(front["fv"]) - burst["fv"]))
                    offsets[sir_db][1] = max(offsets[sir_db][1], abs(signed16(front["fa"]) - burst["fa"]))
                cells[vmod, amod, sir_db] = (10 * math.log10(error / power), errors, bits_total)
    return cells, offsets


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# ---- output -------------------------------------------------------------------------------
def draw(folder, cells):
    fig, (left, right) = plt.subplots(1, 2, figsize=(10, 4))
    for vmod in range(3):
        for amod in range(3):
            label = f"{NAMES[vmod]} / {NAMES[amod]}"
            style = ("-", "--", ":")[amod]
            color = f"C{vmod}"
            left.plot(SIR_DB, [cells[vmod, amod, s][0] for s in SIR_DB], style, color=color, marker="o",
                      label=label)
            rates = [max(cells[vmod, amod, s][1] / cells[vmod, amod, s][2], 1e-5) for s in SIR_DB]
            right.semilogy(SIR_DB, rates, style, color=color, marker="o", label=label)
    left.set_xlabel("victim to aggressor power (dB)")
    left.set_ylabel("residual / interference (dB)")
    left.set_title("Residual interference over the data")
    left.grid(True)
    right.set_xlabel("victim to aggressor power (dB)")
    right.set_ylabel("sign error rate on data (0 drawn at 1e-5)")
    right.set_title("Victim sign errors")
    right.grid(True, which="both")
    right.legend(title="victim / aggressor", fontsize=7)
    fig.tight_layout()
    fig.savefig(os.path.join(folder, "cancellation.png"), dpi=110)
    plt.close(fig)


def main():
    parser = argparse.ArgumentParser(description="Draw the cancellation figure and print its values.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "figures"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells, offsets = measure()
    draw(args.out, cells)
    print(f"{'victim':8s} {'aggressor':10s}" + "".join(f"  SIR {s:2.0f} dB: residual, errors" for s in SIR_DB))
    for vmod in range(3):
        for amod in range(3):
            row = f"{NAMES[vmod]:8s} {NAMES[amod]:10s}"
            for sir_db in SIR_DB:
                residual, errors, bits_total = cells[vmod, amod, sir_db]
                row += f"  {residual:6.1f} dB {100 * errors / bits_total:6.2f}%{'':9s}"
            print(row)
    for sir_db in SIR_DB:
        print(f"largest offset left by acquisition at SIR {sir_db:.0f} dB: victim {offsets[sir_db][0]:.1f}, "
              f"aggressor {offsets[sir_db][1]:.1f} phase units per symbol")
    print(f"{TRIALS} bursts of {LENGTH} symbols per cell, {(LENGTH - PREAMBLE_LEN) * TRIALS} data symbols")


if __name__ == "__main__":
    main()
