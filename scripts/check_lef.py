#!/usr/bin/env python3
import sys

LAYERS = [f"M{level}" for level in range(1, 8)]
KNOWN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "SIZE",
         "PIN", "DIRECTION", "USE", "PORT", "LAYER", "RECT", "OBS", "END"}


def fail(message):
    print(f"LEF FAIL {message}")
    sys.exit(1)


def read_lef(path):
    scale = None
    size = None
    section = None
    layer = None
    shapes = {"pin": {}, "obs": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword not in KNOWN:
                fail(f"line {number} has an unknown statement: {line.strip()}")
            if keyword == "DATABASE":
                scale = int(words[2])
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                section, layer = "pin", None
            elif keyword == "OBS":
                section, layer = "obs", None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if section is None or layer is None or len(words) != 5:
                    fail(f"line {number} has a rectangle outside a pin or OBS layer: {line.strip()}")
                box = [round(float(value) * scale) for value in words[1:]]
                shapes[section].setdefault(layer, []).append(box)
            elif keyword == "END" and len(words) == 1 and section == "obs":
                section = None
    if scale is None or size is None:
        fail("no DATABASE MICRONS or SIZE statement")
    if not shapes["obs"]:
        fail("no OBS section")
    return scale, (0, 0, round(size[0] * scale), round(size[1] * scale)), shapes


# Area of the union of rectangles clipped to the die, from x slabs at every rectangle edge.
def union_area(die, boxes):
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, y0, x1, y1 = max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    edges = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] < right and box[2] > left)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def main():
    if len(sys.argv) != 2:
        fail("usage: check_lef.py LEF")
    try:
        scale, die, shapes = read_lef(sys.argv[1])
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    square = scale * scale
    faults = 0
    for layer in LAYERS:
        pins = shapes["pin"].get(layer, [])
        obstructions = shapes["obs"].get(layer, [])
        both = union_area(die, pins + obstructions)
        blocked_pins = union_area(die, pins) + union_area(die, obstructions) - both
        open_area = die_area - both
        status = "ok" if open_area == 0 and blocked_pins == 0 else "FAULT"
        faults += status != "ok"
        print(f"LEF {layer} open {open_area / square:.4f} um2 pins under OBS {blocked_pins / square:.4f} um2 "
              f"pin shapes {len(pins)} OBS rectangles {len(obstructions)} {status}")
    if faults:
        fail(f"{faults} of {len(LAYERS)} layers are not covered exactly by OBS and pins")
    print(f"LEF PASS {sys.argv[1]} die {die[2] / scale:g} x {die[3] / scale:g} um covered on M1 to M7")


main()
