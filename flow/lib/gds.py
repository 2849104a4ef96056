import sys
import tempfile

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


# KIT CELLS AND SRAMS
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# ROUTED DEF
# Pins are drawn on the pin datatype with their names as labels, which the
# layout-versus-schematic extraction reads as ports. A hardened partition
# has no layout among the libraries, so the reader gives it a cell of its
# own name, which its GDS fills below.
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

# PARTITIONS
# Each partition's GDS fills the cell that the reader made from its
# abstract. Its standard cells are the kit's own layouts and become the
# top's copies, so every kit cell keeps its name and appears once. Its
# other cells (vias, the SRAMs and their parts) take the partition's name
# as a suffix where the top already uses the name, because the kit's SRAM
# files share part names whose layouts may differ.
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        name = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))


def shape_counts(cell):
    return sorted(count for count in (cell.shapes(index).size() for index in cell.layout().layer_indexes()) if count)


# The first layout file holds the kit's standard cells.
kit_cells = {cell.name for cell in libraries[0].each_cell()}
for path in globals().get("blocks", "").split():
    source = pya.Layout()
    source.read(path)
    source_top = source.top_cell()
    name = source_top.name
    target = layout.cell(name)
    if target is None:
        fail(f"{path} holds {name}, which the DEF does not place")
    target.clear()

    for index in source_top.called_cells():
        cell = source.cell(index)
        kit = layout.cell(cell.name)
        if cell.name in kit_cells and kit is not None:
            if cell.child_instances() or shape_counts(cell) != shape_counts(kit):
                fail(f"{path} holds a {cell.name} that differs from the kit's")
        elif kit is not None:
            cell.name = f"{cell.name}_{name}"

    # The kit cells are emptied in the copy that is read in, and the rest is
    # added to the cells of the same names, so only the partition's own
    # cells gain shapes and instances.
    expected = {}
    for index in [source_top.cell_index()] + list(source_top.called_cells()):
        cell = source.cell(index)
        if cell.name not in kit_cells:
            expected[cell.name] = (shape_counts(cell), cell.child_instances())
        elif layout.cell(cell.name) is not None:
            cell.clear_shapes()
    with tempfile.TemporaryDirectory() as folder:
        copy = f"{folder}/{name}.gds"
        source.write(copy)
        merge = pya.LoadLayoutOptions()
        merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
        layout.read(copy, merge)
    for cell_name, (shapes, children) in expected.items():
        cell = layout.cell(cell_name)
        if shape_counts(cell) != shapes or cell.child_instances() != children:
            fail(f"{cell_name} of {path} did not copy whole: {sum(shapes)} shapes and {children} instances, "
                 f"copied {sum(shape_counts(cell))} and {cell.child_instances()}")

    box = target.dbbox()
    width, height = sizes[name]
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        fail(f"{name} spans {box}, outside its abstract of {width} x {height} um")
    count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    print(f"gds: {name} from {path}, {len(expected)} cells of its own, placed {count} times")

# CHECKS
# Every placed cell must carry a layout, not its abstract's routing layers
# alone.
routing_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in sizes:
        continue
    drawn = [info.layer for info in layout.layer_infos()
             if info.layer not in routing_layers and not cell.bbox_per_layer(layout.layer(info)).empty()]
    if not drawn:
        abstract.append(cell.name)
if abstract:
    fail(f"no layout for {len(abstract)} cells: {', '.join(sorted(abstract)[:10])}")

renamed = [cell.name for cell in layout.each_cell() if cell.name.split("$")[0] in kit_cells and "$" in cell.name]
if renamed:
    fail(f"{len(renamed)} kit cells were renamed in the merge: {', '.join(sorted(renamed)[:10])}")

layout.write(out)
print(f"gds: {out}, top cell {top.name}, {len(list(top.each_child_cell()))} cell types")
