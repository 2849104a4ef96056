#!/usr/bin/env python3
"""Compare a partition bench trace with the symbols sent and the model's lock point."""

import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case folder written by model/loop_design.py --stimulus")
    parser.add_argument("--max-errors", type=int, default=0)
    arguments = parser.parse_args()

    case = {}
    with open(f"{arguments.case}/case.txt") as source:
        for line in source:
            key, value = line.split()
            case[key] = value
    sent = np.load(f"{arguments.case}/symbols.npy")

    soft = []
    locked = []
    estimates = []
    with open(f"{arguments.case}/rtl_trace.txt") as source:
        for line in source:
            fields = line.split()
            if fields[0] == "snr":
                estimates.append(int(fields[2]) / 256)
                continue
            if len(fields) != 6:
                print(f"FAIL unparsed trace line: {line.strip()}")
                return 1
            soft.append(int(fields[1]))
            locked.append(fields[2] == "1" and fields[3] == "1")
    if not soft:
        print("FAIL empty trace")
        return 1

    last_unlocked = max((index for index, flag in enumerate(locked) if not flag), default=-1)
    lock = last_unlocked + 1
    if lock >= len(soft):
        print("FAIL no lock at the end of the trace")
        return 1

    decided = np.where(np.array(soft[lock:]) >= 0, 1, -1)
    best = None
    for delay in range(-8, 64):
        index = np.arange(lock + delay, lock + delay + len(decided)) % len(sent)
        for polarity in (1, -1):
            errors = int(np.count_nonzero(decided != polarity * sent[index]))
            if best is None or errors < best[0]:
                best = (errors, delay, polarity)

    model_lock = case.get("model_lock", "None")
    snr = f"{10 * np.log10(np.mean(estimates[1:])):.1f} dB" if len(estimates) > 1 else "none"
    print(f"lock at symbol {lock} (model {model_lock}), {best[0]} errors in {len(decided)} symbols "
          f"after lock, delay {best[1]}, polarity {best[2]:+d}, mean SNR estimate {snr}")
    if best[0] > arguments.max_errors:
        print("FAIL symbol errors after lock")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
