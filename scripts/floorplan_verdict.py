import argparse
import re
import sys

# Channels between partitions exist only at the top
CHANNELS = {"demod": 0, "tcdemod": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHANNELS))
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        print(f"FAIL channels {args.level}: cannot read {args.log}: {error}")
        sys.exit(1)

    utilization = [line for line in lines if line.startswith("utilization ")]
    channels = [line for line in lines if re.match(r"^(ok|FAIL)\s+channel between partitions", line)]
    failures = [line for line in lines if line.startswith("FAIL")]
    summary = [line for line in lines if line.startswith(f"floorplan check of {args.level}:")]

    for line in utilization + channels:
        print(f"  {line}")
    for line in failures:
        if line not in channels:
            print(f"  {line}")

    problems = []
    if not summary:
        problems.append("the floorplan check did not finish")
    if len(utilization) != 1:
        problems.append("no utilization figure")
    if len(channels) != CHANNELS[args.level]:
        problems.append(f"{len(channels)} channel figures, not {CHANNELS[args.level]}")
    if failures:
        problems.append(f"{len(failures)} floorplan items failed")
    if args.status != 0 and not problems:
        problems.append(f"the floorplan check exited with {args.status}")

    if problems:
        print(f"FAIL channels {args.level}: {', '.join(problems)} (log {args.log})")
        sys.exit(1)
    print(f"PASS channels {args.level}: every floorplan item of the routed layout holds")


if __name__ == "__main__":
    main()
