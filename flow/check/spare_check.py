#!/usr/bin/env python3
# Spare-cell check on the final layout
#
# Reads the final DEF and netlist and judges every spare against the plan
# of flow/spare_plan.py: present in both with its cell, fixed, inside its
# group's box, each input on its row's tie net, each output open, and no
# net shared with the logic, so that no spare lies on a scan chain. It lists
# every spare, gives each group's distance to the nearest clock leaves, and
# the utilization with and without the spares.
#
# After the release 1.2 ECO, --used names the ECO's list of the spares that
# it used. A used spare is held to its place, orientation and cell, each of
# its inputs is off the tie nets and its output drives a net; every unused
# spare is held to the plan as before.
#
# 'plant' writes a copy of the views with one fault, on which 'check' must
# fail: a spare missing from the netlist, a spare output driving a net, a
# spare moved out of its group, or the status unit moved away from every
# group.
import argparse
import csv
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "flow" / "check"))
from def_file import DefError, read_def, read_lef  # noqa: E402
from scan_flush import read_netlist  # noqa: E402
from spare_plan import PREFIX, TIE, group_boxes, planned  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^SDF")
CLOCKS = ("core_clk", "ctrl_clk")
# The unit clock gates at the root of core_clk (specification, "Clocks,
# reset and clock gating"); an ECO register of a unit takes its unit's tree.
UNIT_GATES = {"u_gate_lane.u_icg": "lane", "u_gate_ptrs.u_icg": "ptrs",
              "u_gate_packer.u_icg": "packer", "u_gate_drain.u_icg": "drain"}
CONTROL_UNITS = ("u_regs", "u_status")
NEAR_UNITS_UM = 15.0
LEAF_KINDS = ["core_clk free"] + [f"core_clk {unit}" for unit in UNIT_GATES.values()] + ["ctrl_clk free"]


def pin_nets(design):
    """{(instance, pin): net} from the DEF's nets."""
    nets = {}
    for net, connections in design.nets.items():
        for connection in connections:
            nets[connection] = net
    return nets


def clock_leaves(design, masters):
    """Each non-spare flip-flop's place, clock port, leaf net and the clock gates on its way."""
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            component = design.components.get(instance)
            if component and component.master in masters and masters[component.master].pins.get(pin) == "OUTPUT":
                drivers[net] = component
    ports = {net for net, connections in design.nets.items() if any(i == "PIN" for i, _p in connections)}
    nets = pin_nets(design)
    leaves = []
    for component in design.components.values():
        if not FLOP.match(component.master) or component.name.startswith(PREFIX):
            continue
        leaf = nets.get((component.name, "CLK"))
        net, gates, root = leaf, [], None
        for _depth in range(64):
            if net is None:
                break
            if net in ports:
                root = next(p for i, p in design.nets[net] if i == "PIN")
                break
            driver = drivers.get(net)
            if driver is None:
                break
            if CLOCK_GATE.match(driver.master):
                gates.append(driver.name)
                net = nets.get((driver.name, "CLK"))
            elif CLOCK_BUFFER.match(driver.master):
                net = nets.get((driver.name, "A"))
            else:
                break
        leaves.append((component, root, leaf, gates))
    return leaves


def leaf_kind(root, gates):
    """A leaf's kind for an ECO: a clock's free tree, a unit's gated tree, or a register bank's gate."""
    if not gates:
        return f"{root} free"
    if len(gates) == 1 and gates[0] in UNIT_GATES:
        return f"{root} {UNIT_GATES[gates[0]]}"
    return "bank"


def cell_area(components, masters, keep):
    return sum(masters[c.master].width * masters[c.master].height for c in components
               if c.master in masters and masters[c.master].height < 1.0 and keep(c))


def macro_area(components, masters):
    return sum(masters[c.master].width * masters[c.master].height for c in components
               if c.master in masters and masters[c.master].height > 10.0)


def core_area(design, masters):
    """The core: the box of the rows and the macros.

    The compact derivative's macro row fills the south edge, so its rows
    alone cover only the logic region above it.
    """
    row_height = round(0.27 * design.units)
    boxes = [(r.x, r.y, r.x_end, r.y + row_height) for r in design.rows]
    for c in design.components.values():
        if c.master in masters and masters[c.master].height > 10.0 and c.x is not None:
            m = masters[c.master]
            boxes.append((c.x, c.y, c.x + round(m.width * design.units), c.y + round(m.height * design.units)))
    x0 = min(b[0] for b in boxes)
    y0 = min(b[1] for b in boxes)
    x1 = max(b[2] for b in boxes)
    y1 = max(b[3] for b in boxes)
    return (x1 - x0) * (y1 - y0) / design.units ** 2


def command_check(arguments):
    masters = read_lef(arguments.lef)
    try:
        design = read_def(arguments.def_file)
    except DefError as error:
        print(f"spare_check: {error}")
        print("SPARE CHECK FAIL")
        return 1
    netlist = read_netlist(arguments.netlist, [], {})
    plan = planned(design, masters)
    used = read_used(arguments.used) if arguments.used else {}
    _region, boxes = group_boxes(design, masters)
    boxes = dict(boxes)
    units = design.units
    nets = pin_nets(design)
    faults = []

    # Every planned spare in the DEF: cell, fixed, inside its group's box
    listing = []
    for name, (master, group) in sorted(plan.items()):
        component = design.components.get(name)
        if component is None:
            faults.append(f"{name} is missing from the DEF")
            continue
        if component.master != master:
            faults.append(f"{name} is {component.master} in the DEF, planned {master}")
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status or 'unplaced'}, not FIXED")
            continue
        width = round(masters[component.master].width * units)
        height = round(masters[component.master].height * units)
        x0, y0, x1, y1 = boxes[group]
        if not (x0 <= component.x and component.x + width <= x1 and y0 <= component.y and component.y + height <= y1):
            faults.append(f"{name} at ({component.x / units:.3f}, {component.y / units:.3f}) lies outside "
                          f"group {group}")
        listing.append(f"{name:24s} {component.master:22s} {component.x / units:9.3f} {component.y / units:9.3f} "
                       f"{component.orient:3s} {group}")
    # Each spare where the spare stage put it, with its cell and orientation
    if arguments.start_def:
        start = read_def(arguments.start_def, nets=False).components
        moved = [name for name in plan if name in design.components and name in start
                 and (start[name].x, start[name].y, start[name].orient, start[name].master)
                 != (design.components[name].x, design.components[name].y, design.components[name].orient,
                     design.components[name].master)]
        absent = [name for name in plan if name not in start]
        if absent:
            faults.append(f"{len(absent)} planned spares missing from the spare stage's DEF, first {absent[0]}")
        if moved:
            faults.append(f"{len(moved)} spares changed since the spare stage, first {moved[0]}")
        else:
            print("spare_check: every spare has the place, orientation and cell that the spare stage gave it")
    unplanned = sorted(n for n in design.components if n.startswith(PREFIX) and n not in plan)
    if unplanned:
        faults.append(f"{len(unplanned)} spares in the DEF that the plan lacks, first {unplanned[0]}")
    strangers = sorted(name for name in used if name not in plan)
    if strangers:
        faults.append(f"{len(strangers)} used spares that the plan lacks, first {strangers[0]}")
    if used and not arguments.start_def:
        faults.append("a used spare is held to its place only with --start-def")

    # Each used spare: every input off the tie nets, its output on a net
    for name, (cell, role) in sorted(used.items()):
        if name not in plan or name not in design.components:
            continue
        master = plan[name][0]
        if cell != master:
            faults.append(f"used spare {name} is listed as {cell}, planned {master}")
        for pin, direction in masters[master].pins.items():
            net = nets.get((name, pin))
            if direction == "INPUT" and (net is None or net.startswith(PREFIX)):
                faults.append(f"used spare {name} {pin} is on {net}")
            if direction == "OUTPUT" and net is None:
                faults.append(f"used spare {name} {pin} drives no net")

    # Ties and open outputs in the DEF
    # A spare's input must be on its row's tie net, a net that only the
    # group's tie cell drives and only spares load; a spare's output (a
    # tie cell's aside) on no net.
    for name, (master, group) in sorted(plan.items()):
        if name not in design.components or name in used:
            continue
        for pin, direction in masters[master].pins.items():
            net = nets.get((name, pin))
            if master == TIE:
                if direction == "OUTPUT" and net != f"{name}_lo":
                    faults.append(f"{name} {pin} drives {net}, not {name}_lo")
                continue
            if direction == "OUTPUT" and net is not None:
                faults.append(f"{name} {pin} drives net {net} in the DEF")
            if direction == "INPUT":
                if net is None or not (net.startswith(f"{PREFIX}{group}_tie") and net.endswith("_lo")):
                    faults.append(f"{name} {pin} is on {net}, not a tie net of group {group}")
    for net, connections in design.nets.items():
        if not net.startswith(PREFIX):
            continue
        strangers = [f"{i} {p}" for i, p in connections if not i.startswith(PREFIX)]
        if strangers:
            faults.append(f"tie net {net} also reaches {strangers[0]}")

    # The same in the netlist
    instances = {instance.name: instance for instance in netlist.instances}
    for name, (master, group) in sorted(plan.items()):
        instance = instances.get(name)
        if instance is None:
            faults.append(f"{name} is missing from the netlist")
            continue
        if instance.cell != master:
            faults.append(f"{name} is {instance.cell} in the netlist, planned {master}")
        if name in used:
            continue
        for pin, direction in masters[master].pins.items():
            bits = instance.pins.get(pin, [])
            if master == TIE:
                continue
            if direction == "OUTPUT" and bits:
                faults.append(f"{name} {pin} drives net {bits[0]} in the netlist")
            if direction == "INPUT" and (len(bits) != 1 or not bits[0].startswith(f"{PREFIX}{group}_tie")):
                faults.append(f"{name} {pin} is on {bits} in the netlist, not a tie net of group {group}")

    # The list of every spare
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = ["# Every spare in the final layout: instance, cell, x and y (um), orientation, group,",
             "# and for a spare that an ECO used, what it became",
             "# Written by flow/check/spare_check.py"]
    lines += [line + (f" used: {used[line.split()[0]][1]}" if line.split()[0] in used else "") for line in listing]
    report.write_text("\n".join(lines) + "\n")
    print(f"spare_check: {len(listing)} spares in {len(boxes)} groups listed in {report}")
    if used:
        groups = sorted({plan[name][1] for name in used if name in plan})
        print(f"spare_check: {len(used)} spares used, in groups {', '.join(groups)}; "
              f"{len(listing) - len(used)} unused and held to the plan")

    # Each group's nearest clock leaves
    # A leaf is the clock net of a flip-flop. An ECO connects a spare
    # flip-flop's clock pin to the leaf that the register's neighbours use:
    # the free tree for control that must see every edge, a unit's gated
    # tree for a register of that unit, never a register bank's own gate.
    leaves = clock_leaves(design, masters)
    unknown = [c.name for c, root, _l, _g in leaves if root not in CLOCKS]
    if unknown:
        faults.append(f"{len(unknown)} flip-flops traced to no clock port, first {unknown[0]}")
    kinds = {}
    for component, root, leaf, gates in leaves:
        kinds.setdefault(leaf_kind(root, gates), []).append((component, leaf))
    missing = [kind for kind in LEAF_KINDS if kind not in kinds]
    if missing:
        faults.append(f"no leaf found of {', '.join(missing)}")
    table = ["# Each group's nearest clock leaf of each kind: distance from the group's centre (um) and net",
             "# Written by flow/check/spare_check.py",
             "group " + " ".join(f"{kind:>33s}" for kind in LEAF_KINDS)]
    worst = {kind: 0.0 for kind in LEAF_KINDS}
    for group, (x0, y0, x1, y1) in boxes.items():
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        cells = []
        for kind in LEAF_KINDS:
            distance, leaf = min((math.hypot(c.x - cx, c.y - cy), leaf) for c, leaf in kinds.get(kind, [(None, "")])
                                 if c is not None) if kind in kinds else (float("nan"), "none")
            worst[kind] = max(worst[kind], distance / units)
            cells.append(f"{distance / units:6.1f} {leaf:>26s}")
        table.append(f"{group:5s} " + " ".join(cells))
    leaf_report = report.with_name(report.stem + "_clock_leaves.txt")
    leaf_report.write_text("\n".join(table) + "\n")
    print(f"spare_check: nearest leaves of each group in {leaf_report}; farthest nearest leaf: "
          + ", ".join(f"{kind} {value:.1f} um" for kind, value in worst.items()))

    # The groups next to the register file and the status unit
    # The ctrl_clk logic lies in the register file alone, so at least one
    # group must have cells of both units within NEAR_UNITS_UM of its centre.
    near = {}
    for group, (x0, y0, x1, y1) in boxes.items():
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        counts = {unit: 0 for unit in CONTROL_UNITS}
        for component in design.components.values():
            unit = component.name.split(".")[0]
            if unit in counts and component.x is not None and \
                    math.hypot(component.x - cx, component.y - cy) <= NEAR_UNITS_UM * units:
                counts[unit] += 1
        near[group] = counts
    both = sorted((g for g, c in near.items() if all(c.values())), key=lambda g: -sum(near[g].values()))
    print(f"spare_check: groups with register-file and status cells within {NEAR_UNITS_UM:.0f} um: "
          + (", ".join(f"{g} ({near[g]['u_regs']} and {near[g]['u_status']})" for g in both) or "none"))
    if not both:
        faults.append(f"no group has register-file and status cells within {NEAR_UNITS_UM:.0f} um")

    # Utilization with and without the spares
    spare = lambda c: c.name.startswith(PREFIX)  # noqa: E731
    logic = lambda c: not PHYSICAL.match(c.master)  # noqa: E731
    final = list(design.components.values())
    core = core_area(design, masters)
    macros = macro_area(final, masters)
    final_cells = cell_area(final, masters, logic)
    spares = cell_area(final, masters, lambda c: logic(c) and spare(c))
    print(f"spare_check: spares {spares:.1f} um2, {100 * spares / (final_cells - spares):.2f}% of the "
          f"{final_cells - spares:.1f} um2 of other standard cells (taps and fill aside)")
    if arguments.start_def:
        start = list(read_def(arguments.start_def, nets=False).components.values())
        start_cells = cell_area(start, masters, logic)
        start_spares = cell_area(start, masters, spare)
        print(f"spare_check: utilization at the start {100 * (start_cells - start_spares + macros) / core:.2f}% "
              f"without spares, {100 * (start_cells + macros) / core:.2f}% with them")
    print(f"spare_check: utilization at the end {100 * (final_cells - spares + macros) / core:.2f}% without spares, "
          f"{100 * (final_cells + macros) / core:.2f}% with them (taps and fill aside)")

    for fault in faults[:20]:
        print(f"spare_check: FAIL {fault}")
    if len(faults) > 20:
        print(f"spare_check: FAIL and {len(faults) - 20} more")
    if faults or len(listing) != len(plan):
        print(f"SPARE CHECK FAIL: {len(faults)} faults")
        return 1
    if used:
        print(f"SPARE CHECK PASS: {len(plan)} spares in {len(boxes)} groups, fixed; {len(used)} used and "
              f"connected, {len(plan) - len(used)} tied and open")
    else:
        print(f"SPARE CHECK PASS: {len(plan)} spares in {len(boxes)} groups, fixed, tied and open")
    return 0


def read_used(path):
    """The ECO's list of used spares: name -> (cell, what it became)."""
    used = {}
    with open(path) as stream:
        rows = csv.DictReader(line for line in stream if not line.startswith("#"))
        for row in rows:
            used[row["spare"]] = (row["cell"], f"{row['role']} ({row['function']})")
    if not used:
        raise SystemExit(f"spare_check: {path} lists no used spare")
    return used


def command_plant(arguments):
    """Copy the DEF and netlist with one fault in the spare that --spare names."""
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    def_text = Path(arguments.def_file).read_text()
    netlist_text = Path(arguments.netlist).read_text()
    name = arguments.spare
    if arguments.fault == "missing":
        # Drop the spare's statement from the netlist
        pattern = re.compile(r"^ *\S+ " + re.escape(name) + r" \(.*?\);\n", re.S | re.M)
        netlist_text, count = pattern.subn("", netlist_text, count=1)
    elif arguments.fault == "driven":
        # Put the spare's output on the first logic net, in both views
        nets_start = re.search(r"^NETS \d+ ;", def_text, re.M).end()
        match = re.compile(r"^    - (\S+) \( (?!PIN)(?!" + re.escape(PREFIX) + r")", re.M).search(def_text, nets_start)
        net = match.group(1)
        head, tail = def_text[:match.start()], def_text[match.start():]
        tail, count = re.subn(r"^(    - " + re.escape(net) + r" )", r"\1( " + name + " Y ) ", tail, count=1, flags=re.M)
        def_text = head + tail
        # The netlist leaves an open output out; the planted one goes first
        escaped = net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net) else "\\" + net + " "
        pattern = re.compile(r"(^ *\S+ " + re.escape(name) + r" \()", re.M)
        netlist_text, count_netlist = pattern.subn(lambda m: m.group(1) + f".Y({escaped}),\n    ", netlist_text,
                                                   count=1)
        count = min(count, count_netlist)
    elif arguments.fault == "far":
        # Move every status-unit cell 300 um east, off the die
        pattern = re.compile(r"(^    - u_status\.\S+ \S+ (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))",
                             re.M)
        def_text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 300000}{m.group(3)}", def_text)
        count = min(count, 1)
    else:
        # Move the spare 20 um west of its place
        pattern = re.compile(r"(^    - " + re.escape(name) + r" \S+ \+ FIXED \( )(-?\d+)( -?\d+ \))", re.M)
        shift = 20 * 1000
        def_text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) - shift}{m.group(3)}", def_text,
                                       count=1)
    if count != 1:
        print(f"spare_check: could not plant '{arguments.fault}' on {name}")
        return 2
    (out / Path(arguments.def_file).name).write_text(def_text)
    (out / Path(arguments.netlist).name).write_text(netlist_text)
    print(f"spare_check: planted '{arguments.fault}' on {name} in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--start-def")
    check.add_argument("--report", required=True)
    check.add_argument("--used", help="the ECO's list of the spares that it used (CSV)")
    plant = commands.add_parser("plant")
    plant.add_argument("fault", choices=["missing", "driven", "moved", "far"])
    plant.add_argument("--def", dest="def_file", required=True)
    plant.add_argument("--netlist", required=True)
    plant.add_argument("--spare", required=True)
    plant.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return command_check(arguments) if arguments.command == "check" else command_plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
