#!/usr/bin/env python3
# ============================================================================
# figures.py : convergence, tracking and step-size figures
# ============================================================================
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cci_model  # noqa: E402
import channel  # noqa: E402
import make_cases  # noqa: E402

import matplotlib  # noqa: E402

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

QAM64 = 2
TRIALS = 12


# ---- single-burst scenes ------------------------------------------------------------
def scene(seed, length, vmod=QAM64, amod=QAM64, sir_db=0.0, fv=None, fa=None):
    run = make_cases.Run("figure", seed, 4 * (length + 400))
    burst = run.burst(0, 0, 100, length, vmod, amod, sir_db=sir_db, fv=fv, fa=fa)
    samples, clips = make_cases.synthesize(run)
    return burst, samples, clips


def true_interference(burst):
    """Aggressor part of the victim sector in q units, [phase][symbol]."""
    alen = burst["alen"]
    amplitude = channel.burst_amplitudes(burst["alevels"], burst["amod"])[:alen]
    extended = np.concatenate([[0], amplitude, [0, 0]])
    cross = channel.apply_cross(burst["hx"], extended)
    rot0, _ = channel.rotation(burst["fa"], 0.0, alen + 3)
    return 4 * cross[:, 1:alen + 1] * rot0[1:alen + 1]


def residual_db(burst, trace):
    truth = true_interference(burst)
    estimate = np.zeros_like(truth)
    for n, phase, re, im in trace:
        estimate[phase, n] = re + 1j * im
    error = np.mean(np.abs(truth - estimate) ** 2, axis=0)
    return error, np.mean(np.abs(truth[0]) ** 2)


def victim_error(burst, trace):
    levels = burst["vlevels"]
    scale = np.where(np.arange(len(levels)) < channel.PREAMBLE_LEN, 256, channel.SPACING[burst["vmod"]])
    error = np.zeros(len(levels))
    for n, y_re, y_im, *_ in trace:
        error[n] = (y_re - levels[n, 0] * scale[n]) ** 2 + (y_im - levels[n, 1] * scale[n]) ** 2
    return error / (2 * 256 ** 2)


def smooth(values, width):
    kernel = np.ones(width) / width
    return np.convolve(values, kernel, mode="same")


def db(value):
    return 10 * np.log10(np.maximum(value, 1e-12))


# ---- DR2: convergence within the preamble ----------------------------------------------
def figure_preamble(folder, results):
    length = 320
    fig, axis = plt.subplots(figsize=(7, 4))
    for preamble_shift in (8, 9, 10):
        mu = cci_model.fields(mu_recon=(cci_model.MU_RECON & 0xF00) | preamble_shift)
        total = np.zeros(length)
        for trial in range(TRIALS):
            burst, samples, clips = scene(200 + trial, length)
            traces = {"recon": []}
            cci_model.run_burst(burst, samples, clips, mu, traces)
            error, power = residual_db(burst, traces["recon"])
            total += error / power
        curve = db(total / TRIALS)
        end = db(np.mean(total[56:64]) / TRIALS)
        results.append(("DR2", f"residual interference at symbol 63, recon preamble shift {preamble_shift}",
                        f"{end:.1f} dB"))
        axis.plot(np.arange(length), curve, label=f"preamble shift {preamble_shift}")
    axis.axvline(channel.PREAMBLE_LEN, color="grey", linestyle=":")
    axis.set_xlabel("victim symbol")
    axis.set_ylabel("residual / interference (dB)")
    axis.set_title("Reconstruction at equal power, 64-QAM")
    axis.grid(True)
    axis.legend()
    fig.tight_layout()
    fig.savefig(os.path.join(folder, "dr2_preamble_convergence.png"), dpi=110)
    plt.close(fig)


# ---- DR3: aggressor carrier offset -----------------------------------------------------
def figure_offset(folder, results):
    length = 1000
    offsets = [-400, -200, -100, -30, 0, 30, 100, 200, 400]
    fig, axis = plt.subplots(figsize=(7, 4))
    for rotate, label in ((True, "decisions rotated"), (False, "phase-free decisions")):
        curve = []
        for offset in offsets:
            total = 0.0
            for trial in range(TRIALS // 2):
                burst, samples, clips = scene(300 + trial, length, fa=offset + 0.37, sir_db=0.0)
                traces = {"recon": []}
                cci_model.run_burst(burst, samples, clips, None, traces, rotate_decisions=rotate)
                error, power = residual_db(burst, traces["recon"])
                total += np.mean(error[channel.PREAMBLE_LEN:]) / power
            curve.append(db(total / (TRIALS // 2)))
        axis.plot(offsets, curve, marker="o", label=label)
        results.append(("DR3", f"mean residual over data, {label}, offset 0 / 100 / 400",
                        f"{curve[4]:.1f} / {curve[6]:.1f} / {curve[8]:.1f} dB"))
    axis.set_xlabel("aggressor carrier offset (phase units per symbol)")
    axis.set_ylabel("residual / interference (dB)")
    axis.set_title("Cancellation over a 1000-symbol burst, equal power")
    axis.grid(True)
    axis.legend()
    fig.tight_layout()
    fig.savefig(os.path.join(folder, "dr3_offset_cancellation.png"), dpi=110)
    plt.close(fig)


# ---- DR1: tracking over the longest burst ---------------------------------------------------
def acquisition_spread(sir_db, trials):
    errors = []
    for trial in range(trials):
        burst, samples, clips = scene(400 + trial, 200, sir_db=sir_db)
        traces = {}
        cci_model.run_burst(burst, samples, clips, None, traces)
        errors.append(abs(traces["acq"]["fv"] - burst["fv"]))
        errors.append(abs(traces["acq"]["fa"] - burst["fa"]))
    return max(errors[0::2]), max(errors[1::2])


def figure_tracking(folder, results):
    for sir_db in (0.0, 10.0, 20.0):
        victim_worst, aggressor_worst = acquisition_spread(sir_db, 2 * TRIALS)
        results.append(("DR1", f"largest offset left by acquisition at SIR {sir_db:.0f} dB, victim / aggressor",
                        f"{victim_worst:.1f} / {aggressor_worst:.1f} units"))

    length = 4095
    fig, axis = plt.subplots(figsize=(7, 4))
    for residual in (0, 5, 10, 15, 20, 30):
        burst, samples, clips = scene(500, length, sir_db=20.0, fv=23.5, fa=-117.5)

        def adjust(acq, residual=residual, burst=burst):
            acq["fv"] = int(round(burst["fv"])) + residual

        traces = {"victim": []}
        llrs = cci_model.run_burst(burst, samples, clips, None, traces, adjust=adjust)
        error = victim_error(burst, traces["victim"])
        bits = channel.data_bits(burst["vlevels"], burst["vmod"])
        rate = cci_model.sign_errors(llrs, bits) / len(bits)
        axis.plot(np.arange(length), db(smooth(error, 64)), label=f"{residual} units")
        results.append(("DR1", f"64-QAM over 4095 symbols, victim residual offset {residual} units",
                        f"MSE {db(np.mean(error[-512:])):.1f} dB at the end, sign errors {100 * rate:.2f}%"))
    axis.set_xlabel("victim symbol")
    axis.set_ylabel("equalizer error (dB)")
    axis.set_title("Victim FFE tracking a residual carrier offset")
    axis.grid(True)
    axis.legend(title="residual offset")
    fig.tight_layout()
    fig.savefig(os.path.join(folder, "dr1_phase_tracking.png"), dpi=110)
    plt.close(fig)


# ---- coincident starts -------------------------------------------------------------------
def figure_coincident(folder, results):
    levels = [0, 5, 10, 15, 20, 30]
    fig, axis = plt.subplots(figsize=(7, 4))
    for vmod, name in ((0, "QPSK"), (1, "16-QAM"), (2, "64-QAM")):
        curve = []
        for sir_db in levels:
            errors = bits_total = 0
            for trial in range(TRIALS // 2):
                burst, samples, clips = scene(600 + trial, 640, vmod=vmod, amod=QAM64, sir_db=sir_db)
                errors += cci_model.burst_errors(burst, samples, clips)
                bits_total += len(channel.data_bits(burst["vlevels"], vmod))
            curve.append(max(errors / bits_total, 1e-5))
        axis.semilogy(levels, curve, marker="o", label=name)
        results.append(("coincident", f"{name} victim, 64-QAM aggressor, SIR 0 / 10 / 20 dB",
                        " / ".join(f"{100 * curve[levels.index(s)]:.2f}%" for s in (0, 10, 20))))
    axis.set_xlabel("victim to aggressor power (dB)")
    axis.set_ylabel("sign error rate on data")
    axis.set_title("Coincident starts, 640-symbol bursts")
    axis.grid(True, which="both")
    axis.legend()
    fig.tight_layout()
    fig.savefig(os.path.join(folder, "coincident_starts.png"), dpi=110)
    plt.close(fig)


# ---- step sizes ---------------------------------------------------------------------------
def step_table(results):
    runs = []
    for name in ("modulations", "regs"):
        run = make_cases.RUNS[name]()
        runs.append((run, *make_cases.synthesize(run)))

    def rate(mu):
        errors = bits_total = 0
        for run, samples, clips in runs:
            for burst in run.bursts:
                if burst["expected"] and burst["on_air"]:
                    errors += cci_model.burst_errors(burst, samples, clips, mu)
                    bits_total += len(channel.data_bits(burst["vlevels"], burst["vmod"]))
        return errors / bits_total

    registers = {"MU_AGGR": cci_model.MU_AGGR, "MU_RECON": cci_model.MU_RECON, "MU_VICTIM": cci_model.MU_VICTIM}
    nibbles = {"MU_AGGR": (0, 4), "MU_RECON": (0, 8), "MU_VICTIM": (0, 4, 8)}
    results.append(("steps", "reset values", f"{100 * rate(cci_model.fields()):.2f}%"))
    for register, positions in nibbles.items():
        for position in positions:
            for delta in (-1, 1):
                value = registers[register]
                field = (value >> position) & 15
                if not 0 <= field + delta <= 15:
                    continue
                changed = (value & ~(15 << position)) | ((field + delta) << position)
                arguments = {"mu_aggr": None, "mu_recon": None, "mu_victim": None}
                arguments[register.lower()] = changed
                results.append(("steps", f"{register} = 0x{changed:04X}",
                                f"{100 * rate(cci_model.fields(**arguments)):.2f}%"))


# ---- main -----------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Draw the model figures and print their figures.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "figures"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    results = []
    figure_preamble(args.out, results)
    figure_offset(args.out, results)
    figure_tracking(args.out, results)
    figure_coincident(args.out, results)
    step_table(results)
    for topic, item, value in results:
        print(f"{topic:11s} {item:75s} {value}")


if __name__ == "__main__":
    main()
