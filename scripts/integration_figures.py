import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
EDGES = ("north", "east", "south", "west")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"missing {path}")
    return path.read_text()


def number(text):
    return f"{text:,.0f}" if abs(text) >= 1000 else f"{text:g}"


def table(header, rows):
    """A simple reStructuredText table, widened to its longest cell."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# LAYOUT
def def_die_and_pins(path):
    text = read(path)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise Missing(f"no DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Missing(f"no PINS section in {path}")
    pins = []
    for block in re.split(r"\n(?=    - )", section.group(1)):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", block)
        if not head or "+ SPECIAL" in head.group(2):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", head.group(2)).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
        if not layer or not placed:
            raise Missing(f"pin {head.group(1)} in {path} has no placed shape")
        if placed.group(3) != "N":
            raise Missing(f"pin {head.group(1)} in {path} is turned ({placed.group(3)}), which is not read")
        lx0, ly0, lx1, ly1 = (int(value) for value in layer.groups()[1:])
        px, py = int(placed.group(1)), int(placed.group(2))
        x = (px + (lx0 + lx1) / 2) / units
        y = (py + (ly0 + ly1) / 2) / units
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        pins.append({"name": head.group(1), "direction": direction, "layer": layer.group(1),
                     "edge": edge, "along": x if edge in ("north", "south") else y})
    if not pins:
        raise Missing(f"no signal pins in {path}")
    return (x0, y0, x1, y1), pins


def stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_rows(pins):
    groups = {}
    for pin in pins:
        key = (pin["edge"], stem(pin["name"]), pin["direction"])
        groups.setdefault(key, []).append(pin)
    rows = []
    for (edge, name, direction), members in groups.items():
        along = [pin["along"] for pin in members]
        layers = ", ".join(sorted({pin["layer"] for pin in members}))
        span = f"{min(along):.2f}" if len(members) == 1 else f"{min(along):.2f} to {max(along):.2f}"
        rows.append((EDGES.index(edge), min(along), [edge, f"``{name}``", direction, len(members), span, layers]))
    return [row for _, _, row in sorted(rows, key=lambda item: (item[0], item[1]))]


# READ-BACK
def figures(path):
    values = {}
    for line in read(path).splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def arrivals(values):
    found = {}
    for item in values["arrivals"].split():
        name, _, spread = item.partition("=")
        if spread == "none":
            continue
        count, low, mean, high = spread.split(":")
        found[name] = (int(count), float(low), float(mean), float(high))
    return found


def port_slacks(path):
    slacks = {}
    lines = read(path).splitlines()
    for line in lines[1:]:
        name, direction, setup, hold = line.split("\t")
        slacks[name] = (direction, setup, hold)
    return slacks


def slack(text):
    try:
        value = float(text)
    except ValueError:
        raise Missing(f"slack '{text}' not understood")
    return value if abs(value) < 1e20 else math.inf


def budgets(sdc_path):
    """Each port's clock and largest -max delay in the handed-off constraints."""
    found = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+(.*?)\[get_ports \{(\S+)\}\]\s*$")
    for line in read(sdc_path).splitlines():
        match = pattern.match(line)
        if not match or "-max" not in match.group(4).split():
            continue
        direction, delay, clock, _, port = match.groups()
        delay = float(delay)
        if port not in found or delay > found[port][2]:
            found[port] = ("input" if direction == "input" else "output", clock, delay)
    if not found:
        raise Missing(f"no port delays in {sdc_path}")
    return found


def family(names):
    """The ports of one budget row, by name or by the prefix they share."""
    shown = []
    by_prefix = {}
    for name in sorted(names):
        prefix = re.sub(r"\d+$", "N", name.split("_")[0]) if not name.startswith("s_axi_") else "s_axi"
        by_prefix.setdefault(prefix, set()).add(re.sub(r"^smp\d", "smpN", name))
    for prefix, members in sorted(by_prefix.items()):
        shown.append(f"``{prefix}_*``" if len(members) > 1 else f"``{next(iter(members))}``")
    return ", ".join(shown)


def port_rows(sdc_path, readback):
    delays = budgets(sdc_path)
    setup = port_slacks(readback / "func_slow" / "ports.tsv")
    holds = {corner: port_slacks(readback / f"func_{corner}" / "ports.tsv") for corner in CORNERS}
    rows = {}
    for port, (direction, clock, delay) in delays.items():
        if delay == 0.0:
            continue
        key = (direction, clock, delay)
        row = rows.setdefault(key, {"names": set(), "count": 0, "unread": 0, "setup": math.inf, "hold": (math.inf, "")})
        row["names"].add(stem(port))
        row["count"] += 1
        if port not in setup:
            raise Missing(f"port {port} not in the read-back's port report")
        if setup[port][1] == "unread":
            row["unread"] += 1
            continue
        row["setup"] = min(row["setup"], slack(setup[port][1]))
        for corner in CORNERS:
            value = slack(holds[corner][port][2])
            if value < row["hold"][0]:
                row["hold"] = (value, corner)
    out = []
    for (direction, clock, delay), row in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0], -item[0][2])):
        setup_text = "not timed" if math.isinf(row["setup"]) else f"{row['setup']:+.3f}"
        hold_value, hold_corner = row["hold"]
        hold_text = "not timed" if math.isinf(hold_value) else f"{hold_value:+.3f} ({hold_corner})"
        count = f"{row['count']}, {row['unread']} unread" if row["unread"] else row["count"]
        out.append([family(row["names"]), "in" if direction == "input" else "out", count, f"``{clock}``",
                    f"{delay:g}", setup_text, hold_text])
    return out


# SIGN-OFF
def signoff_report(folder):
    report = json.loads(read(Path(folder) / "report.json"))
    return report


def check_items(report, check):
    if check not in report["checks"]:
        raise Missing(f"sign-off run {report['name']} has no {check} check")
    return report["checks"][check]["items"]


# CHECK LOGS
def clock_figures(path):
    text = read(path)
    lines = {}
    for label in ("partition registers", "core domain"):
        match = re.search(r"^  %s: (\d+) registers, arrival ([\d.]+) to ([\d.]+) ns, mean ([\d.]+) ns, skew ([\d.]+) ns"
                          % label, text, re.M)
        if not match:
            raise Missing(f"no '{label}' line in {path}")
        lines[label] = tuple(float(value) for value in match.groups())
    return lines


def chain_lengths(path):
    chains = {int(chain): int(count) for chain, count in
              re.findall(r"chain (\d+) holds (\d+) scan registers", read(path))}
    if not chains:
        raise Missing(f"no chain lengths in {path}")
    return chains


# TABLES
def outline_table(args, dies):
    rows = []
    for level, die in dies.items():
        width, height = die[2] - die[0], die[3] - die[1]
        goal = args.limits[level].get("die_area_um2")
        goal_text = f"{goal / 1e6:.3f} mm2 at most" if goal else "none"
        box = re.search(r"^bbox (\S+) (\S+) (\S+) (\S+)$", read(Path(args.readback) / level / "gds.txt"), re.M)
        if not box:
            raise Missing(f"no GDS extent in the read-back of {level}")
        left, bottom, right, top = (float(value) for value in box.groups())
        beyond = max(die[0] - left, die[1] - bottom, right - die[2], top - die[3], 0.0)
        rows.append([f"``{level}``", f"{width:,.2f} x {height:,.2f}", f"{width * height / 1e6:.3f}",
                     f"{width / height:.2f}:1", goal_text, f"{beyond:.2f}"])
    channels = re.findall(r"channel between partitions (\d) and (\d) is ([\d.]+) um",
                          read(Path(args.channels) / "tcdemod.log"))
    if len(channels) != 2:
        raise Missing("the floorplan check gave no width for the two channels")
    channel_text = " and ".join(f"{width} um between partitions {west} and {east}" for west, east, width in channels)
    return table(["level", "die (um)", "area (mm2)", "aspect", "outline goal", "GDS beyond the die (um)"], rows) + [
        "", f"Dies from the routed DEFs, GDS extent from the read-back (``make readback-LEVEL``). "
            f"The channels measure {channel_text} (``make check-channels``)."]


def clock_table(args):
    rows = []
    for corner in CORNERS:
        flat = clock_figures(Path(args.clock) / f"{corner}.log")
        partition = flat["partition registers"]
        core = flat["core domain"]
        top = arrivals(figures(Path(args.top_readback) / f"func_{corner}" / "figures.txt"))
        if "clk_partition_pins" not in top or "reg_clk_registers" not in top:
            raise Missing(f"no partition clock pins or reg_clk registers in the top's read-back at {corner}")
        rows.append([corner, f"{partition[1]:.3f} to {partition[2]:.3f}", f"{partition[4]:.3f}", f"{core[4]:.3f}",
                     f"{top['clk_partition_pins'][1]:.3f} to {top['clk_partition_pins'][3]:.3f}",
                     f"{top['reg_clk_registers'][2] - top['clk_registers'][2]:+.3f}"])
    return table(["corner", "insertion at partition registers (ns)", "skew there (ns)", "core-domain skew (ns)",
                  "``clk`` pin to partition clock pins (ns)", "``reg_clk`` after ``clk``, mean (ns)"], rows) + [
        "", f"Insertion and skew from the flat clock check (``make check-clock-flat``), the partitions' clock "
            f"pins and the register clocks from the read-back of the top's views (``make readback-tcdemod``)."]


def pin_table(args, pins, level):
    return table(["edge", "pins", "direction", "count", "position along the edge (um)", "layer"], pin_rows(pins)) + [
        "", f"From the routed DEF of ``{level}``. Positions are "
            f"pin centres, from the west end on the north and south edges and from the south end on the others."]


def port_table(args, level):
    readback = Path(args.readback) / level
    rows = port_rows(Path(args.views[level]) / f"{level}_func.sdc", readback)
    return table(["ports", "dir", "count", "clock", "budget (ns)", "setup slack, slow (ns)",
                  "hold slack, worst corner (ns)"], rows) + [
        "", f"Budgets as the handed-off ``{level}_func.sdc`` gives them, slack from the read-back of "
            f"``{level}``'s views (``make readback-{level}``)."]


def power_table(args):
    rows = []
    notes = []
    for level, folder in (("demod", args.demod_signoff), ("tcdemod", args.top_signoff)):
        report = signoff_report(folder)
        drops = []
        for item in check_items(report, "ir"):
            match = re.match(r"([\d.]+)\s*%", item["text"])
            if not match:
                raise Missing(f"IR item {item['name']} of {folder} not understood: {item['text']}")
            drops.append((item["name"].split("/")[-1], float(match.group(1))))
        if not drops:
            raise Missing(f"no IR items in {folder}")
        power = report["figures"].get("power_mw")
        if power is None:
            raise Missing(f"no power_mw figure in {folder}")
        share = args.limits[level].get("ir_drop_pct")
        if share is None:
            raise Missing(f"no ir_drop_pct limit for {level}")
        estimates = [note for check in ("power", "ir") for note in report["checks"][check].get("notes", [])
                     if "estimate" in note]
        marker = " (estimate)" if estimates else ""
        notes += [f"For ``{level}`` the sign-off notes: {note}." for note in estimates]
        drop_text = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(drops))
        rows.append([f"``{level}``", drop_text + marker, f"{share:g}%", f"{power:.1f}{marker}", f"``{folder}``"])
    return table(["level", "static IR drop", "share", "power, typical (mW)", "sign-off run"], rows) + [
        "", " ".join(["From each level's sign-off run. The partition's figures are for one copy."]
                     + notes)]


def scan_table(args):
    demod = chain_lengths(Path(args.channels) / "demod.log")
    top = chain_lengths(Path(args.channels) / "tcdemod.log")
    partition = sorted(demod.values())
    own_core = sorted(count for chain, count in top.items() if chain < 19)
    register = top.get(19)
    if register is None or len(demod) != 4 or len(own_core) != 3:
        raise Missing("chain lengths incomplete: four partition chains and chains 16 to 19 are needed")
    longest = max(partition + own_core + [register])
    rows = [["0 to 15", "partition N holds chains 4N to 4N+3", "``clk``", f"{partition[0]:,} to {partition[-1]:,}"],
            ["16 to 18", "top, core domain", "``clk``", f"{own_core[0]:,} to {own_core[-1]:,}"],
            ["19", "top, register domain", "``reg_clk``", f"{register:,}"]]
    return table(["chains", "registers", "clock", "flops in each chain"], rows) + [
        "", f"Traced on the routed DEFs by the floorplan check (``make check-channels``). The "
            f"longest chain, {longest:,} flops, loads in {longest * 50 / 1000:.1f} us at 20 MHz."]


def sources(args):
    lines = [f"The tables below were written from {args.build}:", ""]
    lines += [f"- routed DEFs ``{args.top_def}`` and ``{args.demod_def}``;",
              f"- hand-off views ``{args.top_views}`` and ``{args.demod_views}``, read back into ``{args.readback}``;",
              f"- flat clock and floorplan checks in ``{args.clock}`` and ``{args.channels}``;",
              f"- sign-off runs ``{args.top_signoff}`` and ``{args.demod_signoff}``."]
    return lines


# DOCUMENT
# Each table stands between two marker comments and is replaced in place,
# so the prose around it is kept. A figure that no input gives stops the
# script rather than leave a table blank.
def replace(document, name, lines):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(begin), re.escape(end)), re.M | re.S)
    if not pattern.search(document):
        raise Missing(f"no generated block '{name}' in the document")
    body = "\n".join([begin, "", *lines, "", end])
    return pattern.sub(lambda _: body, document)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--build", required=True, help="names the build the figures come from")
    parser.add_argument("--demod-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--demod-views", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--channels", required=True)
    parser.add_argument("--demod-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--demod-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    args = parser.parse_args()
    args.top_readback = Path(args.readback) / "tcdemod"
    args.views = {"demod": args.demod_views, "tcdemod": args.top_views}

    try:
        args.limits = {}
        for level, path in (("demod", args.demod_limits), ("tcdemod", args.top_limits)):
            limits = tomllib.loads(read(path))
            found = dict(limits.get("limits", {}))
            for goal in limits.get("goal", []):
                if "max" in goal:
                    found[goal["figure"]] = goal["max"]
            args.limits[level] = found
        demod_die, demod_pins = def_die_and_pins(args.demod_def)
        top_die, top_pins = def_die_and_pins(args.top_def)
        document = read(args.doc)
        blocks = {
            "sources": sources(args),
            "outline": outline_table(args, {"tcdemod": top_die, "demod": demod_die}),
            "clocks": clock_table(args),
            "pins-tcdemod": pin_table(args, top_pins, "tcdemod"),
            "pins-demod": pin_table(args, demod_pins, "demod"),
            "ports-tcdemod": port_table(args, "tcdemod"),
            "ports-demod": port_table(args, "demod"),
            "power": power_table(args),
            "scan": scan_table(args),
        }
        for name, lines in blocks.items():
            document = replace(document, name, lines)
    except (Missing, KeyError, ValueError) as problem:
        print(f"FAIL integration figures: {problem}")
        return 1
    Path(args.doc).write_text(document)
    print(f"integration figures: {len(blocks)} blocks written to {args.doc} from {args.build}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
