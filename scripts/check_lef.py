#!/usr/bin/env python3
"""Abstract check against the routed layout."""

import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]


def read_def(path):
    """Die outline in microns and the names of the pins, from the DEF's head and PINS section."""
    outline, pins, units = None, [], 1000
    in_pins = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
            elif line.startswith("PINS "):
                in_pins = True
            elif in_pins and line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pins.append(line.split()[1])
    return outline, pins


def read_lef(path):
    """Size, pins with their layers and shapes, and obstructions by layer."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin)
        pins[name] = {"use": use.group(1) if use else "", "shapes": shapes(pin)}
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.M | re.S)
    return {
        "name": macro.group(1),
        "class": re.search(r"CLASS (\w+)", body).group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": shapes(obstruction.group(1)) if obstruction else [],
    }


def shapes(text):
    """(layer, points) for each RECT or POLYGON, a RECT as its four corners."""
    found, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(value) for value in words[1:] if value != "MASK"]
            if words[0] == "RECT":
                x0, y0, x1, y1 = values[:4]
                points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            found.append((layer, points))
    return found


def inside(point, outline):
    """True where the point lies inside the outline or on its edge."""
    x, y = point
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if min(x0, x1) - 1e-6 <= x <= max(x0, x1) + 1e-6 and min(y0, y1) - 1e-6 <= y <= max(y0, y1) + 1e-6:
            if abs((x1 - x0) * (y - y0) - (y1 - y0) * (x - x0)) < 1e-6:
                return True
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def access_channel(points, outline):
    """The box from the shape to the nearest outline edge that it faces, and the axis along that edge."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    best = None
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) <= (y0 + y1) / 2 <= max(ay, by):
            box, gap, along = ((x0, y0, ax, y1), ax - x1, "y") if ax >= x1 else ((ax, y0, x1, y1), x0 - ax, "y")
        elif ay == by and min(ax, bx) <= (x0 + x1) / 2 <= max(ax, bx):
            box, gap, along = ((x0, y0, x1, ay), ay - y1, "x") if ay >= y1 else ((x0, ay, x1, y1), y0 - ay, "x")
        else:
            continue
        if gap >= 0 and (best is None or gap < best[0]):
            best = (gap, box, along)
    _, (bx0, by0, bx1, by1), along = best
    return [(bx0, by0), (bx0, by1), (bx1, by1), (bx1, by0)], along


def region_of(shapes):
    region = db.Region()
    for points in shapes:
        region.insert(db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in points]))
    return region.merged()


def on_edge(points, outline):
    """True where a side of the shape lies on an edge of the outline."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and any(abs(x - ax) < 1e-6 for x in (x0, x1)) and min(ay, by) <= y0 and y1 <= max(ay, by):
            return True
        if ay == by and any(abs(y - ay) < 1e-6 for y in (y0, y1)) and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            return True
    return False


def read_spacings(path):
    """Narrow-wire spacing of each layer in microns, from the technology LEF."""
    text = re.sub(r"#.*", "", open(path).read())
    spacings = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.\s]+)", body, re.S)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        spacings[name] = max(float(v) for v in table.group(1).split()) if table else float(plain.group(1)) if plain else 0.0
    return spacings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF, for each layer's spacing")
    args = parser.parse_args()
    spacings = read_spacings(args.tech)

    outline, def_pins = read_def(args.layout)
    lef = read_lef(args.lef)
    faults = []
    if lef is None:
        print(f"lef: {args.lef} holds no macro")
        sys.exit(1)

    # Outline
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    print(f"lef: {lef['name']}, class {lef['class']}, size {lef['size'][0]:g} by {lef['size'][1]:g} um, "
          f"outline of {len(outline)} corners in the DEF")
    if lef["class"] != "BLOCK" or lef["size"] != (width, height):
        faults.append("class or size differ from the DEF's die")
    overlap = [points for layer, points in lef["obstructions"] if layer == "OVERLAP"]
    if not overlap or sorted(overlap[0]) != sorted(outline):
        faults.append("no OVERLAP shape that follows the die outline")

    # Signal pins
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [name for name in def_pins if name not in lef["pins"]]
    layers = {}
    for pin in signal.values():
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"lef: {len(signal)} signal pins, shapes by layer {dict(sorted(layers.items()))}; "
          f"{len(def_pins)} pins in the DEF, {len(missing)} of them missing")
    if missing:
        faults.append(f"pins missing: {', '.join(missing[:5])}")
    edge = [name for name, pin in signal.items() if not any(on_edge(points, outline) for _, points in pin["shapes"])]
    print(f"lef: {len(signal) - len(edge)} of {len(signal)} signal pins touch the outline")
    if edge:
        faults.append(f"{len(edge)} signal pins do not touch the outline, such as {edge[0]}")

    # Supply straps
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        straps = [points for layer, points in pin["shapes"] if layer == SUPPLY_LAYER] if pin else []
        other = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER] if pin else []
        print(f"lef: {name}, use {pin['use'] if pin else 'none'}, {len(straps)} {SUPPLY_LAYER} straps, "
              f"{len(other)} shapes on other layers")
        if not pin or pin["use"] != use or not straps or other:
            faults.append(f"{name} is not a {use} pin made of {SUPPLY_LAYER} straps alone")

    # Obstructions on every layer the block routes on, none outside the outline and none on the chip's layers
    blocked = sorted({layer for layer, _ in lef["obstructions"]})
    print(f"lef: obstructions on {', '.join(blocked)}")
    for layer in SIGNAL_LAYERS + [SUPPLY_LAYER]:
        if layer not in blocked:
            faults.append(f"no obstruction on {layer}")
    for layer in CHIP_LAYERS:
        if layer in blocked or layers.get(layer):
            faults.append(f"shapes on {layer}, which belongs to the chip")
    die = region_of([outline])
    outside = [layer for layer in blocked if not (region_of([points for name, points in lef["obstructions"]
                                                             if name == layer]) - die).is_empty()]
    if outside:
        faults.append(f"obstructions reach outside the outline on {', '.join(outside)}")

    # Pin access from outside: on the pin's layer, no obstruction lies on the pin or on its way to the outline edge
    # that it faces, nor within a spacing of either side of them, where a wire from outside runs onto the pin
    closed = []
    for name, pin in signal.items():
        for layer, points in pin["shapes"]:
            channel, along = access_channel(points, outline)
            grow = round(spacings.get(layer, 0.0) * 1000) - 1
            xs = [x for x, _ in channel + points]
            ys = [y for _, y in channel + points]
            box = db.Box(round(min(xs) * 1000), round(min(ys) * 1000), round(max(xs) * 1000), round(max(ys) * 1000))
            keep_out = db.Region(box.enlarged(grow if along == "x" else 0, grow if along == "y" else 0)) & die
            blocking = region_of([shape for other, shape in lef["obstructions"] if other == layer])
            if not (blocking & keep_out).is_empty():
                closed.append(name)
    print(f"lef: {len(signal) - len(set(closed))} of {len(signal)} signal pins reachable from the outline on their layer")
    if closed:
        faults.append(f"{len(set(closed))} signal pins have an obstruction within a spacing, such as {closed[0]}")

    for fault in faults:
        print(f"lef: FAIL {fault}")
    print("lef: FAIL" if faults else "lef: PASS")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
