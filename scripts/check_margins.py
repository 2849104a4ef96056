import argparse
import os
import re
import sys

import layouts
from report_input import InputError, plain

STAGES = {"place": "placed", "cts": "post-tree", "grt": "global route"}
MARGIN_STAGES = {"place": "place", "cts": "cts", "grt": "grt"}

# A stage's timing must agree with the worst slack that its own step reported
# to within this much, or the stage was not timed as the flow timed it.
AGREEMENT_NS = 0.05

# A margin is judged on the endpoints whose slack at the stage lies within
# this much of it
WINDOW_NS = 1.0

# Path classes of each level, in the order the record lists them
CLASSES = {
    "demod": ("inside", "ports", "scan"),
    "tcdemod": ("own", "crossing", "boundary", "scan"),
}
ALL_CLASSES = {kind for kinds in CLASSES.values() for kind in kinds}

# A scan flop's scan data input, where the chains' hops end
SCAN_DATA = "/SCD"

# The top's partition instances
PARTITION = re.compile(r"^u_demod\d+/")

# The SRAMs and clock gates have no clock-sink line. Every one of them is on
# the core clock, so a pin of one takes that clock.
CORE_CLOCK = "clk"

MARGIN = re.compile(r"^set margin\((setup|hold),(\w+)(?:,(\w+))?\)\s+(\S+)$")
LEVEL_MARGIN = re.compile(r"^set level_margin\((\w+),(setup|hold),(\w+),(\w+)\)\s+(\S+)$")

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


# Margin of each check, stage and class, such as margins["setup", "place",
# "inside"]. A stage without class lines gives its one margin to every class.
def read_margins(path, classes, stages=MARGIN_STAGES.values(), level=None):
    by_stage = {}
    by_class = {}
    own = {}
    try:
        with open(path) as setup:
            for number, line in enumerate(setup, 1):
                line = line.strip()
                if line.startswith("set level_margin("):
                    match = LEVEL_MARGIN.match(line)
                    if not match:
                        raise InputError(f"{path}:{number}: margin line not understood: {line}")
                    name, check, stage, kind, value = match.groups()
                    try:
                        value = float(value)
                    except ValueError:
                        raise InputError(f"{path}:{number}: margin is not a number: {line}")
                    if name == level:
                        own[check, stage, kind] = value
                    continue
                if not line.startswith("set margin("):
                    continue
                match = MARGIN.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: margin line not understood: {line}")
                check, stage, kind, value = match.groups()
                try:
                    value = float(value)
                except ValueError:
                    raise InputError(f"{path}:{number}: margin is not a number: {line}")
                if kind is None:
                    by_stage[check, stage] = value
                elif kind not in ALL_CLASSES:
                    raise InputError(f"{path}:{number}: no path class {kind}")
                else:
                    by_class[check, stage, kind] = value
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    # A level's own margins stand in for the shared ones
    for key, value in own.items():
        if key not in by_class:
            raise InputError(f"{path} sets {level}'s own {key[0]} margin for {key[1]} {key[2]}, but no shared one")
        by_class[key] = value

    margins = {}
    for check in ("setup", "hold"):
        for stage in stages:
            # Synthesis times no hold, so it keeps no hold margin
            if check == "hold" and stage == "synth":
                continue
            given = [key for key in by_class if key[:2] == (check, stage)]
            for kind in classes:
                if given:
                    if (check, stage, kind) not in by_class:
                        raise InputError(f"{path} sets {check} margins by class for {stage}, but none for {kind}")
                    margins[check, stage, kind] = by_class[check, stage, kind]
                elif (check, stage) in by_stage:
                    margins[check, stage, kind] = by_stage[check, stage]
                else:
                    raise InputError(f"{path} sets no {check} margin for {stage}")
    return margins


# The sign-off's own timing facts: setup, recovery and output checks for
# "max", their hold counterparts for "min". The check and startpoint of each
# endpoint's worst path go into details when it is given.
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
                if name in slack and slack[name] <= value:
                    continue
                slack[name] = value
                if details is not None:
                    details[name] = (fields[2], plain(fields[6]) if len(fields) > 6 else "")
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not slack:
        raise InputError(f"{path} holds no {side} slack")
    return slack


# The clock of every register instance, from the sign-off's clock sinks
def read_clocks(path):
    clocks = {}
    try:
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "sink":
                    continue
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: sink line not understood")
                instance = plain(fields[2]).rsplit("/", 1)[0]
                if clocks.get(instance, fields[1]) != fields[1]:
                    raise InputError(f"{path}:{number}: {instance} is clocked by both {clocks[instance]} and {fields[1]}")
                clocks[instance] = fields[1]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not clocks:
        raise InputError(f"{path} lists no clock sink")
    return clocks


# The class of one path, by the rules of the record's table of classes
def path_class(level, end, start, clocks):
    if level == "demod":
        if "/" not in end or "/" not in start:
            return "ports"
        return "scan" if end.endswith(SCAN_DATA) else "inside"
    if PARTITION.match(end) or PARTITION.match(start):
        return "boundary"
    if end.endswith(SCAN_DATA):
        return "scan"
    if "/" in end and "/" in start:
        capture = clocks.get(end.rsplit("/", 1)[0], CORE_CLOCK)
        launch = clocks.get(start.rsplit("/", 1)[0], CORE_CLOCK)
        if capture != launch:
            return "crossing"
    return "own"


# The class of every endpoint, from its worst path at sign-off
def classify(level, details, clocks):
    if level not in CLASSES:
        raise InputError(f"no path classes for level {level}")
    return {end: path_class(level, end, start, clocks) for end, (check, start) in details.items()}


# One class at one stage: the endpoints that both timed, those that met the
# margin and those of the latter that fail at sign-off, and the window of
# endpoints near the margin with the largest loss in it. Losses are rounded
# to the 1 ps that the stage reports give, so that a loss equal to the margin
# holds.
def judge(slack, signoff, classes, kind, margin):
    common = [name for name in slack if name in signoff and classes[name] == kind]
    met = [name for name in common if slack[name] >= margin]
    missed = [name for name in met if signoff[name] < 0.0]
    window = [name for name in common if round(abs(slack[name] - margin), 6) <= WINDOW_NS]
    lost_at = max(window, key=lambda name: slack[name] - signoff[name], default=None)
    loss = None if lost_at is None else round(slack[lost_at] - signoff[lost_at], 3)
    return {
        "kind": kind,
        "margin": margin,
        "worst": min((slack[name] for name in common), default=None),
        "common": len(common),
        "met": len(met),
        "missed": sorted(missed, key=signoff.get),
        "window": len(window),
        "loss": loss,
        "lost_at": lost_at,
        "headroom": None if loss is None else round(margin - loss, 3),
        "held": not missed and (loss is None or loss <= margin),
    }


# The project's own open items are the rows of signoff/pending whose key
# has no colon; the sign-off command's own rows have one. A margin that
# misses is open, not failed, while its key stands there with a reason.
def read_pending(path):
    rows = {}
    try:
        with open(path) as pending:
            for number, line in enumerate(pending, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                if ":" in key:
                    continue
                if not reason.strip():
                    raise InputError(f"{path}:{number}: no reason for {key}")
                rows[key] = reason.strip()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return rows


def miss_key(level, stage, kind, check):
    return f"margin-{level}-{stage}-{kind}-{check}"


# A margin as the set-up gives it, to at least 10 ps
def margin_text(value):
    return f"{value:.2f}" if round(value, 2) == value else f"{value:.3f}"


# The verdict in words
def verdict_text(result, signoff, details):
    text = (f"margin {margin_text(result['margin'])} ns, {result['common']} endpoints, {result['met']} meet it and "
            f"{len(result['missed'])} of those fail at sign-off; ")
    if result["lost_at"] is None:
        return text + f"no endpoint within {WINDOW_NS:.1f} ns of the margin"
    end = result["lost_at"]
    return text + (f"{result['window']} within {WINDOW_NS:.1f} ns of it, largest loss {result['loss']:.3f} ns "
                   f"(headroom {result['headroom']:.3f} ns) at {end} from {details[end][1]}")


# Why a class missed its margin
def miss_text(result, signoff, details):
    reasons = []
    if result["lost_at"] is not None and result["loss"] > result["margin"]:
        end = result["lost_at"]
        reasons.append(f"loss {result['loss']:.3f} ns over the {margin_text(result['margin'])} ns margin "
                       f"at {end} from {details[end][1]}")
    if result["missed"]:
        end = result["missed"][0]
        reasons.append(f"{len(result['missed'])} endpoints met the margin and fail at sign-off, "
                       f"the worst {end} at {signoff[end]:.3f} ns")
    return " and ".join(reasons)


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
    parser.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # The sign-off must have timed the layout that the stages led to
    try:
        difference = layouts.compare(args.layout, args.signoff_layout)
    except (OSError, ValueError) as error:
        fail(f"cannot compare layouts: {error}")
    if difference:
        fail(f"the sign-off timed another layout ({difference})")

    if args.level not in CLASSES:
        fail(f"no path classes for level {args.level}")
    margins = read_margins(args.margins, CLASSES[args.level], level=args.level)
    details = {}
    signoff = read_signoff(args.signoff, "max", details)
    classes = classify(args.level, details, read_clocks(args.signoff))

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
        stages.append((kind, slack))

    # ENDPOINTS
    # The worst at sign-off and at each stage, each of which every stage
    # must have timed.
    chosen = set(sorted(signoff, key=signoff.get)[:args.worst])
    for kind, slack in stages:
        chosen |= set(name for name in sorted(slack, key=slack.get)[:5] if name in signoff)
    for kind, slack in stages:
        absent = sorted(name for name in chosen if name not in slack)
        if absent:
            fail(f"{args.level} {STAGES[kind]} did not time {len(absent)} chosen endpoints, such as {absent[0]}")

    # MARGINS
    misses = []
    lines = []
    for kind, slack in stages:
        for path_kind in CLASSES[args.level]:
            result = judge(slack, signoff, classes, path_kind, margins["setup", MARGIN_STAGES[kind], path_kind])
            name = f"{STAGES[kind]} {path_kind}"
            key = miss_key(args.level, kind, path_kind, "setup")
            verdict = "PASS" if result["held"] else "OPEN" if key in pending else "FAIL"
            if verdict == "FAIL":
                misses.append(f"{name}: {miss_text(result, signoff, details)}")
            elif verdict == "PASS" and key in pending:
                misses.append(f"{name}: held, so {key} must leave signoff/pending")
            lines.append((name, result))
            print(f"{verdict} margins {args.level} {name}: "
                  f"{verdict_text(result, signoff, details)}{' (' + key + ' is pending)' if verdict == 'OPEN' else ''}")
            for end in result["missed"][:5]:
                print(f"  {end}: {slack[end]:.3f} ns at {STAGES[kind]}, {signoff[end]:.3f} ns at sign-off")

    # TABLE
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    rows = sorted(chosen, key=signoff.get)
    headings = ["endpoint", "class"] + [STAGES[kind] for kind, slack in stages] + ["signed off"]
    cells = [[f"``{name}``", classes[name]] + [f"{slack[name]:.3f}" for kind, slack in stages] + [f"{signoff[name]:.3f}"]
             for name in rows]
    summary = [["stage and class", "margin", "worst slack", "endpoints", "meeting margin", "failing at sign-off",
                "in window", "largest loss", "headroom", "verdict"]]
    for name, result in lines:
        summary.append([name, margin_text(result["margin"]), "" if result["worst"] is None else f"{result['worst']:.3f}",
                        str(result["common"]), str(result["met"]), str(len(result["missed"])), str(result["window"]),
                        f"no endpoint within {WINDOW_NS:.0f} ns" if result["loss"] is None else f"{result['loss']:.3f}",
                        "" if result["headroom"] is None else f"{result['headroom']:.3f}",
                        "held" if result["held"] else "miss"])
    with open(args.table, "w") as table:
        table.write(f"Setup slack of the worst endpoints of ``{args.level}`` in ns at the slow corner, generated by\n"
                    f"``scripts/check_margins.py``.\n\n")
        table.write(grid(headings, cells))
        table.write("\n")
        table.write(grid(summary[0], summary[1:]))
    print(f"margins {args.level}: table of {len(rows)} endpoints in {args.table}")
    if misses:
        for line in misses:
            print(f"FAIL margins {args.level} {line}")
        fail(f"{args.level}: {len(misses)} stage margins missed")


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
