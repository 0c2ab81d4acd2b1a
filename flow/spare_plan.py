#!/usr/bin/env python3
# Spare-cell plan: the content of a group, the pattern and the cells' places
#
# The specification's "Floorplan and power" section states the plan and its
# reasons. This module is its one source: the spare stage places from it
# (command 'place'), and the spare check (flow/check/spare_check.py) judges
# the final layout against it.
import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_file import read_def, read_lef  # noqa: E402

# Every spare instance and net starts with this prefix
PREFIX = "spare_"

# One group: role, master, count
# A register with reset is a scan flip-flop with the reset term in an AND2
# ahead of D, as synthesis builds every register of the block (the kit's
# scan flip-flops have no reset pin). The kit has no mux cell: synthesis
# builds a 2:1 mux from AO22 with an inverter on the select.
GROUP_CONTENT = [
    ("ff", "SDFHx1_ASAP7_75t_L", 6),
    ("and", "AND2x2_ASAP7_75t_L", 6),
    ("nand", "NAND2x1_ASAP7_75t_L", 4),
    ("nor", "NOR2x1_ASAP7_75t_L", 4),
    ("inv", "INVx1_ASAP7_75t_L", 4),
    ("aoi", "AOI21x1_ASAP7_75t_L", 2),
    ("oai", "OAI21x1_ASAP7_75t_L", 2),
    ("mux", "AO22x1_ASAP7_75t_L", 4),
    ("xor", "XOR2x1_ASAP7_75t_L", 2),
    ("buf", "BUFx2_ASAP7_75t_L", 2),
]
TIE = "TIELOx1_ASAP7_75t_L"

# A group spans four rows; each row has its own tie cell, which holds
# every input of that row's spares low.
GROUP_ROWS = 4
# Cells fill about 70% of a group's box, so that the router reaches every
# pin and a tap cell may fall inside it.
GROUP_FILL = 0.70

# The pattern
# The base (release 1.1): a lattice of 7 columns and 3 rows over the logic
# region above the macro row, three groups in the strip east of the last
# macro, where the drain lies, and one group at the register file, whose
# ctrl_clk flip-flops lay around (118, 112) um in release 1.0.
# The compact derivative (release 1.3) has no strip east of the macros: a
# lattice of 8 columns and 3 rows over its logic region, and one group
# between its register file and status unit, at (140, 138) um, where the
# first trial's placement had 175 register-file and 307 status cells within
# 15 um. The make include of a level names its pattern
# (PNC_SPARE_PATTERN); the base's is the default.
PATTERNS = {
    "base": {"columns": 7, "rows": 3, "strip": 3, "register_file": (118.0, 112.0)},
    "compact": {"columns": 8, "rows": 3, "strip": 0, "register_file": (140.0, 138.0)},
}
PATTERN = PATTERNS[os.environ.get("PNC_SPARE_PATTERN") or "base"]
LATTICE_COLUMNS = PATTERN["columns"]
LATTICE_ROWS = PATTERN["rows"]
STRIP_GROUPS = PATTERN["strip"]
REGISTER_FILE_GROUP = PATTERN["register_file"]
MACRO_HALO = 2.0


def group_cells():
    """The roles and masters of one group's spares, ties aside."""
    cells = []
    for role, master, count in GROUP_CONTENT:
        for index in range(count):
            cells.append((f"{role}{index}", master))
    return cells


class Region:
    """The logic region: the core above the macro row, and the strip east of it."""

    def __init__(self, design, masters):
        units = design.units
        core_x0 = min(row.x for row in design.rows)
        core_x1 = max(row.x_end for row in design.rows)
        macros = [c for c in design.components.values()
                  if c.master in masters and masters[c.master].height > 10.0]
        if not macros:
            raise ValueError("spare plan: no macro found in the DEF")
        macro_top = max(c.y + round(masters[c.master].height * units) for c in macros)
        macro_east = max(c.x + round(masters[c.master].width * units) for c in macros)
        halo = round(MACRO_HALO * units)
        self.units = units
        self.site = design.rows[0].step
        self.row_height = round(0.27 * units)
        self.rows_by_y = {}
        for row in design.rows:
            self.rows_by_y.setdefault(row.y, []).append(row)
        top_rows = [row for row in design.rows
                    if row.x == core_x0 and row.x_end == core_x1 and row.y >= macro_top + halo]
        strip_rows = [row for row in design.rows if row.x >= macro_east + halo and row.y < macro_top + halo]
        if not top_rows or (STRIP_GROUPS and not strip_rows):
            raise ValueError("spare plan: found no rows above the macros or east of them")
        self.main = (core_x0, min(r.y for r in top_rows), core_x1, max(r.y for r in top_rows) + self.row_height)
        self.strip = None
        if STRIP_GROUPS:
            self.strip = (min(r.x for r in strip_rows), min(r.y for r in strip_rows),
                          core_x1, max(r.y for r in strip_rows) + self.row_height)


def group_width_sites(masters, site_um):
    """Sites across a group: its cells at GROUP_FILL over GROUP_ROWS rows, plus one tap."""
    widths = [masters[master].width for _role, master in group_cells()] + [masters[TIE].width] * GROUP_ROWS
    row_um = sum(widths) / GROUP_ROWS / GROUP_FILL + 0.108
    return math.ceil(row_um / site_um)


def group_centres(region):
    """Planned centre of each group in DEF units, in naming order."""
    centres = []
    x0, y0, x1, y1 = region.main
    for j in range(LATTICE_ROWS):
        for i in range(LATTICE_COLUMNS):
            centres.append((x0 + (x1 - x0) * (i + 0.5) / LATTICE_COLUMNS,
                            y0 + (y1 - y0) * (j + 0.5) / LATTICE_ROWS))
    for j in range(STRIP_GROUPS):
        sx0, sy0, sx1, sy1 = region.strip
        centres.append(((sx0 + sx1) / 2, sy0 + (sy1 - sy0) * (j + 0.5) / STRIP_GROUPS))
    centres.append(tuple(v * region.units for v in REGISTER_FILE_GROUP))
    return centres


def group_boxes(design, masters):
    """Each group's name and box (DEF units), snapped to sites and rows."""
    region = Region(design, masters)
    site = region.site
    width = group_width_sites(masters, site / region.units) * site
    height = GROUP_ROWS * region.row_height
    boxes = []
    for index, (cx, cy) in enumerate(group_centres(region)):
        box_region = region.main if cy >= region.main[1] else region.strip
        x = box_region[0] + round((cx - width / 2 - box_region[0]) / site) * site
        y = box_region[1] + round((cy - height / 2 - box_region[1]) / region.row_height) * region.row_height
        x = min(max(x, box_region[0]), box_region[2] - width)
        y = min(max(y, box_region[1]), box_region[3] - height)
        boxes.append((f"g{index:02d}", (x, y, x + width, y + height)))
    return region, boxes


def instance_names(group):
    """Every spare of a group with its master, ties first."""
    names = [(f"{PREFIX}{group}_tie{row}", TIE) for row in range(GROUP_ROWS)]
    names += [(f"{PREFIX}{group}_{role}", master) for role, master in group_cells()]
    return names


def planned(design, masters):
    """{instance: (master, group)} for every planned spare."""
    _region, boxes = group_boxes(design, masters)
    plan = {}
    for group, _box in boxes:
        for name, master in instance_names(group):
            plan[name] = (master, group)
    return plan


def place_group(group, box, region, masters, blocked):
    """Give each spare of a group its row, site and orientation.

    Cells are shared among the rows by width, the widest first, and spread
    along each row with equal gaps; a site that a tap or an earlier group
    holds is stepped over.
    """
    site = region.site
    x0, y0, x1, _y1 = box
    rows = [[] for _ in range(GROUP_ROWS)]
    loads = [0] * GROUP_ROWS
    cells = sorted(group_cells(), key=lambda cell: -masters[cell[1]].width)
    for role, master in cells:
        row = loads.index(min(loads))
        rows[row].append((f"{PREFIX}{group}_{role}", master))
        loads[row] += round(masters[master].width * region.units)
    placed = []
    for index, members in enumerate(rows):
        y = y0 + index * region.row_height
        candidates = [row for row in region.rows_by_y.get(y, []) if row.x <= x0 and row.x_end >= x1]
        if not candidates:
            raise ValueError(f"spare plan: group {group} has no row at y = {y} across its box")
        orient = candidates[0].orient
        tie = f"{PREFIX}{group}_tie{index}"
        members = [(tie, TIE)] + members
        widths = [round(masters[master].width * region.units) for _name, master in members]
        spare = (x1 - x0) - sum(widths)
        gap = max(0, spare // (len(members) + 1) // site * site)
        # A tap that falls on a cell pushes the rest of the row east. Where
        # the equal gaps then leave too little room, the row is spread again
        # with gaps a site narrower, until it fits.
        while True:
            row_places = spread_row(members, widths, x0, gap, site, blocked.get(y, []))
            if row_places[-1][1] + widths[-1] <= x1:
                break
            if gap == 0:
                raise ValueError(f"spare plan: group {group} row {index} does not fit its box")
            gap -= site
        for (name, master), (x, _end), width in zip(members, row_places, widths):
            placed.append((name, master, x, y, orient, tie))
            blocked.setdefault(y, []).append((x, x + width))
    return placed


def spread_row(members, widths, x0, gap, site, blocked):
    """Each member's start along a row, at equal gaps, stepping over blocked sites."""
    places = []
    x = x0 + gap
    for (_name, _master), width in zip(members, widths):
        while any(x < b1 and x + width > b0 for b0, b1 in blocked):
            x += site
        places.append((x, x))
        x += width + gap
    return places


def command_place(arguments):
    """Write the stage's Tcl: each group's box, each spare's place and tie."""
    design = read_def(arguments.def_file, nets=False)
    masters = read_lef(arguments.lef)
    region, boxes = group_boxes(design, masters)
    blocked = {}
    for component in design.components.values():
        if component.x is None or component.master not in masters:
            continue
        width = round(masters[component.master].width * design.units)
        height = round(masters[component.master].height * design.units)
        if height > region.row_height:
            continue
        blocked.setdefault(component.y, []).append((component.x, component.x + width))
    lines = ["# Spare cells, written by flow/spare_plan.py place; do not edit",
             f"# {len(boxes)} groups of {len(instance_names('g00'))} cells"]
    units = design.units
    for group, box in boxes:
        lines.append(f"spare_group {group} " + " ".join(f"{v / units:.3f}" for v in box))
        for name, master, x, y, orient, tie in place_group(group, box, region, masters, blocked):
            lines.append(f"spare_cell {group} {name} {master} {x / units:.3f} {y / units:.3f} {orient} {tie}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"spare_plan: {len(boxes)} groups written to {arguments.out}")
    return 0


def reach(region, centres, step):
    """Largest distance from a point of the logic region to its nearest and second-nearest group."""
    worst = [0.0, 0.0]
    for box in (region.main, region.strip) if region.strip else (region.main,):
        x = box[0]
        while x <= box[2]:
            y = box[1]
            while y <= box[3]:
                distances = sorted(math.hypot(x - cx, y - cy) for cx, cy in centres)
                worst = [max(worst[0], distances[0]), max(worst[1], distances[1])]
                y += step
            x += step
    return worst


def command_report(arguments):
    """Print the plan's figures: count, area and reach."""
    design = read_def(arguments.def_file, nets=False)
    masters = read_lef(arguments.lef)
    region, boxes = group_boxes(design, masters)
    units = design.units
    per_group = instance_names("g00")
    area = sum(masters[m].width * masters[m].height for _n, m in per_group)
    flops = sum(count for role, _m, count in GROUP_CONTENT if role == "ff")
    gates = sum(count for role, _m, count in GROUP_CONTENT if role != "ff")
    print(f"spare_plan: {len(boxes)} groups; each {flops} flip-flops, {gates} gates and {GROUP_ROWS} tie cells, "
          f"{area:.3f} um2")
    print(f"spare_plan: in all {len(boxes) * len(per_group)} cells ({len(boxes) * flops} flip-flops, "
          f"{len(boxes) * gates} gates, {len(boxes) * GROUP_ROWS} tie cells), {len(boxes) * area:.1f} um2")
    for reference in arguments.cell_area:
        print(f"spare_plan: {100 * len(boxes) * area / reference:.2f}% of {reference:.1f} um2 of standard cells")
    x0, y0, x1, y1 = boxes[0][1]
    print(f"spare_plan: a group's box is {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um")
    centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _g, b in boxes]
    nearest, second = reach(region, centres, round(0.5 * units))
    print(f"spare_plan: every point of the logic region lies within {nearest / units:.1f} um of a group "
          f"and within {second / units:.1f} um of two")
    for group, box in boxes:
        print(f"spare_plan: {group} box ({box[0] / units:.3f}, {box[1] / units:.3f}) "
              f"({box[2] / units:.3f}, {box[3] / units:.3f})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    place = commands.add_parser("place", help="write the spare stage's places")
    place.add_argument("--def", dest="def_file", required=True)
    place.add_argument("--lef", action="append", required=True)
    place.add_argument("--out", required=True)
    report = commands.add_parser("report", help="print the plan's figures")
    report.add_argument("--def", dest="def_file", required=True)
    report.add_argument("--lef", action="append", required=True)
    report.add_argument("--cell-area", type=float, action="append", default=[])
    arguments = parser.parse_args()
    return command_place(arguments) if arguments.command == "place" else command_report(arguments)


if __name__ == "__main__":
    sys.exit(main())
