#!/usr/bin/env python3
"""Block abstract with the die outline and pin access."""

import argparse
import re
import sys

import klayout.db as db

from check_lef import read_def, read_lef, access_channel

UNITS = 1000


def read_tech(path):
    """Layers in order, each as (name, type, narrow-wire spacing in microns)."""
    text = re.sub(r"#.*", "", open(path).read())
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+0(?:\.0+)?\s+([\d.\s]+)", body, re.S)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        spacing = max(float(value) for value in table.group(1).split()) if table else float(plain.group(1)) if plain else 0.0
        layers.append((name, kind.group(1) if kind else "", spacing))
    return layers


def to_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.Box(round(min(xs) * UNITS), round(min(ys) * UNITS), round(max(xs) * UNITS), round(max(ys) * UNITS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract as the writer left it")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that the block draws on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline, _ = read_def(args.layout)
    raw = read_lef(args.raw)
    if raw is None:
        print(f"abstract: {args.raw} holds no macro")
        sys.exit(1)

    # Block every routing and cut layer from the lowest routing layer up to the top layer
    layers = read_tech(args.tech)
    names = [name for name, _, _ in layers]
    first = next(index for index, (_, kind, _) in enumerate(layers) if kind == "ROUTING")
    blocked = [layer for layer in layers[first:names.index(args.top_layer) + 1] if layer[1] in ("ROUTING", "CUT")]

    # Keep each signal pin and its way to the outline free on the pin's layer, a spacing wider all round, so that
    # a wire from outside the block meets the pin and no obstruction
    die = db.Region(db.Polygon([db.Point(round(x * UNITS), round(y * UNITS)) for x, y in outline]))
    obstruction = "  OBS\n    LAYER OVERLAP ;\n      POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in outline) + " ;\n"
    carved = {}
    for name, kind, spacing in blocked:
        region = die.dup()
        for pin, entry in raw["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            for layer, points in entry["shapes"]:
                if layer != name:
                    continue
                channel, _ = access_channel(points, outline)
                grow = round(spacing * UNITS)
                region -= db.Region(to_box(channel + points).enlarged(grow, grow))
                carved[name] = carved.get(name, 0) + 1
        obstruction += f"    LAYER {name} ;\n"
        for polygon in region.merged().each():
            points = " ".join(f"{point.x / UNITS:g} {point.y / UNITS:g}" for point in polygon.each_point_hull())
            obstruction += f"      POLYGON {points} ;\n"
    obstruction += "  END\n"

    # Put the new obstructions in place of the writer's
    text = open(args.raw).read()
    text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda match: obstruction, text, count=1, flags=re.M | re.S)
    if count != 1:
        print(f"abstract: no obstructions in {args.raw}")
        sys.exit(1)
    with open(args.out, "w") as target:
        target.write(text)
    print(f"abstract: wrote {args.out}, outline {len(outline)} corners, obstructions on "
          f"{', '.join(name for name, _, _ in blocked)}, pin channels {carved}")


if __name__ == "__main__":
    main()
