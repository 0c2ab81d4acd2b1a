#!/usr/bin/env python3
# Cell density of a placement's north band
import argparse
import csv
import re
import statistics
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from def_file import read_lef  # noqa: E402

# Leave fill, taps and the macros out of the counts
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|fakeram)")
SPARE_PREFIX = "spare_"

COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
REGION = re.compile(r"^- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)")
PIN = re.compile(r"^- (\S+) \+ NET (\S+) .*?\+ DIRECTION (\w+).*?\+ PLACED \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


class Placement:
    def __init__(self, path):
        self.path = path
        self.label = f"{path.parent.name}/{path.stem}"
        self.units = None
        self.die = None
        self.core_top = None
        self.cells = []
        self.regions = {}
        self.pins = []
        self.nets = {}
        self.wire = {}


def statements(stream):
    """Yield (section, statement) for every statement of the sections read."""
    section = None
    statement = ""
    for line in stream:
        text = line.strip()
        if not text:
            continue
        if section is None:
            words = text.split()
            if words[0] in ("COMPONENTS", "REGIONS", "PINS", "NETS") and words[-1] == ";":
                section = words[0]
            else:
                yield None, text
            continue
        if text == f"END {section}":
            section = None
            continue
        statement = f"{statement} {text}" if statement else text
        if statement.endswith(";"):
            yield section, statement
            statement = ""


def net_wire(text, units):
    """Routed wire of one net's statement in um, vias left out."""
    total = 0
    for piece in re.split(r"\+ ROUTED | NEW ", text)[1:]:
        if " RECT " in piece:
            continue
        points = POINT.findall(piece)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total / units


def read_placement(path):
    placement = Placement(path)
    core_top = None
    with open(path) as stream:
        for section, text in statements(stream):
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    placement.units = int(words[3])
                elif words[0] == "DIEAREA":
                    placement.die = [int(value) for value in re.findall(r"-?\d+", text)[:4]]
                elif words[0] == "ROW":
                    top = int(words[4])
                    core_top = top if core_top is None else max(core_top, top)
            elif section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y = match.groups()
                    placement.cells.append((name.replace("\\", ""), master, int(x), int(y), "+ REGION " in text))
            elif section == "REGIONS":
                match = REGION.match(text)
                if not match:
                    raise ValueError(f"{path}: unread region: {text}")
                values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                placement.regions[match.group(1)] = [values[i:i + 4] for i in range(0, len(values), 4)]
            elif section == "PINS":
                match = PIN.match(text)
                if match:
                    name, net, direction, x, y = match.groups()
                    placement.pins.append((name, net, direction, int(x), int(y)))
            elif section == "NETS":
                name = text.split()[1].replace("\\", "")
                head = text.split(" + ")[0]
                placement.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
                if "+ ROUTED" in text:
                    placement.wire[name] = net_wire(text, placement.units)
    if placement.units is None or placement.die is None or core_top is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or ROW")
    if not placement.cells:
        raise ValueError(f"{path}: no placed component")
    # Take the core's north edge from the top row, 0.27 um tall in the kit
    placement.core_top = core_top + round(0.27 * placement.units)
    return placement


def logic(cells):
    return [cell for cell in cells if not PHYSICAL.match(cell[1])]


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def report_band(placement, band, column):
    units = placement.units
    floor = placement.core_top - round(band * units)
    width = placement.die[2] / units
    cells = logic(placement.cells)
    print(f"{placement.label}: die {placement.die[2] / units:.3f} x {placement.die[3] / units:.3f} um, "
          f"core top {placement.core_top / units:.3f} um, band y >= {floor / units:.3f} um")
    print(f"{placement.label}: {len(cells)} logic cells placed, "
          f"{sum(1 for cell in cells if cell[0].startswith(SPARE_PREFIX))} of them spares")

    # Count the cells of each region's box by kind
    for name, boxes in placement.regions.items():
        for box in boxes:
            held = [cell for cell in cells if inside(box, cell[2], cell[3])]
            members = sum(1 for cell in held if cell[4])
            spares = sum(1 for cell in held if not cell[4] and cell[0].startswith(SPARE_PREFIX))
            print(f"{placement.label}: region {name} ({box[0] / units:.3f}, {box[1] / units:.3f}) to "
                  f"({box[2] / units:.3f}, {box[3] / units:.3f}) um, "
                  f"{(box[2] - box[0]) / units:.1f} x {(box[3] - box[1]) / units:.1f} um")
            print(f"{placement.label}:   {members} members, {spares} spares, "
                  f"{len(held) - members - spares} other cells with their origin inside")
        print(f"{placement.label}:   {sum(1 for cell in cells if cell[4])} members in all")

    # Count the band by column
    columns = int(width // column) + 1
    counts = [0] * columns
    for cell in cells:
        if cell[3] >= floor:
            counts[int(cell[2] / units // column)] += 1
    print(f"{placement.label}: logic cells in the band by {column:g} um column")
    print("    x from " + " ".join(f"{int(index * column):5d}" for index in range(columns)))
    print("    cells  " + " ".join(f"{count:5d}" for count in counts))
    return floor


def report_ports(placement):
    """Wire from each north pin to the nearest cell on its net."""
    units = placement.units
    places = {cell[0]: (cell[2], cell[3]) for cell in logic(placement.cells)}
    top = placement.die[3]
    spans = [(box[0], box[2]) for boxes in placement.regions.values() for box in boxes]
    groups = {"in front of a region": [], "beside the regions": []}
    for name, net, direction, x, y in placement.pins:
        if abs(y - top) > units:
            continue
        loads = [places[inst] for inst, pin in placement.nets.get(net, []) if inst in places]
        if not loads:
            continue
        reach = min(abs(cx - x) + abs(cy - y) for cx, cy in loads) / units
        front = any(low <= x <= high for low, high in spans)
        groups["in front of a region" if front else "beside the regions"].append(
            (name, reach, placement.wire.get(net)))
    for group, pins in groups.items():
        if not pins:
            print(f"{placement.label}: no connected north pin {group}")
            continue
        line = (f"{placement.label}: {len(pins)} connected north pins {group}: nearest cell at a median "
                f"{statistics.median(pin[1] for pin in pins):.1f} um")
        routed = [pin[2] for pin in pins if pin[2] is not None]
        if routed:
            line += (f", routed wire {sum(routed):,.0f} um in all, median "
                     f"{statistics.median(routed):.1f} um a net")
        print(line)
    return groups


def report_drop(paths, floor, units, column, supply, regions):
    """Worst drop by column in the band from the grid analysis's voltages."""
    for path in paths:
        rail = "VSS" if "VSS" in Path(path).name else "VDD"
        worst = {}
        in_regions = 0.0
        peak = (0.0, None)
        with open(path) as stream:
            for row in csv.DictReader(stream):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply
                if drop > peak[0]:
                    peak = (drop, (x, y))
                if y * units >= floor:
                    index = int(x // column)
                    worst[index] = max(worst.get(index, 0.0), drop)
                    if any(inside(box, x * units, y * units) for boxes in regions.values() for box in boxes):
                        in_regions = max(in_regions, drop)
        if not worst:
            raise ValueError(f"{path}: no voltage in the band")
        print(f"drop {rail}: worst {peak[0]:.2f}% at ({peak[1][0]:.1f}, {peak[1][1]:.1f}) um, "
              f"{in_regions:.2f}% at most inside the regions")
        print(f"drop {rail}: worst in the band by {column:g} um column")
        print("    x from " + " ".join(f"{int(index * column):5d}" for index in sorted(worst)))
        print("    %      " + " ".join(f"{worst[index]:5.2f}" for index in sorted(worst)))


def write_png(path, pixels, palette):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(placements, sizes, path, bottom, scale):
    """Cell area per um2 in grey, regions framed in red, north pins in purple."""
    # Palette: 0 to 100 grey levels, then the marks
    palette = [(255 - round(2.3 * level),) * 3 for level in range(101)]
    RED, PURPLE, EDGE = 101, 102, 103
    palette += [(220, 30, 30), (150, 60, 200), (90, 90, 90)]
    margin = 8
    width = max(round(placement.die[2] / placement.units * scale) for placement in placements) + 2 * margin
    rows = []
    for placement in placements:
        units = placement.units
        die_width = placement.die[2] / units
        die_top = placement.die[3] / units
        bins_x = int(die_width) + 1
        bins_y = int(die_top - bottom) + 1
        area = [[0.0] * bins_x for _ in range(bins_y)]
        for name, master, x, y, member in logic(placement.cells):
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            cell_width, cell_height = sizes[master]
            left, low = x / units, y / units
            if low + cell_height <= bottom:
                continue
            for column in range(int(left), int(left + cell_width) + 1):
                span = min(left + cell_width, column + 1) - max(left, column)
                if span <= 0:
                    continue
                for row in range(int(low - bottom), int(low + cell_height - bottom) + 1):
                    if row < 0 or row >= bins_y:
                        continue
                    rise = min(low + cell_height, bottom + row + 1) - max(low, bottom + row)
                    if rise > 0:
                        area[row][column] += span * rise
        height = round((die_top - bottom) * scale)
        panel = [[0] * width for _ in range(height + 2 * margin)]
        for py in range(height):
            row = area[min(int((die_top - (py + 0.5) / scale) - bottom), bins_y - 1)]
            for px in range(round(die_width * scale)):
                panel[margin + py][margin + px] = min(100, round(100 * row[min(int((px + 0.5) / scale), bins_x - 1)]))

        # Frame the die and the regions
        def frame(x0, y0, x1, y1, colour):
            left, right = margin + round(x0 * scale), margin + round(x1 * scale) - 1
            upper, lower = margin + round((die_top - y1) * scale), margin + round((die_top - y0) * scale) - 1
            lower = min(lower, margin + height - 1)
            for px in range(left, right + 1):
                panel[upper][px] = colour
                panel[lower][px] = colour
            for py in range(upper, lower + 1):
                panel[py][left] = colour
                panel[py][right] = colour
        frame(0, bottom, die_width, die_top, EDGE)
        for boxes in placement.regions.values():
            for box in boxes:
                frame(*(value / units for value in box), RED)

        # Mark the connected north pins above the die
        connected = {inst for net in placement.nets.values() for inst, pin in net if inst != "PIN"}
        for name, net, direction, x, y in placement.pins:
            if abs(y - placement.die[3]) > units or not any(inst in connected for inst, pin in placement.nets.get(net, [])):
                continue
            px = margin + round(x / units * scale)
            for py in range(2, margin - 1):
                panel[py][px] = PURPLE
        rows += panel
    write_png(path, rows, palette)
    print(f"density_map: wrote {path} ({Path(path).stat().st_size / 1024:.0f} kB)")


def main():
    parser = argparse.ArgumentParser(description="Cell density of a placement's north band")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="placed or routed DEF")
    parser.add_argument("--band", type=float, default=24.5, help="band depth under the core's north edge, um")
    parser.add_argument("--column", type=float, default=10.0, help="column width, um")
    parser.add_argument("--voltage", action="append", default=[], help="grid analysis voltages (CSV) of the last DEF")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the grid analysis, V")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the picture's cell areas")
    parser.add_argument("--picture", help="PNG of the given DEFs' density above --bottom")
    parser.add_argument("--bottom", type=float, default=84.0, help="lowest y of the picture, um")
    parser.add_argument("--scale", type=float, default=3.0, help="picture pixels a um")
    args = parser.parse_args()

    placements = []
    for path in args.defs:
        print(f"density_map: reading {path}")
        placement = read_placement(Path(path))
        floor = report_band(placement, args.band, args.column)
        report_ports(placement)
        placements.append(placement)
    if args.voltage:
        last = placements[-1]
        report_drop(args.voltage, floor, last.units, args.column, args.supply, last.regions)
    if args.picture:
        if not args.lef:
            raise SystemExit("density_map: the picture needs the cells' LEF (--lef)")
        sizes = {name: (master.width, master.height) for name, master in read_lef(args.lef).items()}
        draw(placements, sizes, args.picture, args.bottom, args.scale)


if __name__ == "__main__":
    main()
