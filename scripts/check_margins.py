import argparse
import os
import re
import sys

import layouts
from report_input import InputError, plain

STAGES = {"place": "placed", "cts": "post-tree", "grt": "global route"}
MARGIN_STAGES = {"place": "place", "cts": "cts", "grt": "route"}

# A stage's timing must agree with the worst slack that its own step reported
# to within this much, or the stage was not timed as the flow timed it.
AGREEMENT_NS = 0.05

ENDPOINT = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(\S+ group .+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")


def fail(message):
    print(f"FAIL margins: {message}")
    sys.exit(1)


def read_endpoints(path):
    slack = {}
    try:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                line = line.rstrip()
                if not line or HEADER.match(line):
                    continue
                match = ENDPOINT.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: line not understood: {line}")
                name, value = plain(match.group(1)), float(match.group(4))
                slack[name] = min(value, slack.get(name, value))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not slack:
        raise InputError(f"{path} lists no endpoint")
    return slack


def read_summary(path, key="setup_wns_ns"):
    try:
        with open(path) as summary:
            for line in summary:
                fields = line.split()
                if len(fields) == 2 and fields[0] == key:
                    return float(fields[1])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    raise InputError(f"{path} gives no {key}")


# Margin of each check and stage, such as margins["setup", "place"]
def read_margins(path, stages=MARGIN_STAGES.values()):
    margins = {}
    try:
        with open(path) as setup:
            for line in setup:
                match = re.match(r"^set margin\((setup|hold),(\w+)\)\s+(\S+)$", line.strip())
                if match:
                    margins[match.group(1), match.group(2)] = float(match.group(3))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for check in ("setup", "hold"):
        for stage in stages:
            if (check, stage) not in margins:
                raise InputError(f"{path} sets no {check} margin for {stage}")
    return margins


# The sign-off's own timing facts: setup, recovery and output checks for
# "max", their hold counterparts for "min". Each endpoint's check and
# startpoint go into details when it is given.
def read_signoff(path, side="max", details=None):
    slack = {}
    try:
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != side:
                    continue
                if len(fields) < 6:
                    raise InputError(f"{path}:{number}: slack line not understood")
                value = float(fields[4])
                name = plain(fields[5])
                slack[name] = min(value, slack.get(name, value))
                if details is not None:
                    details[name] = (fields[2], plain(fields[6]) if len(fields) > 6 else "")
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not slack:
        raise InputError(f"{path} holds no {side} slack")
    return slack


# The endpoints that both timed, those of them that met the stage's margin,
# and those of the latter that fail at sign-off
def held(slack, signoff, margin):
    common = [name for name in slack if name in signoff]
    met = [name for name in common if slack[name] >= margin]
    missed = [name for name in met if signoff[name] < 0.0]
    return common, met, missed


def main():
    try:
        run()
    except InputError as error:
        fail(str(error))


def run():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--margins", required=True, help="the technology set-up's tech.tcl")
    parser.add_argument("--stage", action="append", required=True, metavar="KIND:ENDPOINTS:SUMMARY")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing facts at the slow corner")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--signoff-layout", required=True, help="the layout that the sign-off exported")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    # The sign-off must have timed the layout that the stages led to
    try:
        difference = layouts.compare(args.layout, args.signoff_layout)
    except (OSError, ValueError) as error:
        fail(f"cannot compare layouts: {error}")
    if difference:
        fail(f"the sign-off timed another layout ({difference})")

    margins = read_margins(args.margins)
    signoff = read_signoff(args.signoff)

    stages = []
    for item in args.stage:
        kind, endpoints, summary = item.split(":")
        if kind not in STAGES:
            fail(f"unknown stage {kind}")
        slack = read_endpoints(endpoints)
        worst = min(slack.values())
        reported = read_summary(summary)
        if abs(worst - reported) > AGREEMENT_NS:
            fail(f"{args.level} {STAGES[kind]}: worst slack {worst:.3f} ns here, {reported:.3f} ns in {summary}")
        stages.append((kind, slack, margins["setup", MARGIN_STAGES[kind]]))

    # ENDPOINTS
    # The worst at sign-off and at each stage, each of which every stage
    # must have timed.
    chosen = set(sorted(signoff, key=signoff.get)[:args.worst])
    for kind, slack, margin in stages:
        chosen |= set(name for name in sorted(slack, key=slack.get)[:5] if name in signoff)
    for kind, slack, margin in stages:
        absent = sorted(name for name in chosen if name not in slack)
        if absent:
            fail(f"{args.level} {STAGES[kind]} did not time {len(absent)} chosen endpoints, such as {absent[0]}")

    # MARGINS
    failures = 0
    lines = []
    for kind, slack, margin in stages:
        common, met, missed = held(slack, signoff, margin)
        closest = min((signoff[name] for name in met), default=float("nan"))
        verdict = "PASS" if not missed else "FAIL"
        if missed:
            failures += 1
        lines.append((STAGES[kind], margin, min(slack.values()), len(common), len(met), len(missed), closest))
        print(f"{verdict} margins {args.level} {STAGES[kind]}: worst slack {min(slack.values()):.3f} ns, "
              f"margin {margin:.2f} ns, {len(met)} of {len(common)} "
              f"endpoints meet it, {len(missed)} of those fail at sign-off, whose least signed-off slack is {closest:.3f} ns")
        for name in sorted(missed, key=signoff.get)[:5]:
            print(f"  {name}: {slack[name]:.3f} ns at {STAGES[kind]}, {signoff[name]:.3f} ns at sign-off")

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    rows = sorted(chosen, key=signoff.get)
    headings = ["endpoint"] + [STAGES[kind] for kind, slack, margin in stages] + ["signed off"]
    cells = [[f"``{name}``"] + [f"{slack[name]:.3f}" for kind, slack, margin in stages] + [f"{signoff[name]:.3f}"] for name in rows]
    summary = [["stage", "margin", "worst slack", "endpoints", "meeting margin", "failing at sign-off", "least signed-off slack"]]
    summary += [[stage, f"{margin:.2f}", f"{worst:.3f}", str(common), str(met), str(missed), f"{closest:.3f}"]
                for stage, margin, worst, common, met, missed, closest in lines]
    with open(args.table, "w") as table:
        table.write(f"Setup slack of the worst endpoints of ``{args.level}`` in ns at the slow corner, generated by\n"
                    f"``scripts/check_margins.py``.\n\n")
        table.write(grid(headings, cells))
        table.write("\n")
        table.write(grid(summary[0], summary[1:]))
    print(f"margins {args.level}: table of {len(rows)} endpoints in {args.table}")
    if failures:
        sys.exit(1)


# A reStructuredText simple table
def grid(headings, rows):
    widths = [max(len(row[column]) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    main()
