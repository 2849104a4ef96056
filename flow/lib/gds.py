import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# CELL LAYOUTS
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# DEF WITH THE KIT'S LAYER MAP
# Pins are drawn on the pin datatype with their names as labels, which the
# layout-versus-schematic extraction reads as ports.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layouts = libraries
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
if top is None:
    fail("the DEF gave no top cell")

# CHECKS
# Every placed cell must have come from a GDS file, not from its LEF,
# which would leave it with routing layers alone.
routing_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    drawn = [info.layer for info in layout.layer_infos()
             if info.layer not in routing_layers and not cell.bbox_per_layer(layout.layer(info)).empty()]
    if not drawn:
        abstract.append(cell.name)
if abstract:
    fail(f"no layout for {len(abstract)} cells: {', '.join(sorted(abstract)[:10])}")

layout.write(out)
print(f"gds: {out}, top cell {top.name}, {len(list(top.each_child_cell()))} cell types")
