#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# RC of the sign-off's slow corner lies about 11% above the kit's nominal fit
RC_SCALE = 1.11

# Nominal capacitance in pF/um that replaces the kit's fit for a layer in
# the estimate. The kit's fit gives Metal5 0.086 fF/um, half its Metal4
# value, while its extraction rules give a Metal5 wire 0.04 fF/um to ground
# and 0.12 fF/um more for each neighbour at the least spacing. On the
# layouts of commits cedc32a and ebbea63, with nets over 100 um, the
# estimate placed 582 mm (top) and 198 mm (partition) on Metal5 and fell
# 17.1 pF and 4.9 pF short of the slow extraction. That is 0.029 and
# 0.025 fF/um more on Metal5 at the slow corner, so 0.110 nominal (0.122
# slow) serves both levels.
METAL_CAPACITANCE = {"Metal5": 1.10e-4}

SIGNAL_LAYERS = ("Metal2", "Metal5")
CLOCK_LAYERS = ("Metal3", "Metal5")
GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
CELL_PITCH = {"x": 0.48, "y": 0.42}

# The kit's extraction rules are nominal. The slow and fast corners scale
# capacitance by the spread of its other rule sets, as sign-off does.
EXTRACTION_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Setup and hold margins in ns that each stage keeps for the stages after
# it, as the specification's stage margins give them for a partition.
MARGINS = {
    "synth": (0.50, 0.0),
    "place": (0.50, 0.0),
    "cts": (0.15, 0.10),
    "route": (0.05, 0.05),
}

# Cells that no step may choose
BARRED = [
    "sg13g2_lgcp_1",      # clock gate without test enable
    "sg13g2_sighold",     # bus keeper
    "sg13g2_sdfbbp_1",    # set and reset flop, barred by the kit
    "sg13g2_dfrbp_2",     # barred by the kit
    "sg13g2_ebufn_*",     # three-state drivers
    "sg13g2_einvn_*",
    "sg13g2_dlh*",        # latches have no place in a full-scan design
    "sg13g2_dll*",
    "sg13g2_decap_*",     # break Metal1 spacing (M1.b) beside some cells
]


def fail(message):
    print(f"tech: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_cells(path):
    """Cell name to its Liberty text."""
    text = Path(path).read_text()
    cells = {}
    starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        cells[match.group(1)] = text[match.start():end]
    if not cells:
        fail(f"no cells in {path}")
    return cells


def lef_classes(path):
    """Macro name to its LEF class."""
    classes = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words and words[0] == "CLASS":
            classes[name] = " ".join(w for w in words[1:] if w != ";")
            name = None
    return classes


def matches(name, patterns):
    return any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns)


def kit_layer_rc(config):
    """Per-layer and per-via resistance and capacitance of the kit's fit."""
    layers = {}
    vias = {}
    pattern = re.compile(r'dict set ::env\((LAYERS_RC|VIAS_R)\) "\*" (\w+) (res|cap) ([-\d.eE+]+)')
    for line in Path(config).read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        found = pattern.search(line)
        if not found:
            continue
        table, layer, kind, value = found.groups()
        target = layers if table == "LAYERS_RC" else vias
        target.setdefault(layer, {})[kind] = float(value)
    if not layers or not vias:
        fail(f"no layer RC found in {config}")
    return layers, vias


def tech_layers(path):
    """Routing layers of the technology LEF with direction and pitch, bottom first."""
    layers = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
        elif current is not None and words[0] == "TYPE":
            current["type"] = words[1]
            if words[1] == "ROUTING":
                layers.append(current)
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "PITCH" and "pitch" not in current:
            current["pitch"] = float(words[1])
        elif words[0] == "END" and current is not None and len(words) > 1 and words[1] == current["name"]:
            current = None
    return layers


def write(path, lines):
    text = "".join(f"{line}\n" for line in lines)
    # An unchanged file keeps its date, so that make redoes no stage for it
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2"
    cells_ref = kit / "libs.ref" / "sg13g2_stdcell"
    sram_ref = kit / "libs.ref" / "sg13g2_sram"
    tech_lef = cells_ref / "lef" / "sg13g2_tech.lef"
    cell_lef = cells_ref / "lef" / "sg13g2_stdcell.lef"
    config = kit / "libs.tech" / "librelane" / "config.tcl"
    extraction_rules = kit / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    klayout_map = kit / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    cell_gds = cells_ref / "gds" / "sg13g2_stdcell.gds"
    for path in (tech_lef, cell_lef, config, extraction_rules, klayout_map, cell_gds):
        if not path.is_file():
            fail(f"missing {path}")

    # The project's own hardened blocks, each with its design file, are
    # not in the kit
    own_blocks = {path.stem for path in (Path(args.design).parent / "designs").glob("*.json")}
    macros = [m for m in json.loads(Path(args.design).read_text()).get("macros", []) if m not in own_blocks]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # VIEWS
    libs = {}
    for corner, (cell_suffix, sram_suffix) in CORNERS.items():
        files = [cells_ref / "lib" / f"sg13g2_stdcell_{cell_suffix}.lib"]
        files += [sram_ref / "lib" / f"{m}_{sram_suffix}.lib" for m in macros]
        for path in files:
            if not path.is_file():
                fail(f"missing {path}")
        libs[corner] = files
    macro_lefs = [sram_ref / "lef" / f"{m}.lef" for m in macros]
    macro_gds = [sram_ref / "gds" / f"{m}.gds" for m in macros]
    for path in macro_lefs + macro_gds:
        if not path.is_file():
            fail(f"missing {path}")

    # CELL LISTS
    liberty = liberty_cells(libs["slow"][0])
    classes = lef_classes(cell_lef)
    names = sorted(set(liberty) & set(classes))

    def liberty_has(name, pattern):
        return re.search(pattern, liberty[name]) is not None

    fill = [n for n in names if classes[n] == "CORE SPACER" and not matches(n, BARRED)]
    antenna = [n for n in names if classes[n] == "CORE ANTENNACELL"]
    taps = [n for n in names if classes[n] == "CORE WELLTAP"]
    tie = [n for n in names if not liberty_has(n, r"direction\s*:\s*input") and liberty_has(n, r'function\s*:\s*"[01]"')]
    clock_gates = [n for n in names if liberty_has(n, r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol") and not matches(n, BARRED)]
    scan = [n for n in names if liberty_has(n, r"nextstate_type\s*:\s*scan_in") and not matches(n, BARRED)]
    delay = [n for n in names if "dlygate" in n]
    buffers = [n for n in names if re.fullmatch(r"sg13g2_buf_\d+", n)]
    clock_buffers = [n for n in buffers if int(n.rsplit("_", 1)[1]) >= 2]
    special = set(fill) | set(antenna) | set(taps) | set(tie) | set(clock_gates)
    logic = [n for n in names if n not in special and classes[n] == "CORE" and not matches(n, BARRED) and n not in delay]
    if taps:
        fail(f"the kit now has tap cells {taps}: the flow places none")
    if not (fill and tie and clock_gates and scan and delay and clock_buffers):
        fail("a cell list came out empty")

    write(out / "cells_logic.txt", logic)
    write(out / "cells_clock.txt", clock_buffers + clock_gates)
    write(out / "cells_hold.txt", delay + [n for n in buffers if n in ("sg13g2_buf_1", "sg13g2_buf_2")])
    write(out / "cells_tie.txt", tie)
    write(out / "cells_fill.txt", fill)
    write(out / "cells_antenna.txt", antenna)
    # The kit's cells tie their own wells, so no taps are placed
    write(out / "cells_tap.txt", [])

    barred = sorted(n for n in liberty if matches(n, BARRED)) + antenna + fill
    write(out / "dont_use.txt", barred)
    # Synthesis maps plain flops, which layout swaps for scan flops, and leaves
    # hold cells and the clock gate to the steps that own them
    write(out / "dont_use_synth.txt", barred + scan + delay + clock_gates)

    # LAYERS
    routing = tech_layers(tech_lef)
    by_name = {layer["name"]: layer for layer in routing}
    for name in SIGNAL_LAYERS + CLOCK_LAYERS + GRID_LAYERS:
        if name not in by_name:
            fail(f"layer {name} is not in {tech_lef}")
    order = [layer["name"] for layer in routing]
    signal = order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[1]) + 1]

    kit_layers, kit_vias = kit_layer_rc(config)
    for name in METAL_CAPACITANCE:
        if name not in kit_layers:
            fail(f"the kit gives no RC for {name}")
    layers_rc = {name: dict(values) for name, values in kit_layers.items()}
    for name, cap in METAL_CAPACITANCE.items():
        layers_rc[name]["cap"] = cap

    def layer_rc(layers):
        rc = []
        for name in signal:
            values = layers.get(name)
            if not values or "res" not in values or "cap" not in values:
                fail(f"the kit gives no RC for {name}")
            rc.append(f"set_layer_rc -layer {name} -resistance {values['res'] * RC_SCALE:.6e} -capacitance {values['cap'] * RC_SCALE:.6e}")
        for name, values in sorted(kit_vias.items()):
            if name in [layer["name"] for layer in routing] or name == "Cont":
                continue
            rc.append(f"set_layer_rc -via {name} -resistance {values['res'] * RC_SCALE:.6e}")

        def mean_rc(names):
            res = sum(layers[n]["res"] for n in names) / len(names) * RC_SCALE
            cap = sum(layers[n]["cap"] for n in names) / len(names) * RC_SCALE
            return res, cap

        # Most signal wire runs on the two lowest signal layers
        signal_res, signal_cap = mean_rc(signal[:2])
        clock_res, clock_cap = mean_rc(order[order.index(CLOCK_LAYERS[0]):order.index(CLOCK_LAYERS[1]) + 1])
        rc.append(f"set_wire_rc -signal -resistance {signal_res:.6e} -capacitance {signal_cap:.6e}")
        rc.append(f"set_wire_rc -clock -resistance {clock_res:.6e} -capacitance {clock_cap:.6e}")
        return rc

    write(out / "rc.tcl", layer_rc(layers_rc))

    # Via resistance comes from the technology LEF, as at sign-off
    extraction = [f"set extraction_rules {extraction_rules}"]
    for corner, scale in EXTRACTION_SCALE.items():
        extraction.append(f"set extraction_scale({corner}) {scale}")
    write(out / "extraction.tcl", extraction)

    tracks = []
    for layer in routing:
        if order.index(layer["name"]) <= order.index(SIGNAL_LAYERS[1]):
            tracks.append(f"make_tracks {layer['name']} -x_offset 0 -x_pitch {CELL_PITCH['x']} -y_offset 0 -y_pitch {CELL_PITCH['y']}")
        elif order.index(layer["name"]) > order.index(SIGNAL_LAYERS[1]):
            pitch = layer["pitch"]
            tracks.append(f"make_tracks {layer['name']} -x_offset {pitch / 2:g} -x_pitch {pitch:g} -y_offset {pitch / 2:g} -y_pitch {pitch:g}")
    write(out / "tracks.tcl", tracks)

    # SETTINGS FOR TCL
    def tcl_list(items):
        return "[list " + " ".join(str(i) for i in items) + "]"

    setup = [
        f"set tech_lef {tech_lef}",
        f"set cell_lef {cell_lef}",
        f"set macro_lefs {tcl_list(macro_lefs)}",
        f"set macro_gds {tcl_list(macro_gds)}",
        f"set cell_gds {cell_gds}",
        f"set klayout_map {klayout_map}",
    ]
    for corner, files in libs.items():
        setup.append(f"set libs({corner}) {tcl_list(files)}")
    setup += [
        f"set site CoreSite",
        f"set signal_layers {{{SIGNAL_LAYERS[0]} {SIGNAL_LAYERS[1]}}}",
        f"set clock_layers {{{CLOCK_LAYERS[0]} {CLOCK_LAYERS[1]}}}",
        f"set grid_layers {{{' '.join(GRID_LAYERS)}}}",
        f"set rail_width 0.44",
        f"set manufacturing_grid 0.005",
        f"set power_net VDD",
        f"set ground_net VSS",
    ]
    for stage, (setup_margin, hold_margin) in MARGINS.items():
        setup.append(f"set margin(setup,{stage}) {setup_margin}")
        setup.append(f"set margin(hold,{stage}) {hold_margin}")
    write(out / "tech.tcl", setup)

    # SETTINGS FOR MAKE
    make = [
        f"TECH_LEF := {tech_lef}",
        f"CELL_LEF := {cell_lef}",
        f"MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
        f"MACRO_GDS := {' '.join(map(str, macro_gds))}",
        f"CELL_GDS := {cell_gds}",
        f"KLAYOUT_MAP := {klayout_map}",
    ]
    for corner, files in libs.items():
        make.append(f"LIBS_{corner.upper()} := {' '.join(map(str, files))}")
    write(out / "tech.mk", make)

    counts = ", ".join(f"{len(v)} {k}" for k, v in (("logic", logic), ("clock", clock_buffers + clock_gates), ("hold", delay), ("tie", tie), ("fill", fill), ("tap", taps)))
    print(f"tech: {counts} cells; {len(barred)} barred; signal layers {signal[0]} to {signal[-1]}")


if __name__ == "__main__":
    main()
