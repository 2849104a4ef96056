import argparse
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GATE_WIDTH = 1.0      # um of Activ under the poly
GATE_LENGTH = 0.13    # um
ANTENNA_LENGTH = 800.0
MARGIN_LENGTH = 116.0  # ratio about 180, inside the limit of 200 but over 160
ANTENNA_WIDTH = 0.2


def layer_numbers(lyp_path):
    numbers = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name, source = properties.findtext("name"), properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name] = (int(layer), int(datatype))
    return numbers


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def contact(cell, layout, layers, x, y, lower, cut, upper, size, enclosure):
    half = size / 2
    box(cell, layout, layers[cut], x - half, y - half, x + half, y + half)
    for metal in (lower, upper):
        if metal:
            box(cell, layout, layers[metal], x - half - enclosure, y - half - enclosure,
                x + half + enclosure, y + half + enclosure)


def gate_with_antenna(cell, layout, layers, x0, y0, length=ANTENNA_LENGTH):
    """An NMOS gate whose poly runs out to a contact and up to a long Metal2
    line. Returns the far end of the line."""
    # TRANSISTOR
    box(cell, layout, layers["Activ"], x0, y0, x0 + 1.2, y0 + GATE_WIDTH)
    poly_left = x0 + 0.6 - GATE_LENGTH / 2
    box(cell, layout, layers["GatPoly"], poly_left, y0 - 0.2, poly_left + GATE_LENGTH, y0 + GATE_WIDTH + 0.8)

    # POLY PAD, CONTACT AND METAL1
    pad_y = y0 + GATE_WIDTH + 0.8
    box(cell, layout, layers["GatPoly"], x0 + 0.35, pad_y - 0.5, x0 + 0.85, pad_y)
    contact(cell, layout, layers, x0 + 0.6, pad_y - 0.25, "GatPoly", "Cont", "Metal1", 0.16, 0.07)
    contact(cell, layout, layers, x0 + 0.6, pad_y - 0.25, None, "Via1", "Metal2", 0.19, 0.05)

    # ANTENNA
    x_end = x0 + 0.6 + length
    box(cell, layout, layers["Metal2"], x0 + 0.6 - 0.145, pad_y - 0.25 - ANTENNA_WIDTH / 2,
        x_end, pad_y - 0.25 + ANTENNA_WIDTH / 2)
    return x_end, pad_y - 0.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_bad")
    args = parser.parse_args()

    names = layer_numbers(args.lyp)
    layers = {name: names[name + ".drawing"] for name in ("Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3")}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    # NO DIODE ON THE NET
    gate_with_antenna(top, layout, layers, 0.0, 0.0)

    # DRIVER JOINED ON METAL3 ONLY
    # The driver's drain is a diode on the net, but it joins the antenna only
    # through Metal3, after Metal1 and Metal2 have collected their charge.
    x_end, y_end = gate_with_antenna(top, layout, layers, 0.0, 10.0)
    contact(top, layout, layers, x_end - 0.2, y_end, None, "Via2", "Metal3", 0.19, 0.05)
    driver_x = x_end + 5.0
    box(top, layout, layers["Metal3"], x_end - 0.45, y_end - 0.1, driver_x + 0.25, y_end + 0.1)
    contact(top, layout, layers, driver_x, y_end, None, "Via2", "Metal3", 0.19, 0.05)
    contact(top, layout, layers, driver_x, y_end, "Metal1", "Via1", "Metal2", 0.19, 0.05)
    box(top, layout, layers["Activ"], driver_x - 0.4, y_end - 0.5, driver_x + 1.4, y_end + 0.5)
    box(top, layout, layers["GatPoly"], driver_x + 0.5, y_end - 0.7, driver_x + 0.63, y_end + 0.7)
    contact(top, layout, layers, driver_x, y_end, None, "Cont", "Metal1", 0.16, 0.07)

    # INSIDE THE LIMIT, OVER THE MARGIN
    gate_with_antenna(top, layout, layers, 0.0, 20.0, MARGIN_LENGTH)

    layout.write(args.out)


if __name__ == "__main__":
    main()
