#!/usr/bin/env python3
# ============================================================================
# make_bad.py : bench run with a wrong model word and block order
# ============================================================================
import argparse
import os
import shutil

COPIED = ("stim.hex", "mac.hex", "bursts.hex", "run.hex")


def main():
    parser = argparse.ArgumentParser(description="Copy a run folder with two planted faults in expect.hex.")
    parser.add_argument("source", help="run folder, for example tests/cases/modulations")
    parser.add_argument("target", help="run folder to write, named as the run")
    args = parser.parse_args()
    os.makedirs(args.target, exist_ok=True)
    for name in COPIED:
        shutil.copy(os.path.join(args.source, name), os.path.join(args.target, name))

    with open(os.path.join(args.source, "expect.hex")) as handle:
        lines = handle.read().split()
    first_words = {}
    for index, line in enumerate(lines):
        first_words.setdefault(line[0:2], index)
    if "00" not in first_words or "01" not in first_words:
        raise SystemExit("make_bad: the run needs bursts 0 and 1")

    # one bit of LLR 1 in word 3 of burst 0
    index = first_words["00"] + 3
    word = int(lines[index][15:23], 16) ^ (1 << 7)
    lines[index] = lines[index][:15] + f"{word:08x}"

    # the first block of burst 1 ready one slot before that of burst 0
    ready = int(lines[first_words["00"]][7:15], 16) - 1
    for index in range(first_words["01"], len(lines)):
        if lines[index][0:2] != "01" or index - first_words["01"] >= 32:
            break
        lines[index] = lines[index][:7] + f"{ready:08x}" + lines[index][15:]

    with open(os.path.join(args.target, "expect.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
