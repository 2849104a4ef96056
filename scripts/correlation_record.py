import argparse
import collections
import datetime
import hashlib
import json
import os
import subprocess
import sys

import layouts
from check_correlation import MIN_LENGTH_UM, read_lengths, read_spef
from check_margins import (AGREEMENT_NS, CLASSES, WINDOW_NS, classify, grid, judge, read_clocks, read_endpoints,
                           margin_text, miss_key, miss_text, read_margins, read_pending, read_signoff, read_summary, verdict_text)
from report_input import InputError, read_pairs

# Stage, its name in the record, the set-up's margin it closes against, and
# which estimates it has.
STAGES = {
    "synth": ("synthesis", "synth", {"setup"}),
    "floorplan": ("floorplan", "floorplan", {"setup", "hold"}),
    "place": ("placement", "place", {"setup", "hold", "nets"}),
    "cts": ("clock tree", "cts", {"setup", "hold", "nets"}),
    "grt": ("global route", "grt", {"setup", "hold", "nets"}),
    "route": ("detailed route", "route", {"setup", "hold", "nets"}),
    "eco": ("ECO", "route", {"setup", "hold", "nets"}),
}

# What each stage's wire length is
LENGTHS = {
    "place": "pin half perimeter",
    "cts": "pin half perimeter",
    "grt": "global routes",
    "route": "drawn wires",
    "eco": "drawn wires",
}

# Why a stage has no figure
MISSING = {
    "nets": {
        "synth": "no placement",
        "floorplan": "no placement",
    },
    "hold": {
        "synth": "synthesis times no hold",
    },
}

# Synthesis leaves the reset nets to the layout, unbuffered, so it has no
# estimate of the recovery and removal checks, nor of any other path that
# a reset register launches (the clock gate's enable).
RESET_CHECKS = ("recovery", "removal")

CORNERS = {"setup": "slow", "hold": "fast"}
WORST_AT_SIGNOFF = 10
WORST_AT_STAGE = 3


def stage_slack(work, stage, check):
    if stage == "synth":
        return read_pairs(os.path.join(work, "synth_setup.tsv"), "endpoint")
    return read_endpoints(os.path.join(work, f"{stage}_{check}.rpt"))


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return sha.hexdigest()[:12]


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


# NETS
# Totals over the nets routed over 100 um at sign-off that the stage has
def compare_nets(work, stage, long_nets, extraction, routed):
    estimate = read_spef(os.path.join(work, f"{stage}_nets", "estimate.spef"))
    lengths = read_lengths(os.path.join(work, f"{stage}_nets", "lengths.tsv"))
    found = [name for name in long_nets if name in estimate and name in lengths]
    if not found:
        raise InputError(f"{stage}: none of the {len(long_nets)} long nets has an estimate")
    capacitance = sum(estimate[name] for name in found)
    extracted = sum(extraction[name] for name in found)
    length = sum(lengths[name] for name in found)
    drawn = sum(routed[name] for name in found)
    return {
        "found": len(found),
        "capacitance": capacitance,
        "extracted": extracted,
        "capacitance_pct": 100.0 * (capacitance - extracted) / extracted,
        "length": length,
        "drawn": drawn,
        "length_pct": 100.0 * (length - drawn) / drawn,
    }


# A loss, headroom or slack in the tables
def figure(value):
    return "" if value is None else f"{value:+.3f}"


def level_section(args):
    if args.level not in CLASSES:
        raise InputError(f"no path classes for level {args.level}")
    level_classes = CLASSES[args.level]
    margins = read_margins(args.margins, level_classes, {STAGES[stage][1] for stage in args.stages}, level=args.level)

    # The sign-off must have timed the layout that the stages led to
    try:
        difference = layouts.compare(args.layout, args.signoff_layout)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot compare layouts: {error}")
    if difference:
        raise InputError(f"the sign-off timed another layout ({difference})")

    # Each check's endpoints are classed by their worst path at its corner
    details = {"setup": {}, "hold": {}}
    signoff = {
        "setup": read_signoff(args.signoff_setup, "max", details["setup"]),
        "hold": read_signoff(args.signoff_hold, "min", details["hold"]),
    }
    classes = {
        "setup": classify(args.level, details["setup"], read_clocks(args.signoff_setup)),
        "hold": classify(args.level, details["hold"], read_clocks(args.signoff_hold)),
    }
    extraction = read_spef(args.signoff_spef)
    routed = read_lengths(args.signoff_lengths)
    long_nets = sorted(name for name, length in routed.items() if length > MIN_LENGTH_UM)
    absent = [name for name in long_nets if name not in extraction]
    if absent:
        raise InputError(f"{len(absent)} nets over {MIN_LENGTH_UM:.0f} um have no extracted capacitance, such as {absent[0]}")
    if not long_nets:
        raise InputError(f"no net over {MIN_LENGTH_UM:.0f} um in {args.signoff_lengths}")

    summaries = dict(item.split(":", 1) for item in args.summary)
    nets = {}
    slacks = {"setup": {}, "hold": {}}
    results = {"setup": {}, "hold": {}}
    verdicts = []
    misses = []
    for stage in args.stages:
        name, margin_stage, kinds = STAGES[stage]
        if "nets" in kinds:
            nets[stage] = compare_nets(args.work, stage, long_nets, extraction, routed)
        for check in ("setup", "hold"):
            if check not in kinds:
                continue
            slack = stage_slack(args.work, stage, check)
            if stage == "synth":
                setup = details["setup"]
                resets = {start for role, start in setup.values() if role in RESET_CHECKS}
                slack = {end: value for end, value in slack.items()
                         if end not in setup or (setup[end][0] not in RESET_CHECKS and setup[end][1] not in resets)}
            # The stage's own report of the same figure, where it gives one:
            # setup in its summary, hold at the fast corner beside it
            if stage in summaries:
                report, key = summaries[stage], "setup_wns_ns"
                if check == "hold":
                    report, key = report.replace(".txt", ".corners.txt"), "hold_wns_fast_ns"
                if check == "setup" or os.path.exists(report):
                    reported = read_summary(report, key)
                    if abs(min(slack.values()) - reported) > AGREEMENT_NS:
                        raise InputError(f"{name}: worst {check} {min(slack.values()):.3f} ns here, "
                                         f"{reported:.3f} ns in {report}")
            slacks[check][stage] = slack
            results[check][stage] = []
            for path_kind in level_classes:
                result = judge(slack, signoff[check], classes[check], path_kind, margins[check, margin_stage, path_kind])
                results[check][stage].append(result)
                verdicts.append(result["held"])
                label = f"{args.level} {name} {path_kind} {check}"
                print(f"{'PASS' if result['held'] else 'FAIL'} record {label}: "
                      f"{verdict_text(result, signoff[check], details[check])}")
                if not result["held"]:
                    key = miss_key(args.level, stage, path_kind, check)
                    misses.append(f"{key}\t{label}: {miss_text(result, signoff[check], details[check])}")

    # TEXT
    text = [args.level, "-" * len(args.level), ""]
    text += [f"{len(long_nets)} nets are routed over {MIN_LENGTH_UM:.0f} um in the signed-off layout, "
             f"{sum(routed[name] for name in long_nets) / 1000:.1f} mm with "
             f"{sum(extraction[name] for name in long_nets):.2f} pF extracted at the slow corner. "
             f"Each stage's totals cover the nets it already has.", ""]
    rows = []
    for stage in args.stages:
        name = STAGES[stage][0]
        if stage in nets:
            figures = nets[stage]
            rows.append([name, str(figures["found"]), f"{figures['capacitance']:.2f}", f"{figures['extracted']:.2f}",
                         f"{figures['capacitance_pct']:+.1f}", LENGTHS[stage], f"{figures['length'] / 1000:.1f}",
                         f"{figures['drawn'] / 1000:.1f}", f"{figures['length_pct']:+.1f}"])
        else:
            reason = f"none ({MISSING['nets'][stage]})"
            rows.append([name, reason, "", "", "", "", "", "", ""])
    text.append(grid(["stage", "nets", "estimate (pF)", "extracted (pF)", "difference (%)", "length by",
                      "estimate (mm)", "routed (mm)", "difference (%)"], rows))

    for check in ("setup", "hold"):
        corner = CORNERS[check]
        counted = collections.Counter(classes[check].values())
        counts = ", ".join(f"{counted[path_kind]} {path_kind}" for path_kind in level_classes)
        text += ["", f"{check.capitalize()} slack at the {corner} corner (ns), by stage and path class. Sign-off "
                 f"classes its endpoints as {counts}.", ""]
        rows = []
        for stage in args.stages:
            name = STAGES[stage][0]
            if stage not in results[check]:
                rows.append([name, "", f"none ({MISSING[check][stage]})", "", "", "", "", "", "", "", ""])
                continue
            for result in results[check][stage]:
                if result["lost_at"] is None:
                    loss, headroom = f"no endpoint within {WINDOW_NS:.0f} ns", ""
                else:
                    loss, headroom = figure(result["loss"]), figure(result["headroom"])
                rows.append([name, result["kind"], margin_text(result["margin"]), figure(result["worst"]),
                             str(result["common"]), str(result["met"]), str(len(result["missed"])),
                             str(result["window"]), loss, headroom, "held" if result["held"] else "miss"])
        text.append(grid(["stage", "class", "margin", "worst", "endpoints", "meeting margin", "failing at sign-off",
                          "in window", "largest loss", "headroom", "verdict"], rows))
        text += ["", "The largest loss in each window:", ""]
        for stage, stage_results in results[check].items():
            for result in stage_results:
                end = result["lost_at"]
                if end is None:
                    continue
                text.append(f"- {STAGES[stage][0]}, {result['kind']}: ``{end}`` from ``{details[check][end][1]}``, "
                            f"{slacks[check][stage][end]:+.3f} ns at the stage and {signoff[check][end]:+.3f} ns "
                            f"signed off")

        # Worst endpoints at sign-off and at each stage
        chosen = sorted(signoff[check], key=signoff[check].get)[:WORST_AT_SIGNOFF]
        for stage, slack in slacks[check].items():
            timed = sorted((end for end in slack if end in signoff[check]), key=slack.get)
            chosen += [end for end in timed[:WORST_AT_STAGE] if end not in chosen]
        chosen.sort(key=signoff[check].get)
        rows = []
        for end in chosen:
            row = [f"``{end}``", classes[check][end]]
            for stage in args.stages:
                if stage not in results[check]:
                    continue
                value = slacks[check][stage].get(end)
                row.append("" if value is None else f"{value:+.3f}")
            row.append(f"{signoff[check][end]:+.3f}")
            rows.append(row)
        headings = ["endpoint", "class"] + [STAGES[stage][0] for stage in args.stages if stage in results[check]]
        headings.append("signed off")
        text += ["", f"{check.capitalize()} slack of the worst endpoints at sign-off and at each stage (ns); "
                 f"an empty cell is an endpoint that the stage does not have yet.", ""]
        text.append(grid(headings, rows))
        missed = [(stage, end) for stage, stage_results in results[check].items()
                  for result in stage_results for end in result["missed"]]
        if missed:
            text += ["", f"Endpoints that met a stage's {check} margin and fail at sign-off:", ""]
            text += [f"- {STAGES[stage][0]}: ``{end}``, {slacks[check][stage][end]:+.3f} ns at the stage, "
                     f"{signoff[check][end]:+.3f} ns signed off" for stage, end in missed[:20]]
            if len(missed) > 20:
                text.append(f"- and {len(missed) - 20} more")
    return "\n".join(text) + "\n", verdicts, misses


# SOURCES
# What the record read: the checkout, each stage file, the sign-off run
def sources_section(args):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", f":!{args.document}"],
                             capture_output=True, text=True)
    if commit.returncode != 0:
        raise InputError(f"git rev-parse failed: {commit.stderr.strip()}")
    state = "with uncommitted changes" if changes.stdout.strip() else "clean"
    lines = [f"``{args.level}``: checkout at commit {commit.stdout.strip()} ({state}); build ``{args.build}``; "
             f"sign-off run ``{args.signoff}``."]
    try:
        with open(os.path.join(args.signoff, "report.json")) as report:
            run = json.load(report)
        verdict = run["verdict"]
        checks = "every check" if not run.get("not_run") else "only " + ", ".join(sorted(run["checks"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the sign-off run's report.json: {error}")
    lines.append(f"The sign-off run ran {checks} (verdict {verdict}, "
                 f"written {stamp(os.path.join(args.signoff, 'report.json'))}).")
    rows = [[f"``{os.path.relpath(path, args.build)}``", stamp(path), digest(path)] for path in args.read]
    return " ".join(lines) + "\n\n" + grid(["stage file", "written", "sha256"], rows)


INTRODUCTION = f"""\
Each stage of the flow closes timing on its own estimate of the wires and
clocks, and keeps a margin for what the later stages add (design review
R10). This record compares every stage's estimate with the signed-off
extraction and timing of the same nets and endpoints, at both levels, and
shows whether each stage's margin held for each class of path. It is
generated by ``scripts/correlation_record.py`` (``make correlation-record``)
from the build and sign-off folders named below.

- Nets are those routed over 100 um in the signed-off layout. A stage's
  capacitance is each net's total in the stage's own parasitics, against
  the sign-off's extraction at the slow corner, and both carry the slow
  corner's RC. A stage's wire length is its own measure, against the drawn
  length: the half perimeter of the pins at placement and after the tree,
  the global routes at global route, and the drawn wires after detailed
  routing. A net that a stage does not have yet, such as a buffer's output
  added later, stays out of that stage's totals.
- Slack is that of ``func``, setup at the slow corner and hold at the fast
  one. Each stage is timed as its own step timed it, one corner a session:
  synthesis by its own wire estimate on its netlist as it stands, the
  floorplan with ideal clocks and no wires, placement on placement
  estimates, the tree with propagated clocks, global route on its routes,
  and detailed route on the flow's own extraction. Where a stage reports
  its worst setup or fast-corner hold slack itself, the record's figure
  agrees with it within 0.05 ns, or the record is not written.
- Synthesis times no hold, and it leaves the reset nets to the layout
  unbuffered, so the paths that a reset register or pin launches
  (recovery and removal checks, and the clock gate's enable) are left out
  of its figures. The reset nets are buffered at placement, so the
  floorplan's recovery checks read far short. Synthesis and the floorplan
  place nothing and have no estimate of the nets.

Path classes
------------

Every endpoint takes one class from its worst path at sign-off, at the
corner of the check. The classes are tried in the order of the table, and
the technology set-up gives each class its own margin at each stage. A
stage that has no margins by class gives its one margin to every class.

.. table:: Path classes

   =========  ==========  ====================================================
   level      class       worst path to the endpoint
   =========  ==========  ====================================================
   demod      ports       starts at an input port or ends at an output port
   demod      scan        ends at a flop's scan data input
   demod      inside      any other path
   tcdemod    boundary    starts or ends at a pin of a partition instance
   tcdemod    scan        ends at a flop's scan data input
   tcdemod    crossing    runs between a register on ``clk`` and one on
                          ``reg_clk``
   tcdemod    own         any other path, the top's ports included
   =========  ==========  ====================================================

A register's clock is the one that the sign-off lists for its clock pin.
The SRAMs and clock gates are not in that list, and they are taken to be on
``clk``, which clocks every one of them.

A stage's margin for a class is judged on a window, the endpoints of the
class whose slack at the stage lies within {WINDOW_NS:.1f} ns of the margin.
The loss of an endpoint is its slack at the stage less its signed-off slack,
and the headroom is the margin less the largest loss in the window. The
margin holds when that loss is no larger than the margin and no endpoint
that met the margin at the stage fails at sign-off. A window without
endpoints is shown as such and counts as held. The floorplan, which has
no wires, keeps margins of its own, and the ECO is held to those of
detailed routing. A margin that is missed fails the
record once it is written, unless the project's list of open items
(``signoff/pending``) names it with its cause, when it is open.
"""


def document(args):
    text = [args.title, "=" * len(args.title), ""]
    if args.note:
        text += [args.note, ""]
    text += [INTRODUCTION, "Runs read", "---------", ""]
    sections = []
    misses = []
    for level in args.levels:
        section = os.path.join(args.sections, f"{level}.rst")
        if level not in args.recorded:
            text += [f"``{level}`` is not recorded in this version of the record.", ""]
            continue
        try:
            with open(section + ".sources") as sources:
                text += [sources.read(), ""]
            with open(section) as body:
                sections.append(body.read())
            with open(section + ".misses") as missed:
                misses += [line.rstrip("\n") for line in missed if line.strip()]
        except OSError as error:
            print(f"FAIL record: {level}: {error}")
            sys.exit(1)
    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n" + "\n".join(sections))
    print(f"record: {args.output} with {len(sections)} of {len(args.levels)} levels")
    # A miss whose key stands in the pending list is open; any other fails
    # the record, and so does a pending row of a recorded level that misses
    # nothing.
    try:
        pending = read_pending(args.pending)
    except InputError as error:
        print(f"FAIL record: {error}")
        sys.exit(1)
    failed = 0
    missed_keys = set()
    for line in misses:
        key, _, text = line.partition("\t")
        missed_keys.add(key)
        if key in pending:
            print(f"OPEN record {text} ({key} is pending)")
        else:
            print(f"FAIL record {text}")
            failed += 1
    for key in sorted(pending):
        level = key.split("-")[1] if key.startswith("margin-") and key.count("-") >= 4 else None
        if level in args.recorded and key not in missed_keys:
            print(f"FAIL record: {key} stands in {args.pending}, but that margin holds")
            failed += 1
    if failed:
        print(f"FAIL record: {failed} of the stage margins and pending rows fail, {len(misses)} margins missed")
        sys.exit(1)
    if misses:
        print(f"OPEN record: {len(misses)} stage margins missed, each in {args.pending}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("level", help="one level's section")
    level.add_argument("--level", required=True)
    level.add_argument("--stages", nargs="+", required=True, choices=list(STAGES))
    level.add_argument("--work", required=True, help="folder of the stage reports")
    level.add_argument("--summary", action="append", default=[], metavar="STAGE:REPORT",
                       help="a stage's own summary, whose worst setup slack the record must agree with")
    level.add_argument("--margins", required=True, help="the technology set-up's tech.tcl")
    level.add_argument("--build", required=True)
    level.add_argument("--read", nargs="+", required=True, help="the stage files read, for the list of sources")
    level.add_argument("--signoff", required=True, help="the sign-off run's folder")
    level.add_argument("--signoff-setup", required=True)
    level.add_argument("--signoff-hold", required=True)
    level.add_argument("--signoff-spef", required=True)
    level.add_argument("--signoff-lengths", required=True)
    level.add_argument("--layout", required=True, help="the level's final DEF")
    level.add_argument("--signoff-layout", required=True, help="the layout that the sign-off exported")
    level.add_argument("--section", required=True)
    level.add_argument("--document", required=True, help="the record, which regeneration changes")

    whole = commands.add_parser("document", help="the record from the levels' sections")
    whole.add_argument("--levels", nargs="+", required=True)
    whole.add_argument("--recorded", nargs="+", required=True, help="the levels whose sections were just written")
    whole.add_argument("--sections", required=True)
    whole.add_argument("--output", required=True)
    whole.add_argument("--pending", default="signoff/pending", help="the project's list of open items")
    whole.add_argument("--title", default="Correlation by stage")
    whole.add_argument("--note", default="", help="a paragraph on what the record covers, after the title")
    args = parser.parse_args()

    if args.command == "document":
        document(args)
        return
    try:
        section, verdicts, misses = level_section(args)
        sources = sources_section(args)
    except InputError as error:
        print(f"FAIL record {args.level}: {error}")
        sys.exit(1)
    with open(args.section, "w") as output:
        output.write(section)
    with open(args.section + ".sources", "w") as output:
        output.write(sources)

    # A miss fails the whole record once its document is written
    with open(args.section + ".misses", "w") as output:
        output.write("".join(line + "\n" for line in misses))
    print(f"record {args.level}: margins held at {verdicts.count(True)} of {len(verdicts)} stage and class checks, "
          f"section in {args.section}")


if __name__ == "__main__":
    main()
