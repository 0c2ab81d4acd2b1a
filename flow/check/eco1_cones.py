#!/usr/bin/env python3
# ECO fan-in cone check
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import MACROS, liberty_files, read_liberty, read_netlist  # noqa: E402


def register_name(instance):
    return instance.split("$")[0]


class Cones:
    """Hash of each net's fan-in cone, down to registers, ports and macros.

    A cone is walked through combinational cells and compared cell by cell:
    cell type, instance name and which pin reaches which net.
    """

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f"port-or-macro:{net}"
        inst, pin = driver
        cell = self.cells.get(inst.cell)
        if cell is None or cell.state is not None or cell.clock_gate:
            return f"register:{register_name(inst.name)}.{pin}"
        return None

    def of(self, net):
        # Iterative depth-first walk: cones reach thousands of cells deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            inst, pin = self.netlist.drivers[current]
            cell = self.cells[inst.cell]
            inputs = sorted((p, bits[0]) for p, bits in inst.pins.items()
                            if cell.pins.get(p) == "input" and bits)
            missing = [n for _p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = f"{inst.cell} {inst.name}.{pin} " + " ".join(f"{p}={self.memo[n]}" for p, n in inputs)
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def read(path, cells):
    netlist = read_netlist(path, MACROS, cells)
    registers = {}
    for inst in netlist.instances:
        cell = cells.get(inst.cell)
        if cell is not None and cell.state is not None and "D" in inst.pins:
            registers[inst.name] = inst
    return netlist, registers


def command_check(arguments):
    # Read the 1.1 and 1.2 netlists
    cells = read_liberty(liberty_files(arguments.lib_dir))
    base, base_registers = read(arguments.base, cells)
    eco, eco_registers = read(arguments.eco, cells)
    base_cones = Cones(base, cells)
    eco_cones = Cones(eco, cells)
    expected = set(arguments.expect)
    faults = []

    # Compare every register's D cone in 1.1 and 1.2
    # The ECO may change the next-state logic of the registers that the
    # change names and of nothing else, so an expected cone must change and
    # every other must not.
    missing = sorted(set(base_registers) - set(eco_registers))
    added = sorted(set(eco_registers) - set(base_registers))
    if missing or added:
        faults.append(f"registers differ: {len(missing)} only in 1.1, {len(added)} only in 1.2")
    changed = []
    for name in sorted(set(base_registers) & set(eco_registers)):
        before = base_cones.of(base_registers[name].pins["D"][0])
        after = eco_cones.of(eco_registers[name].pins["D"][0])
        if before != after:
            changed.append(name)
    unexpected = [name for name in changed if register_name(name) not in expected]
    unchanged = sorted(name for name in expected
                       if not any(register_name(c) == name for c in changed))
    print(f"eco1_cones: {len(eco_registers)} registers compared; {len(changed)} cones changed: "
          + ", ".join(register_name(name) for name in changed))
    if unexpected:
        faults.append(f"{len(unexpected)} cones changed that the ECO does not name, first {unexpected[0]}")
    if unchanged:
        faults.append(f"{len(unchanged)} named cones did not change, first {unchanged[0]}")

    # Hold sign-off's undecided registers to their 1.1 cones
    # --undecided names sign-off's list of the equivalence points that it
    # left undecided. Each such register must keep the cone that 1.1 had, in
    # a unit whose RTL the patch leaves unchanged: the 1.1 proofs of those
    # cones then hold for 1.2.
    if arguments.undecided:
        text = Path(arguments.undecided).read_text()
        undecided = re.findall(r"^undecided registers (\S+)\s*$", text, re.M)
        other = [line for line in text.splitlines() if line.strip() and not line.startswith("undecided registers ")]
        if other:
            faults.append(f"{len(other)} lines of {arguments.undecided} are not undecided registers, first "
                          f"'{other[0]}'")
        if not undecided:
            faults.append(f"{arguments.undecided} lists no undecided register")
        by_register = {register_name(name): name for name in eco_registers}
        changed_names = {register_name(name) for name in changed}
        patched = set(arguments.patched_unit)
        for name in undecided:
            if name not in by_register:
                faults.append(f"undecided register {name} is not in the 1.2 netlist")
            elif name in changed_names:
                faults.append(f"undecided register {name} has a cone that the ECO changed")
            elif name.split(".")[0] in patched:
                faults.append(f"undecided register {name} lies in {name.split('.')[0]}, whose RTL the patch changes")
        units = sorted({name.split(".")[0] for name in undecided})
        print(f"eco1_cones: {len(undecided)} registers that sign-off left undecided, in {', '.join(units)}")

    for fault in faults[:20]:
        print(f"eco1_cones: FAIL {fault}")
    if len(faults) > 20:
        print(f"eco1_cones: FAIL and {len(faults) - 20} more")
    if faults:
        print("ECO CONES FAIL")
        return 1
    print(f"ECO CONES PASS: only the {len(expected)} named registers' cones changed"
          + ("; every undecided register keeps its 1.1 cone, outside the patched units" if arguments.undecided else ""))
    return 0


def command_plant(arguments):
    """Swap one NAND2 for a NOR2 in the cone of a register, in a copy of the netlist.

    The check must fail on that copy.
    """
    cells = read_liberty(liberty_files(arguments.lib_dir))
    eco, registers = read(arguments.eco, cells)
    target = [inst for name, inst in registers.items() if register_name(name) == arguments.register]
    if not target:
        print(f"eco1_cones: no register {arguments.register}")
        return 2
    # Walk the cone breadth first to the first NAND2
    seen = set()
    queue = [target[0].pins["D"][0]]
    victim = None
    while queue and victim is None:
        net = queue.pop(0)
        if net in seen or net not in eco.drivers:
            continue
        seen.add(net)
        inst, _pin = eco.drivers[net]
        cell = cells.get(inst.cell)
        if cell is None or cell.state is not None:
            continue
        if inst.cell.startswith("NAND2x"):
            victim = inst
            break
        queue += [bits[0] for p, bits in inst.pins.items() if cell.pins.get(p) == "input" and bits]
    if victim is None:
        print(f"eco1_cones: no NAND2 in the cone of {arguments.register}")
        return 2
    text = Path(arguments.eco).read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(victim.cell) + r"(\s+\\?" + re.escape(victim.name) + r"\s)", re.M)
    text, count = pattern.subn(lambda m: m.group(1) + victim.cell.replace("NAND2", "NOR2") + m.group(2), text,
                               count=1)
    if count != 1:
        print(f"eco1_cones: could not plant the swap on {victim.name}")
        return 2
    Path(arguments.out).write_text(text)
    print(f"eco1_cones: planted NOR2 for NAND2 at {victim.name}, in the cone of {arguments.register}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--base", required=True, help="release 1.1's final netlist")
    check.add_argument("--eco", required=True, help="release 1.2's final netlist")
    check.add_argument("--expect", action="append", default=[], help="a register whose cone the ECO changes")
    check.add_argument("--undecided", help="sign-off's points.txt of the equivalence check")
    check.add_argument("--patched-unit", action="append", default=[], help="a unit whose RTL the patch changes")
    check.add_argument("--lib-dir", required=True)
    plant = commands.add_parser("plant")
    plant.add_argument("--eco", required=True)
    plant.add_argument("--register", required=True)
    plant.add_argument("--out", required=True)
    plant.add_argument("--lib-dir", required=True)
    arguments = parser.parse_args()
    return command_check(arguments) if arguments.command == "check" else command_plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
