#!/usr/bin/env python3
# =============================================================================
# gds_pins.py  --  pin shapes drawn on their metal layers
# =============================================================================
"""Copy the top cell's pin shapes onto the drawn metal of their layer."""

import argparse
import os

import klayout.db as db

# The stream writes a port only on the pin purpose, so a wire of the level
# above can stop at the port's edge with no metal under the pin.
PIN_DATATYPE   = 251
METAL_DATATYPE = 0
METAL_LAYERS   = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        metal = layout.layer(number, METAL_DATATYPE)
        for shape in top.shapes(pin).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    temporary = args.gds + ".pins"
    layout.write(temporary, options)
    os.replace(temporary, args.gds)
    print("gds_pins: %d pin shapes of %s drawn on metal" % (copied, top.name))


if __name__ == "__main__":
    main()
