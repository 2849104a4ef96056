import argparse
import collections
import csv
import os
import re
import sys

import layouts

BUCKET_UM = 20.0
TOLERANCE_UM = 0.002
# A via's resistor joins nodes that stand up to about a via's width off its
# cuts, so a via is looked for this far around the segment's middle.
VIA_REACH_UM = 2.0

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"FAIL current: {message}")
    sys.exit(1)


# Layer order and DC limits from the technology LEF: mA per um of width on
# routing layers, mA per cut on cut layers
def read_lef(path):
    order = []
    kinds = {}
    limits = {}
    layer = None
    try:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("LAYER ") and len(words) == 2 and layer is None:
                    layer = words[1]
                    order.append(layer)
                elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                    layer = None
                elif layer and words[0] == "TYPE":
                    kinds[layer] = words[1].rstrip(";")
                elif layer and words[0] == "DCCURRENTDENSITY":
                    if len(words) < 3 or words[1] != "AVERAGE":
                        fail(f"{path}: limit of {layer} not understood: {line.strip()}")
                    limits[layer] = float(words[2].rstrip(";"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not limits:
        fail(f"{path} gives no DCCURRENTDENSITY")
    return order, kinds, limits


class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(key, i, j)].append((box, item))

    def near(self, key, x, y):
        return self.buckets.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def inside(box, x, y, margin=TOLERANCE_UM):
    x0, y0, x1, y1 = box
    return x0 - margin <= x <= x1 + margin and y0 - margin <= y <= y1 + margin


# Width of a shape across a segment that it holds
def across(box, x0, y0, x1, y1):
    if y0 == y1 and x0 != x1:
        return box[3] - box[1]
    if x0 == x1 and y0 != y1:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def read_shapes(path):
    wires = Shapes()
    vias = Shapes()
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8 or fields[1] not in ("wire", "pin", "via"):
                    fail(f"{path}:{number}: line not understood")
                net, kind, layer, cuts = fields[0], fields[1], fields[2], int(fields[3])
                box = tuple(float(value) for value in fields[4:])
                if kind == "via":
                    vias.add((net, layer), box, cuts)
                else:
                    wires.add((net, layer), box, kind)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--shapes", required=True, help="supply shapes of the layout that the sign-off exported")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--signoff-layout", required=True, help="the layout that the sign-off exported")
    args = parser.parse_args()

    if not os.path.isdir(args.ir):
        fail(f"{args.level} has no sign-off IR output ({args.ir} does not exist)")
    currents = {net: os.path.join(args.ir, f"{net}.current.csv") for net in args.nets}
    for net, path in currents.items():
        if not os.path.isfile(path):
            fail(f"{args.level} has no sign-off current for {net} ({path} does not exist)")

    # The sign-off must have analysed the layout that the flow now holds
    try:
        difference = layouts.compare(args.layout, args.signoff_layout)
    except (OSError, ValueError) as error:
        fail(f"cannot compare layouts: {error}")
    if difference:
        fail(f"the sign-off analysed another layout ({difference})")

    order, kinds, limits = read_lef(args.lef)
    wires, vias = read_shapes(args.shapes)

    worst = {}
    over = []
    segments = 0
    for net, path in currents.items():
        try:
            table = open(path, newline="")
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with table:
            reader = csv.reader(table)
            if next(reader, None) != COLUMNS:
                fail(f"{path}: header not understood")
            for number, row in enumerate(reader, 2):
                if len(row) != 7:
                    fail(f"{path}:{number}: line not understood")
                layer0, layer1 = row[0], row[3]
                try:
                    x0, y0, x1, y1, amperes = (float(row[i]) for i in (1, 2, 4, 5, 6))
                except ValueError:
                    fail(f"{path}:{number}: line not understood")
                if layer0 not in order or layer1 not in order:
                    fail(f"{path}:{number}: unknown layer")
                segments += 1
                milliamps = abs(amperes) * 1e3

                # WIRE
                # Width is taken across the segment, from the widest shape
                # that holds both of its ends.
                # Inside a cell's pin a segment can run at a slant or from one
                # shape into the next, and then the narrower side of the
                # narrower shape is taken.
                if layer0 == layer1:
                    key = (net, layer0)
                    width = 0.0
                    for box, kind in wires.near(key, (x0 + x1) / 2, (y0 + y1) / 2):
                        if inside(box, x0, y0) and inside(box, x1, y1):
                            width = max(width, across(box, x0, y0, x1, y1))
                    if width <= 0.0:
                        ends = [max((min(box[2] - box[0], box[3] - box[1]) for box, kind in wires.near(key, x, y)
                                     if inside(box, x, y)), default=0.0) for x, y in ((x0, y0), (x1, y1))]
                        width = min(ends)
                    if width <= 0.0:
                        fail(f"{path}:{number}: no {layer0} shape of {net} holds the segment at ({x0}, {y0})")
                    layer = layer0
                    density = milliamps / width
                    unit = "mA/um"

                # VIA
                # A via segment joins adjacent layers through one cut layer.
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    cut_layers = [name for name in order[low + 1:high] if kinds.get(name) == "CUT"]
                    if high - low != 2 or len(cut_layers) != 1:
                        fail(f"{path}:{number}: via segment from {layer0} to {layer1} not understood")
                    layer = cut_layers[0]
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    cuts = 0
                    nearest = None
                    for box, count in vias.near((net, layer), x, y):
                        if inside(box, x, y, VIA_REACH_UM):
                            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                            if nearest is None or distance < nearest:
                                nearest, cuts = distance, count
                    if not cuts:
                        fail(f"{path}:{number}: no {layer} via of {net} near ({x}, {y})")
                    density = milliamps / cuts
                    unit = "mA/cut"

                if layer not in limits:
                    fail(f"{args.lef} gives no DC limit for {layer}")
                ratio = density / limits[layer]
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, density, unit, net, x0, y0)
                if ratio > 1.0:
                    over.append((ratio, layer, density, unit, net, x0, y0))

    if not segments:
        fail(f"{args.level}: the current files hold no segment")

    # RESULTS
    for layer in sorted(worst, key=order.index):
        ratio, density, unit, net, x, y = worst[layer]
        print(f"  {layer}: {density:.4f} {unit} of {limits[layer]:g} ({100 * ratio:.1f} %), {net} at ({x:.2f}, {y:.2f})")
    for ratio, layer, density, unit, net, x, y in sorted(over, reverse=True)[:5]:
        print(f"  over: {layer} {density:.4f} {unit} of {limits[layer]:g}, {net} at ({x:.2f}, {y:.2f})")
    ratio, density, unit, net, x, y = max(worst.values())
    layer = max(worst, key=lambda name: worst[name][0])
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict} current {args.level}: {segments} segments of {', '.join(args.nets)}, worst {density:.4f} {unit} "
          f"on {layer}, {100 * ratio:.1f} % of its limit, {len(over)} over")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
