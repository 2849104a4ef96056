import re
import sys

import pya

gds_path = globals()["gds"]
lef_path = globals()["lef"]
top_name = globals()["top"]
report_path = globals()["report"]

# ABSTRACT
with open(lef_path) as lef_file:
    lef = lef_file.read()
macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (top_name, top_name), lef, re.S | re.M)
if not macro:
    print("FAIL gds %s: no macro %s in %s" % (top_name, top_name, lef_path))
    sys.exit(1)
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", macro.group(1), re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", macro.group(1), re.M))
lef_width, lef_height = float(size.group(1)), float(size.group(2))
lef_x, lef_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

# LAYOUT
layout = pya.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
lines = ["top_cells %s" % ",".join(tops)]
failures = []
if tops != [top_name]:
    failures.append("top cells %s, expected %s alone" % (tops, top_name))
top = layout.cell(top_name)
if top is None:
    print("FAIL gds %s: no cell %s in %s" % (top_name, top_name, gds_path))
    sys.exit(1)

box = top.dbbox()
lines.append("bbox %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
lines.append("lef_outline %.3f %.3f %.3f %.3f" % (-lef_x, -lef_y, lef_width - lef_x, lef_height - lef_y))
# Shapes may stop short of the outline, but none may stand outside it
if box.left < -lef_x - 0.001 or box.bottom < -lef_y - 0.001 or \
        box.right > lef_width - lef_x + 0.001 or box.top > lef_height - lef_y + 0.001:
    failures.append("layout extends beyond the abstract's outline")

# A cell with neither shapes nor instances is one whose layout was never
# merged in. Only the cells that the top cell places are judged: the kit's
# SRAM layouts hold empty cells of their own.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
placed_cells = {instance.cell.name for instance in top.each_inst()}
missing = [name for name in empty if name in placed_cells]
lines.append("empty_cells %d, of them placed by the top cell %d %s" % (len(empty), len(missing), ",".join(missing[:10])))
if missing:
    failures.append("%d placed cells have no layout, such as %s" % (len(missing), missing[0]))

# Instances placed in the top cell, by cell, for the hardened blocks and
# macros
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("sg13g2_"):
        placed[name] = placed.get(name, 0) + instance.size()
lines.append("blocks " + " ".join("%s:%d" % item for item in sorted(placed.items())))

# Every signal and supply pin of the abstract needs its label in the top cell
labels = set()
for layer_index in layout.layer_indexes():
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
unlabelled = sorted(pins - labels)
lines.append("pins %d, labelled %d" % (len(pins), len(pins) - len(unlabelled)))
if unlabelled:
    failures.append("%d pins have no label, such as %s" % (len(unlabelled), unlabelled[0]))

with open(report_path, "w") as report:
    report.write("\n".join(lines + ["  " + failure for failure in failures]) + "\n")
print("gds %s: %s" % (top_name, "; ".join(lines)))
if failures:
    print("FAIL gds %s: %s" % (top_name, "; ".join(failures)))
    sys.exit(1)
print("PASS gds %s: one top cell inside the abstract's outline, every cell drawn, every pin labelled" % top_name)
