#!/usr/bin/env python3
# ============================================================================
# line_clear_probe.py : which runs show a value left in the cleared
#                       aggressor delay line at the soft words
# ============================================================================
# A burst start keeps only the start word in the aggressor delay line and
# clears the older entries, so that the decisions of symbols 0 and 1 see
# zeros in place of the words read before the burst (design specification,
# section 5). At the read of symbol 1 the cleared entries are z[4] to z[7].
# The probe runs the reference model of each run once as specified and once
# with one of these entries left at a small value, and counts the bursts
# whose soft words differ. It changes nothing in the model's files: the
# planted value is set on the model's line right after the start has cleared
# it, where entry z[k] of the read of symbol 1 is the line's entry k - 2.
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cci_exact  # noqa: E402
import exact_front  # noqa: E402
import make_cases  # noqa: E402


def model_words(run, samples, clip_flags):
    expected = sorted((b for b in run.bursts if b["expected"]), key=lambda b: (b["offer"], run.bursts.index(b)))
    mu_victim = cci_exact.MU_VICTIM if run.mu_victim is None else run.mu_victim
    mu_aggr = cci_exact.MU_AGGR if run.mu_aggr is None else run.mu_aggr
    model = cci_exact.run_words(expected, samples, clip_flags, mu_aggr=mu_aggr, mu_victim=mu_victim,
                                restarts=run.epochs[1:])
    return [model[id(burst)]["words"] for burst in expected]


def planted(entry, value):
    """The model's slot method with cleared entry z[entry] left at value."""
    specified = exact_front.AggressorDemodulator.slot

    def slot_method(self, word, clip, start, *rest):
        decision = specified(self, word, clip, start, *rest)
        if start:
            if self.line[entry - 2] != (0, 0):
                raise SystemExit("the model's start left the entry uncleared")
            self.line[entry - 2] = value
        return decision
    return slot_method


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(make_cases.RUNS))
    parser.add_argument("--entry", type=int, default=4, help="entry z[k] at the read of symbol 1, 4 to 7")
    parser.add_argument("--value", default="1,0", help="planted sample I,Q in input steps")
    args = parser.parse_args()
    if not 4 <= args.entry <= 7:
        parser.error("the cleared entries at the read of symbol 1 are z[4] to z[7]")
    value = tuple(int(part) for part in args.value.split(","))
    if len(value) != 2 or value == (0, 0):
        parser.error("--value needs two parts, not both 0")

    specified = exact_front.AggressorDemodulator.slot
    for name in args.runs:
        run = make_cases.RUNS[name]()
        samples, clip_flags = make_cases.synthesize(run)
        exact_front.AggressorDemodulator.slot = specified
        reference = model_words(run, samples, clip_flags)
        exact_front.AggressorDemodulator.slot = planted(args.entry, value)
        try:
            changed = model_words(run, samples, clip_flags)
        finally:
            exact_front.AggressorDemodulator.slot = specified
        if len(changed) != len(reference):
            raise SystemExit(f"{name}: burst count differs")
        bursts = sum(1 for a, b in zip(reference, changed) if a != b)
        words = sum(sum(1 for x, y in zip(a, b) if x != y) for a, b in zip(reference, changed))
        total = sum(len(a) for a in reference)
        print(f"{name:12s} z[{args.entry}] =  {value[0]:+d}{value[1]:+d}j: "
              f"{bursts:3d} of {len(reference):3d} bursts, {words:5d} of {total:5d} words differ")


if __name__ == "__main__":
    main()
