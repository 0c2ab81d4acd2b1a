#!/usr/bin/env python3
# GDS XOR by layer
import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

from gds_layers import TOP_METAL, kit_layers

# One placement site of the ASAP7 rows, in um
SITE_WIDTH = 0.054

# GDS attribute that holds the instance name
NAME_ATTRIBUTE = 1


def mask_class(name):
    """'metal' for M1 to M7 and V1 to V6 with their pins and labels, 'above' over M7, 'base' for the rest."""
    match = re.fullmatch(r"([MV])(\d+)(\.PIN|\.LABEL)?", name or "")
    if not match:
        return "base"
    kind, level = match.group(1), int(match.group(2))
    # A via Vn joins Mn to Mn+1, so V1 to V6 lie between M1 and M7.
    highest = TOP_METAL if kind == "M" else TOP_METAL - 1
    if level < 1:
        return "base"
    return "metal" if level <= highest else "above"


def read(path):
    """The layout and its one top cell, or an error text."""
    if not os.path.isfile(path):
        return None, None, f"{path} does not exist"
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return None, None, f"{path} can't be read: {error}"
    tops = layout.top_cells()
    if len(tops) != 1:
        return None, None, f"{path} has {len(tops)} top cells, expected 1"
    return layout, tops[0], None


def tree_layers(layout, cell):
    """(layer, datatype) to layer index, for every layer with a shape under the cell."""
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def stored_counts(layout, top, index):
    """Shapes and texts stored on one layer in the cells under the top, each counted once."""
    cells = [top.cell_index()] + list(top.called_cells())
    shapes = sum(layout.cell(cell).shapes(index).size() for cell in cells)
    texts = sum(1 for cell in cells for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts))
    return shapes, texts


def plant_move(layout, top, name, path):
    """Move one instance of the top cell by one site in x and write the layout to path."""
    # Take the instance of that name, or else the first instance of that cell
    found = None
    for instance in top.each_inst():
        if instance.property(NAME_ATTRIBUTE) == name:
            found = instance
            break
        if found is None and instance.cell.name == name:
            found = instance
    if found is None:
        return f"the top cell has no instance named {name} and no instance of a cell {name}"
    before = found.dcplx_trans.disp
    found.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
    layout.write(path)
    print(f"gds_xor: planted a move of {found.property(NAME_ATTRIBUTE)} ({found.cell.name}) "
          f"from ({before.x:.3f}, {before.y:.3f}) by {SITE_WIDTH} um in x, in {path}")
    return None


def screen(layout_a, top_a, layout_b, top_b):
    """Compare the files cell by cell and say where each layer differs.

    Returns whether the files are identical; per layer the boxes of the top
    cell that hold every difference; the layers that differ inside a lower
    cell and need a whole-layer XOR; and the layers whose texts differ.
    """
    windows = collections.defaultdict(list)
    whole = set()
    texts = set()
    errors = []
    diff = db.LayoutDiff()

    def layer_key():
        info = diff.layer_info_a() if diff.layer_index_a() >= 0 else diff.layer_info_b()
        return info.layer, info.datatype

    def in_top():
        return diff.cell_a() is not None and diff.cell_a().cell_index() == top_a.cell_index()

    def guard(callback):
        # KLayout turns an exception in a callback into a warning and goes on,
        # so each one is kept and fails the run. KLayout passes as many
        # arguments as the function names, so the wrapper names them all.
        def run(*args):
            try:
                callback(*args)
            except Exception as error:
                errors.append(repr(error))
        if callback.__code__.co_argcount == 2:
            return lambda first, second: run(first, second)
        return lambda first: run(first)

    def shape(box):
        if in_top():
            windows[layer_key()].append(box)
        else:
            whole.add(layer_key())

    def instance(layout, array):
        for key in tree_layers(layout, layout.cell(array.cell_index)):
            if in_top():
                windows[key].append(array.bbox(layout))
            else:
                whole.add(key)

    def text():
        texts.add(layer_key())

    # Collect the shapes in one file only
    for side in ("a", "b"):
        for kind in ("polygon", "box", "path"):
            setattr(diff, f"on_{kind}_in_{side}_only", guard(lambda item, _: shape(item.bbox())))
        for kind in ("edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_{side}_only", guard(lambda item, _: whole.add(layer_key())))
        setattr(diff, f"on_text_in_{side}_only", guard(lambda item, _: text()))
    diff.on_layer_in_a_only = guard(lambda info: whole.add((info.layer, info.datatype)))
    diff.on_layer_in_b_only = guard(lambda info: whole.add((info.layer, info.datatype)))

    # Collect the instances in one file only
    # A cell in one file only shows up here through its instances.
    diff.on_instance_in_a_only = guard(lambda array, _: instance(layout_a, array))
    diff.on_instance_in_b_only = guard(lambda array, _: instance(layout_b, array))

    # Compare geometry only: instance names and layer names don't reach a mask.
    # Without Verbose the comparison gives no callback for a single shape or
    # instance, only the summary.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
    identical = diff.compare(layout_a, layout_b, flags)
    return identical, windows, whole, texts, errors


def deep_difference(top_a, index_a, top_b, index_b, store):
    """XOR of a whole layer in deep mode, or the layer itself when one file lacks it."""
    # Deep regions keep the hierarchy, so a cell placed many times is
    # compared once, with the shapes around each placement.
    region_a = db.Region(top_a.begin_shapes_rec(index_a), store) if index_a is not None else None
    region_b = db.Region(top_b.begin_shapes_rec(index_b), store) if index_b is not None else None
    if region_a is None or region_b is None:
        return region_a if region_b is None else region_b
    return region_a ^ region_b


def window_of(boxes):
    """One merged region of boxes."""
    window = db.Region()
    for box in boxes:
        window.insert(box)
    return window.merged()


def window_difference(top_a, index_a, top_b, index_b, window):
    """XOR of one layer inside the window that holds every difference."""
    region_a = db.Region(db.RecursiveShapeIterator(top_a.layout(), top_a, index_a, window, False)) & window
    region_b = db.Region(db.RecursiveShapeIterator(top_b.layout(), top_b, index_b, window, False)) & window
    return region_a ^ region_b


def texts_of(top, index, window):
    """Flat texts of one layer, in the window if one is given, as a multiset of string and place."""
    if index is None:
        return collections.Counter()
    if window is None:
        shapes = db.RecursiveShapeIterator(top.layout(), top, index)
    else:
        shapes = db.RecursiveShapeIterator(top.layout(), top, index, window, False)
    shapes.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_a", help="the earlier GDS")
    parser.add_argument("gds_b", help="the later GDS")
    parser.add_argument("--kit-lyt", required=True, help="the kit's full KLayout technology, for its layer names")
    parser.add_argument("--report", help="table of every layer")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", nargs=3, metavar=("move", "CELLNAME", "COPY"),
                        help="write a copy of the later GDS with one top-level instance moved by one site "
                             "and compare with the copy instead")
    args = parser.parse_args()
    start = time.time()

    # Name the layers from the kit's map
    names = {number: name for name, number in kit_layers(args.kit_lyt).items()} if os.path.isfile(args.kit_lyt) else {}
    if not names:
        print(f"gds_xor: FAIL no layer map found in {args.kit_lyt}")
        return 2

    # Read both files
    layout_a, top_a, error = read(args.gds_a)
    if error is None:
        layout_b, top_b, error = read(args.gds_b)
    if error is not None:
        print(f"gds_xor: FAIL {error}")
        return 2
    if layout_a.dbu != layout_b.dbu:
        print(f"gds_xor: FAIL database units differ: {layout_a.dbu} and {layout_b.dbu} um")
        return 2
    path_b = args.gds_b
    print(f"gds_xor: read {args.gds_a} and {args.gds_b} in {time.time() - start:.1f} s")

    # Plant one moved instance, when asked
    # This proves that a cell moved by one site fails the comparison.
    if args.plant:
        kind, name, path_b = args.plant
        if kind != "move":
            print(f"gds_xor: FAIL unknown fault {kind}, expected move")
            return 2
        error = plant_move(layout_b, top_b, name, path_b)
        if error is None:
            layout_b, top_b, error = read(path_b)
        if error is not None:
            print(f"gds_xor: FAIL {error}")
            return 2

    # Find where each layer differs, cell by cell
    # Cells and instances that are the same in both files drop out here. A
    # difference in the top cell confines that layer's XOR to the boxes that
    # hold it; one inside a lower cell needs the whole layer.
    mark = time.time()
    identical, windows, whole, texts, errors = screen(layout_a, top_a, layout_b, top_b)
    if errors:
        print(f"gds_xor: FAIL the cell-by-cell comparison broke: {errors[0]}")
        return 2
    layers_a = tree_layers(layout_a, top_a)
    layers_b = tree_layers(layout_b, top_b)
    flagged = set(windows) | whole | texts

    # XOR every whole layer when the screen can't place the differences
    # The comparison maps cells by name, so it can't match top cells of
    # different names.
    if top_a.name != top_b.name:
        print(f"gds_xor: the top cells differ in name ({top_a.name} and {top_b.name}), so every layer gets a whole XOR")
        whole = set(layers_a) | set(layers_b)
    elif not identical and not flagged:
        print("gds_xor: the files differ but no layer was named, so every layer gets a whole XOR")
        whole = set(layers_a) | set(layers_b)
    print(f"gds_xor: compared cell by cell in {time.time() - mark:.1f} s: "
          + ("identical" if identical else f"{len(set(windows) - whole)} layers to XOR in windows, "
             f"{len(whole)} whole, {len(texts)} with texts to compare"))

    # XOR each layer that holds a difference
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(layers_a) | set(layers_b)):
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        name = names.get(key)
        row = {"layer": f"{key[0]}/{key[1]}", "name": name or "-", "class": mask_class(name),
               "shapes_a": 0, "shapes_b": 0, "area": 0.0, "polygons": 0, "texts": 0, "note": ""}
        texts_a = texts_b = 0
        if index_a is not None:
            row["shapes_a"], texts_a = stored_counts(layout_a, top_a, index_a)
        if index_b is not None:
            row["shapes_b"], texts_b = stored_counts(layout_b, top_b, index_b)
        only = "A" if index_b is None else "B" if index_a is None else ""
        mark = time.time()
        difference = window = None
        if key in whole or only:
            # Count the polygons flat, as a deep result splits them by cell.
            difference = deep_difference(top_a, index_a, top_b, index_b, store)
            difference.flatten()
            row["method"] = "whole"
        elif key in windows:
            window = window_of(windows[key])
            difference = window_difference(top_a, index_a, top_b, index_b, window)
            row["method"] = f"{len(windows[key])} windows"
        if difference is not None:
            difference.merge()
            row["polygons"] = difference.count()
            row["area"] = difference.area() * layout_a.dbu ** 2
            if row["polygons"]:
                box = difference.bbox().to_dtype(layout_a.dbu)
                row["note"] = f"within ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})"

        # Compare the texts as strings at their places
        # A text that differs in the top cell has no window, so it takes the whole layer.
        if (key in texts or difference is not None) and (texts_a or texts_b):
            if key in texts:
                window = None
            labels_a, labels_b = texts_of(top_a, index_a, window), texts_of(top_b, index_b, window)
            row["texts"] = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
            row.setdefault("method", "texts")
        if "method" in row:
            row["seconds"] = time.time() - mark
            if not row["polygons"] and not row["texts"] and key in flagged:
                row["note"] = "stored shapes differ, geometry equal"
        if only:
            row["note"] = f"only in {only}"
        row["differs"] = bool(only or row["polygons"] or row["texts"])
        rows.append(row)

        state = "differs" if row["differs"] else "equal"
        timing = f" ({row['method']}, {row['seconds']:.1f} s)" if "seconds" in row else ""
        print(f"gds_xor: {row['layer']:7} {row['name']:9} {row['class']:5} {state:7} "
              f"XOR {row['area']:.6f} um2 in {row['polygons']} polygons, {row['texts']} texts {row['note']}{timing}")

    # Write the table
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(f"# GDS XOR by layer of A {args.gds_a} and B {path_b}\n")
            report.write("# class: metal is M1 to M7 and V1 to V6 with their pins and labels, above is over M7, "
                         "base is every other layer\n")
            report.write(f"{'layer':8} {'name':10} {'class':6} {'shapes A':>9} {'shapes B':>9} "
                         f"{'XOR um2':>14} {'polygons':>9} {'texts':>6}  {'verdict':8} note\n")
            for row in rows:
                report.write(f"{row['layer']:8} {row['name']:10} {row['class']:6} {row['shapes_a']:>9} "
                             f"{row['shapes_b']:>9} {row['area']:>14.6f} {row['polygons']:>9} {row['texts']:>6}  "
                             f"{'differs' if row['differs'] else 'equal':8} {row['note']}\n")
        print(f"gds_xor: wrote {args.report}")

    # Judge by class
    # A metal-only change may touch M1 to M7 and V1 to V6 alone.
    def listed(kind):
        return ", ".join(f"{row['name']} ({row['layer']})" if row["name"] != "-" else f"{row['layer']} (not in the map)"
                         for row in rows if row["differs"] and row["class"] == kind)

    changed, base, above = listed("metal"), listed("base"), listed("above")
    print(f"gds_xor: took {time.time() - start:.1f} s")
    if base or above:
        if base:
            print(f"gds_xor: FAIL layers below M1 differ: {base}")
        if above:
            print(f"gds_xor: FAIL layers above M{TOP_METAL} differ: {above}")
        return 1
    if changed:
        print(f"gds_xor: PASS only metal and via layers from M1 up differ: {changed}")
    else:
        print("gds_xor: PASS no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
