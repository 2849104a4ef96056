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

# Nominal capacitance in pF/um that replaces the kit's fit for a layer in
# the wire values of placement and the tree. The kit's fit gives Metal5
# 0.086 fF/um, half its Metal4 value, while its extraction rules give a
# Metal5 wire 0.04 fF/um to ground and 0.12 fF/um more for each neighbour
# at the least spacing. On the layouts of commits cedc32a and ebbea63 the
# routed estimate fell short on Metal5, and 0.110 nominal (0.122 slow)
# served both levels. The stage margins were measured with these values.
METAL_CAPACITANCE = {"Metal5": 1.10e-4}

# Nominal capacitance in pF/um of each signal layer in the estimates from
# global routes. With the values above, the flow's estimate of the release
# 1.2 layouts' nets over 100 um read +19.6% (partition) and +3.6% (top)
# against sign-off's slow extraction. The estimate's wire runs 9% and 4%
# longer than the drawn wire, Metal2 to Metal4 read high at both levels
# and Metal5 low, and the long nets that sign-off extracts with little
# coupling read 20% to 30% high. A least-squares fit of each net's
# extraction to the estimate's length on each layer, over the nets of both
# levels, gives 0.130, 0.178, 0.117 and 0.155 fF/um at the slow corner.
ROUTED_CAPACITANCE = {"Metal2": 1.17e-4, "Metal3": 1.60e-4, "Metal4": 1.05e-4, "Metal5": 1.39e-4}

# The kit's fit of each layer's resistance and capacitance serves the
# estimates at the slow corner scaled by 1.11, with the cuts at the fit's
# own small values. Sign-off extracts its wires with the kit's extraction
# rules and its cuts with the technology LEF's 20 ohm (Via1 to Via4), and
# on the layouts of release 1.0 the global-route estimate so set came
# within 0.05 ns of sign-off's setup slack.
RC_SCALE = 1.11

# Resistance in kohm/um of a placed net, before it has layers, vias
# included. Sign-off's extraction of the release 1.0 layouts gives the
# nets over 300 um 0.99 ohm/um (top) and 1.23 ohm/um (partition), weighted
# by length, where the kit's fit for Metal2 and Metal3 gives 2.26. Long
# nets carry the wire delay that placement must foresee.
PLACED_RESISTANCE = 1.1e-3

# Corners whose estimates serve hold alone. They take the lower values:
# the extraction rules' resistance of a plain wire on every layer, and for
# placed nets the capacitance of Metal4 and Metal5, where long nets run.
# With the slow corner's values there, the release 1.0 layouts lost up to
# 0.35 ns of hold from the tree to sign-off on long nets.
HOLD_CORNERS = ("typ", "fast")

SIGNAL_LAYERS = ("Metal2", "Metal5")
CLOCK_LAYERS = ("Metal3", "Metal5")
GRID_LAYERS = ("Metal1", "Metal5", "TopMetal1")
CELL_PITCH = {"x": 0.48, "y": 0.42}

# The kit's extraction rules are nominal. The slow and fast corners scale
# capacitance by the spread of its other rule sets, as sign-off does.
EXTRACTION_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Setup and hold margins in ns that each stage keeps for the stages after
# it, by path class: inside a partition and at its ports, and at the top
# its own paths, the crossings between clk and reg_clk and the paths across
# the partition boundary. Each covers the largest loss from the stage to
# sign-off that the correlation record measured in its class, with the
# headroom that the specification's margin table gives. The scan class
# holds the hops of the chains, from one flop's Q to the next one's scan
# data input, at both levels. Their hold loses far less than the other
# paths' after the tree, and they are most of the hold repairs, so they
# keep a margin of their own. The crossings' setup loses most to the hold
# delay cells that later stages put on their short paths, so their margins
# are large; the top repairs them apart, and in synthesis they bound the
# estimate only. Synthesis times no
# hold, and before the tree no stage repairs it, so the floorplan's and
# placement's hold margins bound the estimate only. The floorplan has no
# wires, so its margins hold the whole wire delay, and no repair reads them.
MARGIN_CLASSES = {
    "demod": ("inside", "ports", "scan"),
    "tcdemod": ("own", "crossing", "boundary", "scan"),
}
MARGINS = {
    "synth": {"inside": (0.30, None), "ports": (0.30, None), "scan": (0.30, None),
              "own": (1.06, None), "crossing": (3.10, None), "boundary": (0.50, None)},
    "floorplan": {"inside": (1.23, 0.60), "ports": (0.60, 0.40), "scan": (0.50, 0.60),
                  "own": (2.53, 1.00), "crossing": (0.50, 0.40), "boundary": (0.50, 0.40)},
    "place": {"inside": (0.60, 0.60), "ports": (0.80, 0.40), "scan": (0.60, 0.60),
              "own": (0.85, 1.00), "crossing": (1.55, 0.40), "boundary": (0.50, 0.40)},
    "cts": {"inside": (0.30, 0.18), "ports": (0.38, 0.18), "scan": (0.30, 0.13),
            "own": (0.61, 0.30), "crossing": (1.00, 0.24), "boundary": (0.15, 0.15)},
    "grt": {"inside": (0.08, 0.18), "ports": (0.55, 0.18), "scan": (0.05, 0.12),
            "own": (0.39, 0.15), "crossing": (0.85, 0.15), "boundary": (0.05, 0.15)},
    "route": {"inside": (0.05, 0.05), "ports": (0.05, 0.05), "scan": (0.05, 0.05),
              "own": (0.55, 0.11), "crossing": (0.41, 0.05), "boundary": (0.05, 0.07)},
}

# Margins that one level keeps apart from the other's, by check, stage and
# class. The top's scan hops lose more hold after the tree than the
# partition's, whose thousands of hops would otherwise all take delay
# cells for the top's sake.
LEVEL_MARGINS = {
    "tcdemod": {("hold", "cts", "scan"): 0.29},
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


def rules_resistance(path, names):
    """Resistance in kohm/um of a least-width wire on each metal of the
    extraction rules, which number the metals from the bottom."""
    resistance = {}
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["Metal"] and words[2:] == ["RESOVER", "0"] and words[1].isdigit():
            first = lines[index + 2].split() if index + 2 < len(lines) else []
            if not lines[index + 1].startswith("DIST") or len(first) != 4:
                fail(f"{path}:{index + 1}: unexpected resistance table")
            number = int(words[1])
            if 0 < number <= len(names):
                resistance[names[number - 1]] = float(first[3])
    missing = [n for n in names if n not in resistance]
    if missing:
        fail(f"{path} gives no resistance for {missing}")
    return resistance


def tech_layers(path):
    """Layers of the technology LEF, bottom first, with their type and, where
    given, direction, pitch and a cut's resistance in ohm."""
    layers = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = {"name": words[1]}
            layers.append(current)
        elif current is not None and words[0] in ("TYPE", "DIRECTION"):
            current[words[0].lower()] = words[1]
        elif current is not None and words[0] == "PITCH" and "pitch" not in current:
            current["pitch"] = float(words[1])
        elif current is not None and words[0] == "RESISTANCE" and len(words) == 2:
            current["resistance"] = float(words[1])
        elif words[0] == "END" and current is not None and words[1:2] == [current["name"]]:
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
    lef_layers = tech_layers(tech_lef)
    routing = [layer for layer in lef_layers if layer.get("type") == "ROUTING"]
    by_name = {layer["name"]: layer for layer in routing}
    for name in SIGNAL_LAYERS + CLOCK_LAYERS + GRID_LAYERS:
        if name not in by_name:
            fail(f"layer {name} is not in {tech_lef}")
    order = [layer["name"] for layer in routing]
    signal = order[order.index(SIGNAL_LAYERS[0]):order.index(SIGNAL_LAYERS[1]) + 1]

    kit_layers, kit_vias = kit_layer_rc(config)
    for name, cap in METAL_CAPACITANCE.items():
        kit_layers.setdefault(name, {})["cap"] = cap
    for name in signal:
        if "res" not in kit_layers.get(name, {}) or "cap" not in kit_layers.get(name, {}):
            fail(f"the kit gives no RC for {name}")
    clock = order[order.index(CLOCK_LAYERS[0]):order.index(CLOCK_LAYERS[1]) + 1]
    vias = sorted(name for name in kit_vias if name != "Cont" and name not in order)

    def mean(names, kind):
        return sum(kit_layers[n][kind] for n in names) / len(names)

    def mean_of(values, names):
        return sum(values[n] for n in names) / len(names)

    # Each corner's capacitance is scaled from the slow corner's as the
    # extraction scales it. A session with several corners sets each, and
    # one with a single corner names it in corners (the flow) or corner
    # (the views and the records).
    rc = ["proc set_estimate_rc {corner args} {", "    switch $corner {"]
    wire_resistance = rules_resistance(extraction_rules, order)
    for corner, scale in EXTRACTION_SCALE.items():
        cap_scale = RC_SCALE * scale / EXTRACTION_SCALE["slow"]
        hold = corner in HOLD_CORNERS
        rc.append(f"        {corner} {{")
        for name in signal:
            resistance = wire_resistance[name] if hold else kit_layers[name]["res"] * RC_SCALE
            capacitance = ROUTED_CAPACITANCE.get(name, kit_layers[name]["cap"]) * cap_scale
            rc.append(f"            set_layer_rc {{*}}$args -layer {name} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
        for name in vias:
            rc.append(f"            set_layer_rc {{*}}$args -via {name} -resistance {kit_vias[name]['res'] * RC_SCALE:.6e}")
        # Most signal wire runs on the two lowest signal layers, and the
        # long nets on the two highest
        if hold:
            placed_res = mean_of(wire_resistance, signal[:2])
            placed_cap = mean(signal[-2:], "cap") * cap_scale
        else:
            placed_res = PLACED_RESISTANCE
            placed_cap = mean(signal[:2], "cap") * cap_scale
        rc.append(f"            set_wire_rc {{*}}$args -signal -resistance {placed_res:.6e} -capacitance {placed_cap:.6e}")
        rc.append(f"            set_wire_rc {{*}}$args -clock -resistance {mean(clock, 'res') * RC_SCALE:.6e} -capacitance {mean(clock, 'cap') * cap_scale:.6e}")
        rc.append("        }")
    rc += [
        "        default {",
        '            error "no estimate for corner $corner"',
        "        }",
        "    }",
        "}",
        "if {[info exists corners] && [llength $corners] > 1} {",
        "    foreach rc_corner $corners {",
        "        set_estimate_rc $rc_corner -corner $rc_corner",
        "    }",
        "} elseif {[info exists corners]} {",
        "    set_estimate_rc $corners",
        "} else {",
        "    set_estimate_rc $corner",
        "}",
    ]
    write(out / "rc.tcl", rc)

    # The estimates' cut values replace the technology's in the database,
    # so the extraction puts the technology LEF's back, as sign-off does
    cuts = {layer["name"]: layer["resistance"] for layer in lef_layers
            if layer.get("type") == "CUT" and "resistance" in layer}
    if not cuts:
        fail(f"no cut resistance in {tech_lef}")
    extraction = [f"set extraction_rules {extraction_rules}"]
    extraction.append("set extraction_cuts {" + " ".join(f"{name} {cuts[name]:g}" for name in sorted(cuts)) + "}")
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
    for level, classes in MARGIN_CLASSES.items():
        setup.append(f"set margin_classes({level}) {{{' '.join(classes)}}}")
    for stage, by_class in MARGINS.items():
        for kind, (setup_margin, hold_margin) in by_class.items():
            setup.append(f"set margin(setup,{stage},{kind}) {setup_margin:.2f}")
            if hold_margin is not None:
                setup.append(f"set margin(hold,{stage},{kind}) {hold_margin:.2f}")
    for level, items in LEVEL_MARGINS.items():
        for (check, stage, kind), value in items.items():
            setup.append(f"set level_margin({level},{check},{stage},{kind}) {value:.2f}")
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
