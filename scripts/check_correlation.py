import argparse
import re
import sys

from report_input import InputError, plain, read_pairs

LIMIT_PCT = 10.0
MIN_LENGTH_UM = 100.0

UNITS_PF = {"PF": 1.0, "FF": 1e-3}


def fail(message):
    print(f"FAIL correlation: {message}")
    sys.exit(1)


# Total capacitance of each net in pF, from the D_NET lines
def read_spef(path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    try:
        with open(path) as spef:
            for line in spef:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2].upper() not in UNITS_PF:
                        raise InputError(f"{path}: capacitance unit not understood: {line.strip()}")
                    scale = float(fields[1]) * UNITS_PF[fields[2].upper()]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif line.startswith("*D_NET"):
                    in_map = False
                    fields = line.split()
                    if len(fields) != 3 or scale is None:
                        raise InputError(f"{path}: net line not understood: {line.strip()}")
                    name = names.get(fields[1], fields[1])
                    totals[plain(name)] = float(fields[2]) * scale
                elif in_map and line.startswith("*"):
                    fields = line.split()
                    if len(fields) != 2:
                        in_map = False
                        continue
                    names[fields[0]] = fields[1]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not totals:
        raise InputError(f"{path} holds no net")
    return totals


def read_lengths(path):
    return read_pairs(path, "routed net")


def main():
    try:
        run()
    except InputError as error:
        fail(str(error))


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extraction", required=True)
    args = parser.parse_args()

    lengths = read_lengths(args.lengths)
    estimate = read_spef(args.estimate)
    extraction = read_spef(args.extraction)

    long_nets = sorted(name for name, length in lengths.items() if length > MIN_LENGTH_UM)
    if not long_nets:
        fail(f"{args.level} has no routed net over {MIN_LENGTH_UM:.0f} um")
    missing = [name for name in long_nets if name not in estimate or name not in extraction]
    if missing:
        fail(f"{args.level}: {len(missing)} nets over {MIN_LENGTH_UM:.0f} um lack a figure in one SPEF, such as {missing[0]}")

    estimated = sum(estimate[name] for name in long_nets)
    extracted = sum(extraction[name] for name in long_nets)
    difference = 100.0 * (estimated - extracted) / extracted

    # NETS THAT DIFFER MOST
    worst = sorted(long_nets, key=lambda name: abs(estimate[name] - extraction[name]), reverse=True)[:5]
    for name in worst:
        print(f"  {name}: {lengths[name]:.0f} um, estimate {estimate[name] * 1e3:.1f} fF, "
              f"extraction {extraction[name] * 1e3:.1f} fF")

    verdict = "PASS" if abs(difference) <= LIMIT_PCT else "FAIL"
    print(f"{verdict} correlation {args.level}: {len(long_nets)} nets over {MIN_LENGTH_UM:.0f} um, "
          f"estimate {estimated:.2f} pF, extraction {extracted:.2f} pF, "
          f"difference {difference:+.1f} % (within {LIMIT_PCT:.0f} %)")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
