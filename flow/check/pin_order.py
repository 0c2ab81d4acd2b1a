#!/usr/bin/env python3
# Pin order from the final DEF
import argparse
import csv
import re
import sys

EDGE_ORDER = ("north", "east", "south", "west")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
USE = re.compile(r"\+ USE (\w+)")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACEMENT = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;\s*$")
PORT = re.compile(r"^\s*\+ PORT\s*$")


def read_pins(path):
    """Units, die box and the PINS section's pins, each with its shapes and placement."""
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not in_pins:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                direction = DIRECTION.search(match.group(3))
                use = USE.search(match.group(3))
                if direction is None or use is None:
                    sys.exit(f"pin_order: {path}:{number}: pin {match.group(1)} lacks DIRECTION or USE")
                current = {
                    "name": match.group(1),
                    "direction": direction.group(1).lower(),
                    "use": use.group(1).lower(),
                    "shapes": [],
                    "placement": None,
                }
                pins.append(current)
                continue
            match = LAYER.match(line)
            if match and current is not None:
                layer = match.group(1)
                box = tuple(int(value) for value in match.groups()[1:])
                current["shapes"].append((layer, box))
                continue
            match = PLACEMENT.match(line)
            if match and current is not None:
                current["placement"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            if PORT.match(line):
                continue
            sys.exit(f"pin_order: {path}:{number}: unparsed line in PINS: {line.strip()}")
        else:
            sys.exit(f"pin_order: {path} has no complete PINS section")
    if units is None or die is None:
        sys.exit(f"pin_order: {path} lacks UNITS or DIEAREA")
    return units, die, pins


def edge_of(box, die):
    """The die edge that a pin shape touches."""
    touched = []
    if box[3] == die[3]:
        touched.append("north")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    if box[0] == die[0]:
        touched.append("west")
    return touched


def pin_shapes(path):
    """Die box in microns and each signal pin's layer and box in microns."""
    units, die, pins = read_pins(path)
    shapes = {}
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            continue
        if pin["placement"] is None or len(pin["shapes"]) != 1:
            sys.exit(f"pin_order: {pin['name']} in {path} is unplaced or has {len(pin['shapes'])} shapes")
        x, y, orientation = pin["placement"]
        layer, offset = pin["shapes"][0]
        if orientation != "N":
            sys.exit(f"pin_order: {pin['name']} in {path} has orientation {orientation}")
        shapes[pin["name"]] = (pin["direction"], layer,
                               tuple(round(value / units, 4) for value in
                                     (x + offset[0], y + offset[1], x + offset[2], y + offset[3])))
    return tuple(round(value / units, 4) for value in die), shapes


def compare(path, reference):
    """Compare the signal pins of a DEF with a reference DEF's."""
    die, shapes = pin_shapes(path)
    reference_die, reference_shapes = pin_shapes(reference)
    print(f"pin_order: {len(shapes)} signal pins in {path}, {len(reference_shapes)} in {reference}")
    faults = []
    if die != reference_die:
        faults.append(f"die {die} against {reference_die}")
    for name in sorted(set(shapes) ^ set(reference_shapes)):
        faults.append(f"{name} only in {path if name in shapes else reference}")
    for name in sorted(set(shapes) & set(reference_shapes)):
        if shapes[name] != reference_shapes[name]:
            faults.append(f"{name} {shapes[name]} against {reference_shapes[name]}")
    if not shapes:
        faults.append(f"no signal pin in {path}")
    for fault in faults[:20]:
        print(f"pin_order: FAIL {fault}")
    if faults:
        print(f"pin_order: FAIL {len(faults)} difference(s) from the reference's pins")
        return 1
    print(f"pin_order: PASS die and all {len(shapes)} signal pins equal the reference's")
    return 0


# Track pitch along each edge of the pins' layers (the seven-layer stack's
# make_tracks.tcl): M5 runs north and south at 0.048 um in x, M4 east and
# west at 0.048 um in y
EDGE_PITCH = {"north": 0.048, "south": 0.048, "east": 0.048, "west": 0.048}


def shift_onto(die, shapes, width, height):
    """Move each pin from a die onto a larger one, keeping its edge, layer, size and order.

    North and south pins move east by half the added width, snapped to the
    track pitch, so that the clocks stay at the centre of the north edge;
    north pins also move up to the new top. East pins move to the new east
    edge. West and east pins keep their heights, above the macro row.
    """
    added_width = width - die[2]
    added_height = height - die[3]
    if added_width < 0 or added_height < 0:
        sys.exit(f"pin_order: the die {width} x {height} um is smaller than {die[2]} x {die[3]} um")
    dx = round(added_width / 2 / EDGE_PITCH["north"]) * EDGE_PITCH["north"]
    moved = {}
    for name, (direction, layer, box) in shapes.items():
        edges = edge_of(box, die)
        if len(edges) != 1:
            sys.exit(f"pin_order: {name} touches the edges {edges or 'none'}")
        shift = {"north": (dx, added_height), "south": (dx, 0.0), "east": (added_width, 0.0),
                 "west": (0.0, 0.0)}[edges[0]]
        moved[name] = (direction, layer, tuple(round(value + shift[i % 2], 4) for i, value in enumerate(box)))
    print(f"pin_order: pins moved onto a die of {width} x {height} um: north and south by {dx:.3f} um east, "
          f"north by {added_height:.3f} um up, east by {added_width:.3f} um east")
    return (die[0], die[1], round(width, 4), round(height, 4)), moved


def place_script(path, out, onto=None):
    """Write one place_pin command for each signal pin of a DEF, at its centre and size."""
    die, shapes = pin_shapes(path)
    if onto is not None:
        die, shapes = shift_onto(die, shapes, *onto)
    with open(out, "w") as stream:
        stream.write(f"# Signal pins of {path}{' moved onto a larger die' if onto else ''}, "
                     f"written by flow/check/pin_order.py --place-script\n")
        stream.write(f"set pin_source_die {{{' '.join(f'{value:.4f}' for value in die)}}}\n")
        for name, (direction, layer, box) in sorted(shapes.items()):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            size = (box[2] - box[0], box[3] - box[1])
            stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre[0]:.4f} {centre[1]:.4f}}} "
                         f"-pin_size {{{size[0]:.4f} {size[1]:.4f}}} -placed_status\n")
    print(f"pin_order: wrote place_pin commands for {len(shapes)} signal pins of {path} to {out}")
    return 0


def edge_sequence(path):
    """Each edge's signal pins in order, north and south west to east, east and west south to north."""
    die, shapes = pin_shapes(path)
    sequence = {edge: [] for edge in EDGE_ORDER}
    for name, (direction, layer, box) in shapes.items():
        edges = edge_of(box, die)
        if len(edges) != 1:
            sys.exit(f"pin_order: {name} in {path} touches the edges {edges or 'none'}")
        along = box[0] if edges[0] in ("north", "south") else box[1]
        sequence[edges[0]].append((along, name, layer))
    return {edge: [(name, layer) for _, name, layer in sorted(pins)] for edge, pins in sequence.items()}


def compare_order(path, reference):
    """Compare the order of the signal pins round the die with a reference's, on any die."""
    here = edge_sequence(path)
    there = edge_sequence(reference)
    faults = []
    for edge in EDGE_ORDER:
        if here[edge] == there[edge]:
            continue
        for index, (a, b) in enumerate(zip(here[edge], there[edge])):
            if a != b:
                faults.append(f"{edge} edge, pin {index}: {a[0]} on {a[1]} against {b[0]} on {b[1]}")
                break
        if len(here[edge]) != len(there[edge]):
            faults.append(f"{edge} edge: {len(here[edge])} pins against {len(there[edge])}")
    count = sum(len(pins) for pins in here.values())
    for fault in faults:
        print(f"pin_order: FAIL order {fault}")
    if faults or not count:
        print(f"pin_order: FAIL the pins of {path} do not run in the order of {reference}")
        return 1
    print(f"pin_order: PASS all {count} signal pins run round the die in the order of {reference}")
    return 0


def freeze(path, out):
    """Write the DEF's header, die and PINS section as a reference that --compare reads."""
    pin_shapes(path)
    kept = []
    with open(path) as stream:
        in_pins = False
        for line in stream:
            if line.startswith(("VERSION ", "DIVIDERCHAR ", "BUSBITCHARS ", "DESIGN ", "UNITS ", "DIEAREA ")):
                kept.append(line)
            elif line.startswith("PINS "):
                in_pins = True
            if in_pins:
                kept.append(line)
                if line.startswith("END PINS"):
                    break
    with open(out, "w") as stream:
        stream.write(f"# Generated by flow/check/pin_order.py --freeze from {path}; do not edit.\n")
        stream.write("# The frozen die and pins of the level: the floorplan places its pins from\n")
        stream.write("# this file and the floorplan check compares every build with it.\n")
        stream.writelines(kept)
        stream.write("END DESIGN\n")
    die, shapes = pin_shapes(out)
    print(f"pin_order: froze the die {die} and {len(shapes)} signal pins of {path} in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--out", help="write the pin order as CSV")
    target.add_argument("--compare", metavar="REFERENCE_DEF",
                        help="fail unless the die and every signal pin's edge, layer and shape equal the reference's")
    target.add_argument("--place-script", metavar="TCL",
                        help="write place_pin commands that give a layout the DEF's signal pins")
    target.add_argument("--compare-order", metavar="REFERENCE_DEF",
                        help="fail unless the signal pins run round the die in the reference's order, "
                             "each on the reference's edge and layer")
    target.add_argument("--freeze", metavar="REFERENCE_DEF",
                        help="write the DEF's die and PINS section as a frozen pin reference")
    parser.add_argument("--onto", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="with --place-script: move the pins onto a larger die of this size in um")
    arguments = parser.parse_args()
    if arguments.onto and not arguments.place_script:
        parser.error("--onto goes with --place-script")
    if arguments.compare:
        return compare(arguments.def_file, arguments.compare)
    if arguments.compare_order:
        return compare_order(arguments.def_file, arguments.compare_order)
    if arguments.freeze:
        return freeze(arguments.def_file, arguments.freeze)
    if arguments.place_script:
        return place_script(arguments.def_file, arguments.place_script, arguments.onto)

    units, die, pins = read_pins(arguments.def_file)
    print(f"pin_order: {len(pins)} pins in {arguments.def_file}")

    # Place each signal pin on its edge
    # A pin has one shape, drawn in orientation N about its placement point.
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            layers = sorted({layer for layer, _ in pin["shapes"]})
            print(f"pin_order: {pin['name']} is a supply pin of {len(pin['shapes'])} shapes on "
                  f"{', '.join(layers)}, left to the abstract")
            continue
        if pin["placement"] is None or len(pin["shapes"]) != 1:
            sys.exit(f"pin_order: {pin['name']} is unplaced or has {len(pin['shapes'])} shapes")
        x, y, orientation = pin["placement"]
        if orientation != "N":
            sys.exit(f"pin_order: {pin['name']} has orientation {orientation}")
        layer, offset = pin["shapes"][0]
        box = (x + offset[0], y + offset[1], x + offset[2], y + offset[3])
        edges = edge_of(box, die)
        if len(edges) != 1:
            sys.exit(f"pin_order: {pin['name']} touches the edges {edges or 'none'}")
        rows.append({
            "port": pin["name"],
            "direction": pin["direction"],
            "edge": edges[0],
            "layer": layer,
            "x": (box[0] + box[2]) / 2 / units,
            "y": (box[1] + box[3]) / 2 / units,
        })

    # Order the pins around the die
    # North and south run west to east, east and west run south to north.
    def position(row):
        along = row["x"] if row["edge"] in ("north", "south") else row["y"]
        return (EDGE_ORDER.index(row["edge"]), along, row["port"])

    rows.sort(key=position)
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "direction", "edge", "layer", "x_um", "y_um"])
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["layer"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}"])

    for edge in EDGE_ORDER:
        count = sum(1 for row in rows if row["edge"] == edge)
        print(f"pin_order: {count} signal pins on the {edge} edge")
    print(f"pin_order: wrote {len(rows)} signal pins to {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
