"""Fail when a block's GDS has any shape on the layers that belong to the chip."""

import argparse
import sys

import klayout.db as db


def count_shapes(path, top_name, layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"no cell {top_name} in {path}")
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer not in layers:
            continue
        shapes = top.begin_shapes_rec(layer_index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        name = layers[info.layer]
        counts[name] = counts.get(name, 0) + count
    return counts


def write_sample(path, top_name, with_shape):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(0, 0, 10000, 1000))
    if with_shape:
        top_metal2 = layout.layer(134, 0)
        top.shapes(top_metal2).insert(db.Box(0, 0, 2000, 2000))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--write-sample", choices=["clean", "bad"],
                        help="write a small sample layout to --gds instead of checking it")
    arguments = parser.parse_args()

    # TopVia2 and TopMetal2 of the kit's layer map
    layers = {133: "TopVia2", 134: "TopMetal2"}

    if arguments.write_sample:
        write_sample(arguments.gds, arguments.top, arguments.write_sample == "bad")
        print(f"top metal: wrote a {arguments.write_sample} sample to {arguments.gds}")
        return 0

    try:
        counts = count_shapes(arguments.gds, arguments.top, layers)
    except (RuntimeError, ValueError) as error:
        print(f"top metal: FAIL, cannot read the layout: {error}")
        return 1
    report = ", ".join(f"{name} {counts.get(name, 0)}" for name in layers.values())
    if any(counts.values()):
        print(f"top metal: FAIL, shapes on the chip's layers in {arguments.gds}: {report}")
        return 1
    print(f"top metal: PASS, no shape on TopVia2 or TopMetal2 in {arguments.gds} ({report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
