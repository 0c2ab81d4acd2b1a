#!/usr/bin/env python3
# GDS layer scan: nothing above M7
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_METAL = 7


def kit_layers(lyt):
    """Name to (layer, datatype) from the kit's own LEF/DEF layer map."""
    root = ElementTree.parse(lyt).getroot()
    text = root.find("reader-options/lefdef/layer-map").text or ""
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    return layers


def forbidden_numbers(layers):
    """GDS layer numbers of every metal and via above M7, with their pins and labels."""
    numbers = {}
    for name, (layer, _) in layers.items():
        match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
        if not match:
            continue
        kind, level = match.group(1), int(match.group(2))
        # A via Vn joins Mn to Mn+1, so V7 and up reach above M7.
        if (kind == "M" and level > TOP_METAL) or (kind == "V" and level >= TOP_METAL):
            numbers[layer] = f"{kind}{level}"
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit-lyt", required=True, help="the kit's full KLayout technology, for its layer numbers")
    parser.add_argument("--plant", nargs=2, metavar=("LAYER", "COPY"),
                        help="write a copy with one box on LAYER and scan the copy instead")
    args = parser.parse_args()

    # Take the layer numbers above M7 from the kit's map
    layers = kit_layers(args.kit_lyt)
    forbidden = forbidden_numbers(layers)
    if not forbidden:
        print(f"gds_layers: no layer above M{TOP_METAL} found in {args.kit_lyt}")
        return 1
    print("gds_layers: layers above M7: " + ", ".join(f"{name} ({number})" for number, name in sorted(forbidden.items())))

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_layers: {args.gds} has {len(tops)} top cells, expected 1")
        return 1
    top = tops[0]
    path = args.gds

    # Plant one box, when asked
    # This proves that the scan sees a shape in the top cell on such a layer.
    if args.plant:
        name, path = args.plant
        if name not in layers:
            print(f"gds_layers: {name} is not in the kit's layer map")
            return 1
        layer, datatype = layers[name]
        box = top.bbox().center()
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.x, box.y, box.x + 1000, box.y + 1000))
        layout.write(path)
        print(f"gds_layers: planted one box on {name} ({layer}/{datatype}) in {path}")
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]

    # Look at every cell under the top, on every layer
    # A shape counts once per cell that holds it, however often the cell is
    # placed; a forbidden layer fails on any shape in any of these cells.
    cells = [top.cell_index()] + list(top.each_child_cell())
    cells = set(cells) | {index for cell in cells for index in layout.cell(cell).called_cells()}
    faults = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        holders = [layout.cell(cell) for cell in cells if not layout.cell(cell).shapes(index).is_empty()]
        if not holders:
            continue
        shapes = sum(cell.shapes(index).size() for cell in holders)
        if info.layer in forbidden:
            names = ", ".join(sorted(cell.name for cell in holders)[:5])
            print(f"gds_layers: FAIL {shapes} shapes on {info.layer}/{info.datatype} ({forbidden[info.layer]}) in {names}")
            faults += 1
        else:
            print(f"gds_layers: {shapes} shapes on {info.layer}/{info.datatype} in {len(holders)} cells")

    if faults:
        print(f"gds_layers: {path} has shapes above M{TOP_METAL} on {faults} layers")
        return 1
    print(f"gds_layers: {path} has no shape above M{TOP_METAL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
