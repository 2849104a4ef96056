import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

KIT_MACRO_PREFIX = "RM_IHPSG13_"

# Cumulative ratio that each metal antenna rule of the kit's antenna deck
# compares with its limit
METAL_RATIO = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}


def markers(report_path):
    """Each marker of a KLayout report database as (rule, cell, values)."""
    root = ElementTree.parse(report_path).getroot()
    found = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        found.append((rule, cell, values))
    return found


def tagged_value(values, tag):
    for value in values:
        match = re.match(r"\[#%s\] float: (\S+)" % re.escape(tag), value)
        if match:
            return float(match.group(1))
    return None


def first_shape(values):
    for value in values:
        if not value.startswith("["):
            return value
    return ""


def summary_line(deck, top, counts, seconds, problems):
    total = sum(counts.values())
    rules = ", ".join("%s %d" % item for item in sorted(counts.items())) or "none"
    verdict = "FAIL" if problems or total else "PASS"
    line = "%s %s %s: %d markers (%s), %d s" % (verdict, deck, top, total, rules, seconds)
    if problems:
        line += "; " + "; ".join(problems)
    return verdict, line


def finish(args, verdict, line, details):
    Path(args.out).write_text(line + "\n" + "".join("  %s\n" % detail for detail in details))
    print(line)
    for detail in details[:20]:
        print("  " + detail)
    sys.exit(0 if verdict == "PASS" else 1)


# GDS CONTENTS
# The decks see only what the GDS holds. A partition or SRAM that was
# streamed as its abstract has no transistors, and a cell that was never
# merged in is empty, so either stops the run.
def check_input(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print("FAIL input %s: top cells %s" % (args.gds, tops))
        sys.exit(1)
    top = layout.cell(args.top)
    device_layers = [layout.find_layer(1, 0), layout.find_layer(5, 0)]
    device_layers = [index for index in device_layers if index is not None]

    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    problems = []
    blocks = []
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        if name.startswith("VIA"):
            continue
        if cell.is_empty():
            problems.append("%s is empty" % name)
            continue
        if name.startswith("sg13g2_"):
            continue
        devices = sum(1 for index in device_layers if not cell.begin_shapes_rec(index).at_end())
        if not devices:
            problems.append("%s has no Activ or GatPoly" % name)
        blocks.append("%s x%d (%d cells below)" % (name, count, len(cell.called_cells())))
    standard = sum(count for name, count in placed.items() if name.startswith("sg13g2_"))
    line = "input %s: %d standard cells, %s" % (args.top, standard, ", ".join(blocks))
    if problems:
        print("FAIL " + line + "; " + "; ".join(problems))
        sys.exit(1)
    print("PASS " + line)


class KitVertices:
    """The off-grid vertices of the kit's SRAMs, and where each SRAM is placed."""

    def __init__(self, gds_path, grid=5):
        import klayout.db as db

        self.db = db
        self.layout = db.Layout()
        self.layout.read(gds_path)
        self.grid = grid
        self.vertices = {}
        self.places = {}

    def macro_vertices(self, name):
        if name not in self.vertices:
            layout = self.layout
            cell = layout.cell(name)
            found = set()
            for index in layout.layer_indexes():
                shapes = cell.begin_shapes_rec(index)
                while not shapes.at_end():
                    shape = shapes.shape()
                    if shape.is_polygon() or shape.is_box() or shape.is_path():
                        polygon = shape.polygon.transformed(shapes.trans())
                        for point in polygon.each_point_hull():
                            if point.x % self.grid or point.y % self.grid:
                                found.add((point.x, point.y))
                    shapes.next()
            self.vertices[name] = found
        return self.vertices[name]

    def macro_places(self, name):
        """Each kit SRAM under a cell, with its transformation into that cell."""
        if name not in self.places:
            places = []

            def walk(cell, transformation):
                for instance in cell.each_inst():
                    child = instance.cell
                    if child.name.startswith(("sg13g2_", "VIA")):
                        continue
                    for element in range(instance.size()):
                        placed = transformation * self.element_trans(instance, element)
                        if child.name.startswith(KIT_MACRO_PREFIX):
                            places.append((child.name, placed))
                        else:
                            walk(child, placed)

            cell = self.layout.cell(name)
            if cell is not None:
                if name.startswith(KIT_MACRO_PREFIX):
                    places.append((name, self.db.DCplxTrans()))
                else:
                    walk(cell, self.db.DCplxTrans())
            self.places[name] = places
        return self.places[name]

    def element_trans(self, instance, element):
        if instance.size() == 1:
            return instance.dcplx_trans
        columns = instance.na
        step = instance.da * (element % columns) + instance.db * (element // columns)
        return self.db.DCplxTrans(step) * instance.dcplx_trans

    def macro_at(self, cell, shape):
        """The kit SRAM whose own off-grid vertex the marker sits on, if any."""
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape)
        if not points:
            return None
        x, y = (float(value) for value in points[0])
        dbu = self.layout.dbu
        for name, placed in self.macro_places(cell):
            local = placed.inverted() * self.db.DPoint(x, y)
            if (round(local.x / dbu), round(local.y / dbu)) in self.macro_vertices(name):
                return name
        return None


# KIT DRC
# The kit's runner splits the deck into one KLayout run a table, plus one
# for the extra rules, and merges their reports. A run that stops early
# leaves its log without the closing line, and the runner itself only logs
# a crashed part, so every log is read here.
def check_drc(args):
    run = Path(args.run)
    problems = []
    runner = Path(args.runner_log)
    runner_text = runner.read_text(errors="replace") if runner.exists() else ""
    if "Total DRC Run time" not in runner_text:
        problems.append("the runner did not finish (%s)" % runner)
    if "generated an exception" in runner_text:
        problems.append("a part of the deck crashed (%s)" % runner)

    parts = [log for log in sorted(run.glob("*.log")) if not log.name.startswith("drc_run_")]
    unfinished = [log.name for log in parts if "completed in" not in log.read_text(errors="replace")]
    if unfinished:
        problems.append("%d of %d parts did not finish, such as %s" % (len(unfinished), len(parts), unfinished[0]))
    if not any(log.name.endswith("_sg13g2_maximal.log") for log in parts):
        problems.append("the extra rules did not run")

    reports = sorted(run.glob("*_full.lyrdb")) or sorted(run.glob("*.lyrdb"))
    found = []
    if not reports:
        problems.append("no report database in %s" % run)
    for report in reports:
        found += markers(report)

    # An off-grid marker at a vertex that the kit's SRAM layout itself draws
    # off the grid is the kit's (its single-port SRAMs draw Metal1 pins 1 nm
    # off the 5 nm grid), and the project can't change it. Such markers are
    # listed but not counted. Each is traced back into the frame of the SRAM
    # that covers it and must meet one of that SRAM's own off-grid vertices,
    # so a macro placed off the grid, or any other rule, still counts.
    kit_vertex = KitVertices(args.gds) if any(rule.endswith("_Offgrid") for rule, _, _ in found) else None
    counts = Counter()
    kit = Counter()
    details = []
    for rule, cell, values in found:
        macro = kit_vertex.macro_at(cell, first_shape(values)) if kit_vertex and rule.endswith("_Offgrid") else None
        if macro:
            kit[(rule, macro)] += 1
            continue
        counts[rule] += 1
        details.append("%s in %s at %s" % (rule, cell, first_shape(values)))
    details += ["the kit's: %s in %s, %d" % (rule, cell, count) for (rule, cell), count in sorted(kit.items())]
    verdict, line = summary_line("drc", args.top, counts, args.seconds, problems)
    line += "; %d parts; %d off-grid markers inside the kit's SRAMs" % (len(parts), sum(kit.values()))
    finish(args, verdict, line, details)


# ANTENNA
# A metal antenna ratio up to 220 against the kit's limit of 200 may stand,
# as the sign-off command's notes on closing allow for the strict deck on
# IHP. Such markers are listed but not counted. An allowance of 0 lets none
# stand.
def check_antenna(args):
    problems = []
    log_text = Path(args.log).read_text(errors="replace") if Path(args.log).exists() else ""
    if args.status != 0:
        problems.append("KLayout ended with status %d" % args.status)
    if "Executing rule Ant.i" not in log_text:
        problems.append("the deck stopped before its last rule (%s)" % args.log)
    found = []
    if not Path(args.report).exists():
        problems.append("no report database %s" % args.report)
    else:
        found = markers(args.report)

    counts = Counter()
    details = []
    allowed = 0
    worst = 0.0
    for rule, cell, values in found:
        ratio = tagged_value(values, METAL_RATIO[rule]) if rule in METAL_RATIO else None
        where = first_shape(values)
        if ratio is not None:
            worst = max(worst, ratio)
        if ratio is not None and ratio <= args.allowed_ratio:
            allowed += 1
            details.append("%s ratio %.1f stands (%s %s)" % (rule, ratio, cell, where))
            continue
        counts[rule] += 1
        text = "%s in %s at %s" % (rule, cell, where)
        if ratio is not None:
            text += ", ratio %.1f" % ratio
        details.append(text)
    verdict, line = summary_line("antenna", args.top, counts, args.seconds, problems)
    if args.allowed_ratio > 0:
        line += "; %d standing at ratio %g or less" % (allowed, args.allowed_ratio)
    if worst:
        line += "; highest metal ratio %.1f" % worst
    if args.report_only:
        verdict = "PASS"
        line = "INFO antenna %s, for comparison: %s" % (args.top, line.split(": ", 1)[1])
    elif args.expect_gates:
        # A known bad input passes only when the deck flags each of its gates
        flagged = {where for rule, cell, values in found for where in [first_shape(values)] if rule in METAL_RATIO}
        body = line.split(": ", 1)[1]
        if problems or len(flagged) < args.expect_gates:
            verdict = "FAIL"
            line = "FAIL antenna %s: %d of %d gates flagged; %s" % (args.top, len(flagged), args.expect_gates, body)
        else:
            verdict = "PASS"
            line = "PASS antenna %s: %d of %d gates flagged as expected; %s" % (args.top, len(flagged), args.expect_gates, body)
    finish(args, verdict, line, details)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    contents = commands.add_parser("input")
    contents.add_argument("--gds", required=True)
    contents.add_argument("--top", required=True)

    drc = commands.add_parser("drc")
    drc.add_argument("--run", required=True)
    drc.add_argument("--runner-log", required=True)
    drc.add_argument("--gds", required=True)

    antenna = commands.add_parser("antenna")
    antenna.add_argument("--report", required=True)
    antenna.add_argument("--log", required=True)
    antenna.add_argument("--status", type=int, required=True)
    antenna.add_argument("--allowed-ratio", type=float, default=220.0)
    antenna.add_argument("--expect-gates", type=int, default=0)
    antenna.add_argument("--report-only", action="store_true")

    for command in (drc, antenna):
        command.add_argument("--top", required=True)
        command.add_argument("--seconds", type=int, required=True)
        command.add_argument("--out", required=True)

    args = parser.parse_args()
    {"input": check_input, "drc": check_drc, "antenna": check_antenna}[args.command](args)


if __name__ == "__main__":
    main()
