"""Stream the routed DEF to GDS with the layouts of the cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--forbid", action="append", default=[], help="layer number that must stay empty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with absolute LEF paths, so that every via definition is found wherever the DEF lies
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.abspath(arguments.map)
    config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
    config.read_lef_with_def = False
    config.produce_via_geometry = True
    config.macro_layout_files = [os.path.abspath(gds) for gds in arguments.gds]
    # Take every cell from its layout, never from its LEF abstract
    config.macro_resolution_mode = 2
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: no cell {arguments.top} in {arguments.def_file}")
        return 1
    print(f"gds: read {arguments.def_file}, {layout.cells()} cells")

    # Count the cells that still have no layout
    empty = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")
        return 1

    # Count the top cell's own vias, so that a lost via definition shows at once
    via_layers = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1"}
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer in via_layers and info.datatype == 0:
            shapes = top.begin_shapes_rec(layer_index)
            count = 0
            while not shapes.at_end():
                if shapes.cell_index() == top.cell_index() or layout.cell(shapes.cell_index()).name.startswith("VIA"):
                    count += 1
                shapes.next()
            counts[via_layers[info.layer]] = count
    print("gds: vias outside the cells " + ", ".join(f"{name} {counts.get(name, 0)}" for name in via_layers.values()))
    if not counts.get("Via1"):
        print("gds: no Via1 outside the cells, the signal vias were lost")
        return 1

    # Refuse any shape on a layer that belongs to the chip
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if str(info.layer) in arguments.forbid and not top.begin_shapes_rec(layer_index).at_end():
            print(f"gds: shapes on layer {info.layer}/{info.datatype}, which the block must leave empty")
            return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(arguments.out, save)
    print(f"gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
