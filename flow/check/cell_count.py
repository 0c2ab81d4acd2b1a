#!/usr/bin/env python3
# Cell count by unit
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
SLVT_LIMIT = 35.0


def sizes(folder):
    """{master: area in um2} from the kit's LEF files."""
    found = {}
    for lef in sorted(folder.glob("*.lef")):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S):
            found.setdefault(name, float(width) * float(height))
    return found


def unit_of(name):
    name = name.lstrip("\\")
    match = re.match(r"(u_[A-Za-z0-9_]+)[./]", name)
    return match.group(1) if match else "pnc"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, required=True, help="the kit's LEF folder")
    args = parser.parse_args()
    area = sizes(args.lef)

    # Count the cells of the flat netlist by unit
    cells = collections.Counter()
    flops = collections.Counter()
    areas = collections.Counter()
    slvt = 0
    macros = 0
    for master, name in INSTANCE.findall(args.netlist.read_text()):
        if master in KEYWORDS:
            continue
        if master not in area:
            print(f"cell_count: {master} ({name}) is in no LEF", file=sys.stderr)
            return 1
        if master.startswith("fakeram"):
            macros += 1
            continue
        unit = unit_of(name)
        cells[unit] += 1
        areas[unit] += area[master]
        flops[unit] += bool(re.match(r"(DFF|SDF)", master))
        slvt += master.endswith("_ASAP7_75t_SL")

    # Print the table
    total = sum(cells.values())
    print(f"{'unit':<14}{'cells':>9}{'flops':>8}{'area um2':>11}")
    for unit in sorted(cells, key=lambda one: -cells[one]):
        print(f"{unit:<14}{cells[unit]:>9}{flops[unit]:>8}{areas[unit]:>11.1f}")
    print(f"{'total':<14}{total:>9}{sum(flops.values()):>8}{sum(areas.values()):>11.1f}")
    share = 100.0 * slvt / total if total else 0.0
    print(f"macros {macros}, SLVT cells {slvt} ({share:.1f}% of cells, limit {SLVT_LIMIT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
