"""Draw the placement of a DEF: macros, standard cells, pin channels and ports.

The layout tool draws no pictures, and OpenROAD's own picture shows the
ports too small to read at the die's scale. This script reads the DEF and
the cells' LEF sizes, and draws with KLayout's layout view:

- standard cells in grey, flip-flops in blue; fill, tap and decap cells left out;
- spare cells (instance prefix spare_) in magenta, each group framed;
- macros in green, each with its instance name;
- the placement blockages of the pin channels, hatched;
- every signal port as a marker outside the die edge, coloured by its
  port group;
- a legend under the die with each colour's name and count;
- no power grid and no routing, so the logic and the channels stay readable.

Run with the klayout module's Python ($PYTHON_EXE):

    $PYTHON_EXE flow/check/placement_picture.py --def 6_final.def \
        --lef CELLS.lef ... --out pnc_placement.png
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Port groups, in the plan's prefixes, with their colours
GROUPS = [
    ("s_sym_", "s_sym_*", 0xE0662A),
    ("s_coef_", "s_coef_*", 0xD8B02C),
    ("m_out_", "m_out_*", 0x3FA7D6),
    ("s_axi_", "s_axi_*, irq", 0xB05CD8),
    ("irq", None, 0xB05CD8),
    ("scan_", "scan_*", 0x8A8A8A),
    ("core_clk", "clocks, rst_n", 0xFF4040),
    ("ctrl_clk", None, 0xFF4040),
    ("rst_n", None, 0xFF4040),
]

# Physical-only cells, which carry no logic
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SPARE_PREFIX = "spare_"


def read_lef_sizes(paths):
    """Return {macro: (width_um, height_um)} from the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    """Return the die, components, signal pins and placement blockages."""
    units = 1000.0
    die = None
    components = []
    pins = []
    blockages = []
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words, "rect": None, "at": None}
                    pins.append(pin)
                if pin is not None:
                    if "SPECIAL" in words:
                        pin["special"] = True
                    layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if layer and pin["rect"] is None:
                        pin["rect"] = [float(n) / units for n in layer.groups()]
                    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if placed:
                        pin["at"] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
            elif section == "BLOCKAGES":
                rect = re.search(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if rect:
                    blockages.append([float(n) / units for n in rect.groups()])
    if die is None:
        sys.exit("placement_picture: the DEF has no DIEAREA")
    signal = [p for p in pins if not p["special"] and p["at"] is not None]
    if not signal:
        sys.exit("placement_picture: the DEF has no placed signal pin")
    return die, components, signal, blockages


def group_of(name):
    for prefix, label, colour in GROUPS:
        if name.startswith(prefix):
            return prefix, colour
    sys.exit(f"placement_picture: port {name} is in no port group")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell or macro sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins, blockages = read_def(args.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {
        "die": layout.layer(1, 0),
        "cell": layout.layer(2, 0),
        "flop": layout.layer(3, 0),
        "macro": layout.layer(4, 0),
        "channel": layout.layer(5, 0),
        "label": layout.layer(6, 0),
        "spare": layout.layer(7, 0),
    }
    for prefix, label, colour in GROUPS:
        layers[prefix] = layout.layer(10 + len(layers), 0)

    x0, y0, x1, y1 = die
    top.shapes(layers["die"]).insert(db.DBox(x0, y0, x1, y1))

    # Cells, by the size of their master and their orientation
    counts = {"cell": 0, "flop": 0, "macro": 0, "spare": 0}
    spare_groups = {}
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"placement_picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            kind = "macro"
            top.shapes(layers["label"]).insert(db.DText(name.split(".")[0], db.DTrans(db.DTrans.R90, box.center().x, box.center().y)))
        elif name.startswith(SPARE_PREFIX):
            kind = "spare"
            group = name[len(SPARE_PREFIX):].split("_")[0]
            spare_groups[group] = spare_groups.get(group, box) + box
        elif SEQUENTIAL.match(master):
            kind = "flop"
        else:
            kind = "cell"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)

    for rect in blockages:
        top.shapes(layers["channel"]).insert(db.DBox(*rect))

    # Frame each spare group 1 um wide, so that a group shows at the die's scale
    for box in spare_groups.values():
        outer = box.enlarged(db.DVector(1.5, 1.5))
        inner = box.enlarged(db.DVector(0.5, 0.5))
        top.shapes(layers["spare"]).insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))

    # Ports: a marker outside the edge, 6 um deep and 0.8 um wide, so that a
    # port shows at the die's scale
    depth, half = 6.0, 0.4
    sides = {}
    for pin in pins:
        x, y = pin["at"]
        prefix, colour = group_of(pin["name"])
        if x <= x0 + 1.0:
            side, box = "W", db.DBox(x0 - depth, y - half, x0, y + half)
        elif x >= x1 - 1.0:
            side, box = "E", db.DBox(x1, y - half, x1 + depth, y + half)
        elif y >= y1 - 1.0:
            side, box = "N", db.DBox(x - half, y1, x + half, y1 + depth)
        elif y <= y0 + 1.0:
            side, box = "S", db.DBox(x - half, y0 - depth, x + half, y0)
        else:
            sys.exit(f"placement_picture: port {pin['name']} is on no die edge")
        label = next(l for p, l, c in GROUPS if p == prefix) or next(
            l for p, l, c in GROUPS if c == colour and l)
        sides.setdefault((label, side), []).append((x, y))
        top.shapes(layers[prefix]).insert(box)

    # A legend under the die: each colour with its name and count
    entries = [("macro", "SRAM macro", counts["macro"]), ("cell", "standard cell", counts["cell"]),
               ("flop", "flip-flop or latch", counts["flop"]), ("channel", "pin channel (no cells)", len(blockages)),
               ("spare", f"spare cell, {len(spare_groups)} groups", counts["spare"])]
    for prefix, label, colour in GROUPS:
        if label:
            ports = sum(len(points) for (l, side), points in sides.items() if l == label)
            entries.append((prefix, f"{label} ports", ports))
    columns = 3
    pitch_x, pitch_y = (x1 - x0) / columns, 8.0
    for number, (layer, text, count) in enumerate(entries):
        left = x0 + (number % columns) * pitch_x
        base = y0 - 14.0 - (number // columns) * pitch_y
        top.shapes(layers[layer]).insert(db.DBox(left, base, left + 4.0, base + 4.0))
        top.shapes(layers["label"]).insert(db.DText(f"{text} ({count})", db.DTrans(left + 6.0, base + 0.5)))

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "3.5")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "placement"

    def style(layer, colour, fill=True, dither=0, frame=None):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colour
        props.frame_color = frame if frame is not None else colour
        props.dither_pattern = dither if fill else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    style(layers["die"], 0x000000, fill=False)
    style(layers["channel"], 0xC8C8C8, dither=5)
    style(layers["cell"], 0xA0A0A0, dither=0)
    style(layers["flop"], 0x3050B0, dither=0)
    style(layers["macro"], 0x6CBF5A, dither=0, frame=0x2E6B22)
    style(layers["spare"], 0xE0109C, dither=0)
    for prefix, label, colour in GROUPS:
        style(layers[prefix], colour, dither=0)
    style(layers["label"], 0x000000)

    view.max_hier()
    frame = db.DBox(x0 - 12, y0 - 42, x1 + 12, y1 + 12)
    view.zoom_box(frame)
    height = int(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, height)
    print(f"placement_picture: {counts['macro']} macros, {counts['cell']} cells, {counts['flop']} "
          f"flip-flops and latches, {counts['spare']} spare cells in {len(spare_groups)} groups, "
          f"{len(blockages)} channel blockages, {len(pins)} ports; wrote {args.out}")


if __name__ == "__main__":
    main()
