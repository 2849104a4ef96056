#!/usr/bin/env python3
"""Cell area of a level by kind at each stage, from the cell lists that
scripts/cell_area.tcl writes, as a reStructuredText table."""
import argparse
import re
import sys
from pathlib import Path

# Kinds in the order of the table. A flow-made cell is known by the name
# that its step gives it; a cell of the synthesized netlist keeps its name.
KINDS = [
    "logic",
    "buffers from synthesis",
    "flip-flops",
    "clock gates",
    "tie cells",
    "resizing of synthesized cells",
    "clock tree",
    "reset tree",
    "port and scan buffers",
    "timing-driven placement buffers",
    "setup repair",
    "slew, capacitance and fanout repair",
    "hold repair",
    "antenna diodes",
    "spare cells",
]
SPARE = re.compile(r"^spare\d+_")
MADE = [
    (r"^(ANTENNA|partition_antenna_)", "antenna diodes"),
    (r"^(clkbuf|clkload|clkinv|delaybuf|.*_balance)", "clock tree"),
    (r"^reset_tree_", "reset tree"),
    (r"^hold", "hold repair"),
    (r"^(input|output)\d|_port_buffer$|^scan_", "port and scan buffers"),
    (r"^rebuffer", "timing-driven placement buffers"),
    (r"^(split|remap|clone|gate_clone|sizeup|pin_swap)", "setup repair"),
    (r"^(fanout|wire|max_cap|max_length|load_slew|repeater)", "slew, capacitance and fanout repair"),
]
FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_(s?df|dll|dlh)")


class InputError(Exception):
    pass


def read_cells(path):
    cells = {}
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) == 2 and fields[0].startswith("#"):
            figures[fields[0][1:]] = float(fields[1])
        elif len(fields) == 3:
            cells[fields[0]] = (fields[1], float(fields[2]))
        else:
            raise InputError(f"{path}:{number}: line not understood: {line}")
    if "macros" not in figures:
        raise InputError(f"{path}: no macro area line")
    return cells, figures


def synthesized_kind(master):
    if FLOP.match(master):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if re.match(r"^sg13g2_buf_", master):
        return "buffers from synthesis"
    return "logic"


def account(stages):
    """Area by kind at each stage. Synthesized cells count at their area in
    the first stage that places them in scan form (the first after
    synthesis); later changes of size go to their own row."""
    first_name, (first, _) = stages[0]
    base = stages[1][1][0] if len(stages) > 1 else first
    table = {}
    unknown = {}
    for name, (cells, figures) in stages:
        areas = dict.fromkeys(KINDS, 0.0)
        for instance, (master, area) in cells.items():
            if FILL.match(master):
                continue
            if instance in first:
                reference = base if name != first_name and instance in base else first
                kind = synthesized_kind(reference[instance][0])
                areas[kind] += reference[instance][1]
                areas["resizing of synthesized cells"] += area - reference[instance][1]
                continue
            # Spare islands, their flops and tie cells included
            if SPARE.match(instance):
                areas["spare cells"] += area
                continue
            # Repair splits the loads of a tie cell among copies of it
            if master.startswith("sg13g2_tie"):
                areas["tie cells"] += area
                continue
            for pattern, kind in MADE:
                if re.search(pattern, instance):
                    areas[kind] += area
                    break
            else:
                unknown.setdefault(name, []).append(f"{instance} ({master})")
        table[name] = (areas, figures)
    return table, unknown


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", action="append", required=True, help="NAME=CELL_LIST, in flow order")
    parser.add_argument("--table", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        stages = []
        for item in args.stage:
            name, _, path = item.partition("=")
            if not path:
                raise InputError(f"stage not understood: {item}")
            stages.append((name, read_cells(path)))
        table, unknown = account(stages)
    except InputError as error:
        print(f"cell area: {error}", file=sys.stderr)
        return 1
    if unknown:
        for name, cells in unknown.items():
            print(f"cell area: {len(cells)} cells of no known kind at {name}, such as {', '.join(cells[:5])}",
                  file=sys.stderr)
        return 1

    names = [name for name, _ in stages]
    rows = []
    for kind in KINDS:
        rows.append([kind] + [f"{table[name][0][kind]:,.0f}" for name in names])
    totals = {name: sum(table[name][0].values()) for name in names}
    rows.append(["all cells"] + [f"{totals[name]:,.0f}" for name in names])
    utilization = []
    for name in names:
        figures = table[name][1]
        if "core" in figures:
            utilization.append(f"{100 * totals[name] / (figures['core'] - figures['macros']):.2f}")
        else:
            utilization.append("")
    rows.append(["utilization (%)"] + utilization)
    text = []
    if args.title:
        text += [args.title, ""]
    text += rst_table(["kind (um2)"] + names, rows)
    Path(args.table).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
