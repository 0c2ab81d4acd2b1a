#!/usr/bin/env python3
# Abstract against the final layout
import argparse
import re
import sys
from collections import Counter

ALLOWED_LAYERS = {f"M{level}" for level in range(1, 8)} | {f"V{level}" for level in range(1, 7)}
SUPPLIES = {"power", "ground"}


def read_def(path):
    """Units, die box and pins of a DEF, each pin with its absolute shapes."""
    units = None
    die = None
    pins = {}
    current = None
    pending = []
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
            match = re.match(r"^\s*- (\S+) \+ NET \S+(.*)$", line)
            if match:
                if pending:
                    sys.exit(f"abstract: {path}:{number}: shapes of {current['name']} have no placement")
                direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
                use = re.search(r"\+ USE (\w+)", match.group(2))
                if direction is None or use is None:
                    sys.exit(f"abstract: {path}:{number}: pin {match.group(1)} lacks DIRECTION or USE")
                current = {"name": match.group(1), "direction": direction.group(1).lower(),
                           "use": use.group(1).lower(), "shapes": []}
                pins[current["name"]] = current
                continue
            match = re.match(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$", line)
            if match and current is not None:
                pending.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                continue
            match = re.match(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;\s*$", line)
            if match and current is not None:
                x, y, orientation = int(match.group(2)), int(match.group(3)), match.group(4)
                if orientation != "N":
                    sys.exit(f"abstract: {path}:{number}: pin {current['name']} has orientation {orientation}")
                for layer, box in pending:
                    current["shapes"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                pending = []
                continue
            if re.match(r"^\s*\+ PORT\s*$", line):
                continue
            sys.exit(f"abstract: {path}:{number}: unparsed line in PINS: {line.strip()}")
        else:
            sys.exit(f"abstract: {path} has no complete PINS section")
    if units is None or die is None:
        sys.exit(f"abstract: {path} lacks UNITS or DIEAREA")
    return units, die, pins


def read_lef(path, macro, units):
    """Size, origin, pins and obstruction layers of one macro, in DEF units."""
    def dbu(text):
        return round(float(text) * units)

    size = None
    origin = (0, 0)
    pins = {}
    obstruction_layers = set()
    current = None
    layer = None
    section = None
    found = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", macro]:
                found = True
                section = "macro"
                continue
            if not found or section is None:
                continue
            if words[:2] == ["END", macro]:
                section = None
                break
            if section == "macro":
                if words[0] == "SIZE":
                    size = (dbu(words[1]), dbu(words[3]))
                elif words[0] == "ORIGIN":
                    origin = (dbu(words[1]), dbu(words[2]))
                elif words[0] == "PIN":
                    current = {"name": words[1], "direction": None, "use": "signal", "shapes": []}
                    pins[words[1]] = current
                    section = "pin"
                elif words[0] == "OBS":
                    section = "obs"
                continue
            if section == "pin":
                if words[0] == "DIRECTION":
                    current["direction"] = words[1].lower()
                elif words[0] == "USE":
                    current["use"] = words[1].lower()
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    if layer is None:
                        sys.exit(f"abstract: {path}:{number}: RECT before LAYER in pin {current['name']}")
                    box = tuple(dbu(value) for value in words[1:5])
                    current["shapes"].append((layer, (box[0] - origin[0], box[1] - origin[1],
                                                      box[2] - origin[0], box[3] - origin[1])))
                elif words[:2] == ["END", current["name"]]:
                    section = "macro"
                    layer = None
                elif words[0] not in ("PORT", "END", "SHAPE", "CLASS", "ANTENNAGATEAREA",
                                      "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                    sys.exit(f"abstract: {path}:{number}: unparsed line in pin {current['name']}: {line.strip()}")
                continue
            if section == "obs":
                if words[0] == "LAYER":
                    obstruction_layers.add(words[1])
                elif words[0] == "END":
                    section = "macro"
                elif words[0] != "RECT":
                    sys.exit(f"abstract: {path}:{number}: unparsed line in OBS: {line.strip()}")
    if not found:
        sys.exit(f"abstract: {path} has no MACRO {macro}")
    if size is None:
        sys.exit(f"abstract: {path}: MACRO {macro} has no SIZE")
    return size, pins, obstruction_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--macro", default="pnc")
    arguments = parser.parse_args()

    units, die, def_pins = read_def(arguments.def_file)
    size, lef_pins, obstruction_layers = read_lef(arguments.lef, arguments.macro, units)
    faults = []

    # Compare the size with the die
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"abstract: LEF size {size[0] / units:.3f} by {size[1] / units:.3f} um, "
          f"DEF die {die_size[0] / units:.3f} by {die_size[1] / units:.3f} um")
    if size != die_size:
        faults.append("the LEF size differs from the DEF die")

    # Compare the pin names
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    print(f"abstract: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF")
    if missing:
        faults.append(f"the LEF lacks the pins {', '.join(missing)}")
    if extra:
        faults.append(f"the LEF has pins that the DEF lacks: {', '.join(extra)}")

    # Compare each pin's direction, use, layers and rectangles
    # Shapes are placed relative to the die's lower-left corner on both sides.
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                faults.append(f"{name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        lef_shapes = Counter((layer, (box[0] + die[0], box[1] + die[1], box[2] + die[0], box[3] + die[1]))
                             for layer, box in lef_pin["shapes"])
        def_shapes = Counter(def_pin["shapes"])
        if not def_shapes:
            faults.append(f"{name} has no shape in the DEF")
        if lef_shapes != def_shapes:
            faults.append(f"{name}: {sum((lef_shapes - def_shapes).values())} LEF shapes and "
                          f"{sum((def_shapes - lef_shapes).values())} DEF shapes have no match")
        shapes += sum(def_shapes.values())
    print(f"abstract: compared {shapes} pin shapes")

    # Check the layers
    # No shape of the abstract may lie above M7, and the supplies are on M7.
    pin_layers = {layer for pin in lef_pins.values() for layer, _ in pin["shapes"]}
    layers = pin_layers | obstruction_layers
    print(f"abstract: pin layers {', '.join(sorted(pin_layers))}; "
          f"obstruction layers {', '.join(sorted(obstruction_layers))}")
    foreign = sorted(layers - ALLOWED_LAYERS)
    if foreign:
        faults.append(f"the LEF uses {', '.join(foreign)}, outside M1 to M7")
    supplies = [pin for pin in lef_pins.values() if pin["use"] in SUPPLIES]
    for pin in supplies:
        supply_layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"abstract: {pin['name']} has {len(pin['shapes'])} shapes on {', '.join(supply_layers)}")
        if supply_layers != ["M7"]:
            faults.append(f"{pin['name']} is not on M7 alone")
    if len(supplies) != 2:
        faults.append(f"the LEF has {len(supplies)} supply pins, not VDD and VSS")

    for fault in faults:
        print(f"abstract: FAIL {fault}")
    if faults:
        print(f"abstract: {arguments.lef} does not match {arguments.def_file}")
        sys.exit(1)
    print(f"abstract: {arguments.lef} matches {arguments.def_file}")


if __name__ == "__main__":
    main()
