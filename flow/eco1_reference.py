#!/usr/bin/env python3
# Incremental reference netlist of release 1.2

import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "check"))
from scan_flush import TOKEN, liberty_files, net_name, read_liberty, split_bits  # noqa: E402

# Random words of the simulation
# Each source gets 1,024 even bits, 512 bits that are mostly 0 and 512 that
# are mostly 1, so that wide decodes also take both values.
EVEN_BITS = 1024
SKEWED_BITS = 512
WIDTH = EVEN_BITS + 2 * SKEWED_BITS
MASK = (1 << WIDTH) - 1

INVERTER = "INVx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = []
        self.instances = []

    def port_bits(self, direction):
        bits = []
        for kind, name, width in self.ports:
            if kind == direction:
                bits += [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] if width else [name]
        return bits


def read_netlist(path):
    """Read a flat netlist of the synthesis: one module, ports, wires and cells."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.top = tokens[position + 1]
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            position += 1
            continue
        if token == "assign":
            raise ValueError(f"{path}: assign statements are not supported")
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            if token != "wire":
                for name in [t for t in statement if t != ","]:
                    netlist.ports.append((token, name.lstrip("\\"), width))
            position = end + 1
            continue
        cell = token
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            start = position + 3
            position = start
            depth = 0
            while tokens[position] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                position += 1
            pins[pin] = split_bits(tokens[start:position])
            position += 1
        position += 2
        netlist.instances.append(Instance(cell, name, pins))
    return netlist


def verilog_name(name, port_names):
    base = name.split("[")[0]
    if PLAIN.fullmatch(name) or (base in port_names and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name)):
        return name
    return "\\" + name + " "


def write_netlist(netlist, path, title):
    port_names = {name for _kind, name, _width in netlist.ports}
    lines = [f"/* {title} */", f"module {netlist.top}({', '.join(n for _k, n, _w in netlist.ports)});"]
    for kind, name, width in netlist.ports:
        lines.append(f"  {kind} [{width[0]}:{width[1]}] {name};" if width else f"  {kind} {name};")
    wires = set()
    for inst in netlist.instances:
        for bits in inst.pins.values():
            wires.update(bit for bit in bits if bit.split("[")[0] not in port_names)
    lines += [f"  wire {verilog_name(wire, port_names)};" for wire in sorted(wires)]
    for inst in netlist.instances:
        lines.append(f"  {inst.cell} {verilog_name(inst.name, port_names)} (")
        connections = []
        for pin, bits in inst.pins.items():
            names = [verilog_name(bit, port_names) for bit in bits]
            connections.append(f"    .{pin}({names[0] if len(names) == 1 else '{ ' + ', '.join(names) + ' }'})")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_macro_outputs(lef_paths):
    """Output pins of each macro, from its LEF."""
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"]:
                pin = words[1].split("[")[0]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                outputs[macro].add(pin)
    return outputs


def changed_modules(patch_path, rtl_dir):
    """Modules of rtl/ whose text a hunk of the patch touches."""
    modules = set()
    current = None
    for line in Path(patch_path).read_text().splitlines():
        match = re.match(r"diff --git a/(\S+) b/", line)
        if match:
            current = match.group(1) if match.group(1).startswith("rtl/") else None
            continue
        match = re.match(r"@@ -(\d+)", line)
        if match and current:
            source = (Path(rtl_dir).parent / current).read_text().splitlines()
            start = int(match.group(1))
            declared = [re.match(r"\s*module\s+(\w+)", text) for text in source[:start + 3]]
            names = [m.group(1) for m in declared if m]
            if not names:
                raise ValueError(f"{current}: no module before line {start}")
            modules.add(names[-1])
    return modules


def unit_modules(hier_path):
    """Instance name and module of each unit in the top of a hierarchical netlist."""
    text = Path(hier_path).read_text()
    blocks = re.split(r"^module\s+", text, flags=re.M)[1:]
    modules = {block.split("(")[0].strip(): block for block in blocks}
    top = [name for name in modules if not any(re.search(rf"^\s+{re.escape(name)}\s", b, re.M)
                                               for other, b in modules.items() if other != name)]
    if len(top) != 1:
        raise ValueError(f"{hier_path}: no single top module ({top})")
    units = {}
    for match in re.finditer(r"^  (\S+) (\S+) \($", modules[top[0]], re.M):
        module, instance = match.groups()
        if module in modules:
            units[instance.lstrip("\\")] = re.sub(r"(\$\d+|__\w+)$", "", module)
    return top[0], units


def unit_of(name, units):
    prefix = name.split(".")[0]
    return prefix if "." in name and prefix in units else None


class Signatures:
    """Values of every net over random values of registers, ports and macro outputs."""

    def __init__(self, netlist, cells, macro_outputs):
        self.netlist = netlist
        self.cells = cells
        self.macro_outputs = macro_outputs
        self.drivers = {}
        for inst in netlist.instances:
            for pin, bits in inst.pins.items():
                output = self.is_output(inst, pin)
                for bit in bits if output else []:
                    if bit in self.drivers:
                        raise ValueError(f"net {bit} has two drivers")
                    self.drivers[bit] = (inst, pin)
        self.inputs = set(netlist.port_bits("input"))
        self.values = {}

    def is_output(self, inst, pin):
        cell = self.cells.get(inst.cell)
        if cell is not None:
            return cell.pins.get(pin) == "output"
        if inst.cell not in self.macro_outputs:
            raise ValueError(f"{inst.name}: cell {inst.cell} is neither in Liberty nor a macro")
        return pin in self.macro_outputs[inst.cell]

    @staticmethod
    def source(key):
        """Random word of one source, the same in every netlist."""
        def stream(tag, bits):
            digest = hashlib.shake_256(f"{tag}:{key}".encode()).digest(bits // 8)
            return int.from_bytes(digest, "little")
        even = stream("even", EVEN_BITS)
        low = stream("a", SKEWED_BITS) & stream("b", SKEWED_BITS) & stream("c", SKEWED_BITS)
        high = stream("d", SKEWED_BITS) | stream("e", SKEWED_BITS) | stream("f", SKEWED_BITS)
        return even | (low << EVEN_BITS) | (high << (EVEN_BITS + SKEWED_BITS))

    def register_name(self, inst):
        return inst.name.split("$")[0]

    def evaluate(self, expression, values):
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(python, {"__builtins__": {}}, values) & MASK  # noqa: S307

    def output_value(self, inst, pin, inputs):
        cell = self.cells.get(inst.cell)
        if cell is None:
            return self.source(f"macro:{inst.name}.{pin}")
        if cell.clock_gate:
            gate = cell.gate_pins
            text = "".join(f"{inputs[gate[key]]:x}," for key in
                           ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"))
            return self.source("gate:" + text)
        if cell.state is not None:
            state = self.source(f"register:{self.register_name(inst)}")
            first, second = cell.state["vars"][:2]
            stored = {"D": state, "!D": state ^ MASK}[cell.state["next_state"].replace(" ", "")]
            return self.evaluate(cell.functions[pin], {first: stored, second: stored ^ MASK})
        return self.evaluate(cell.functions[pin], inputs)

    def input_pins(self, inst):
        cell = self.cells.get(inst.cell)
        if cell is None or cell.state is not None:
            return []
        return [(pin, bits[0]) for pin, bits in inst.pins.items()
                if cell.pins.get(pin) == "input" and bits]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                if current not in self.inputs:
                    raise ValueError(f"net {current} has no driver")
                self.values[current] = self.source(f"port:{current}")
                stack.pop()
                continue
            inst, pin = self.drivers[current]
            pending = [bit for _pin, bit in self.input_pins(inst) if bit not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * len(self.drivers):
                    raise ValueError(f"combinational loop through {current}")
                continue
            inputs = {p: self.values[bit] for p, bit in self.input_pins(inst)}
            bits = inst.pins[pin]
            value = self.output_value(inst, pin, inputs) if len(bits) == 1 else None
            for index, bit in enumerate(bits):
                if value is None:
                    self.values[bit] = self.source(f"macro:{inst.name}.{pin}[{len(bits) - 1 - index}]")
                else:
                    self.values[bit] = value
            stack.pop()
        return self.values[net]

    def capture(self, inst):
        """States in which a register takes its data: every clock gate above it passes an edge.

        A register behind clock gates takes its D pin only where each gate's
        enable or test enable is high; elsewhere synthesis may give D any
        value, and two syntheses of one text do differ there.
        """
        mask = MASK
        net = inst.pins.get("CLK", [None])[0]
        seen = set()
        while net is not None and net in self.drivers and net not in seen:
            seen.add(net)
            gate, _pin = self.drivers[net]
            cell = self.cells.get(gate.cell)
            if cell is None or not cell.clock_gate:
                break
            pins = cell.gate_pins
            mask &= self.of(gate.pins[pins["clock_gate_enable_pin"]][0]) \
                | self.of(gate.pins[pins["clock_gate_test_pin"]][0])
            net = gate.pins[pins["clock_gate_clock_pin"]][0]
        return mask

    def captures(self):
        """The capture states of every register's data point, by the names of sinks()."""
        masks = {}
        for inst in self.netlist.instances:
            cell = self.cells.get(inst.cell)
            if cell is None or cell.state is None:
                continue
            mask = self.capture(inst)
            owner = self.register_name(inst)
            for index in range(len(inst.pins.get("D", []))):
                masks[f"{owner}.D[{len(inst.pins['D']) - 1 - index}]"] = mask
        return masks

    def sinks(self):
        """Register data and clocks, macro inputs and outputs, by stable names."""
        points = {}
        for inst in self.netlist.instances:
            cell = self.cells.get(inst.cell)
            if cell is not None and cell.state is None:
                continue
            owner = self.register_name(inst) if cell is not None else inst.name
            for pin, bits in inst.pins.items():
                if self.is_output(inst, pin):
                    continue
                for index, bit in enumerate(bits):
                    points[f"{owner}.{pin}[{len(bits) - 1 - index}]"] = self.of(bit)
        for bit in self.netlist.port_bits("output"):
            points[f"output {bit}"] = self.of(bit)
        return points


def merge(base, patched, cells, macro_outputs, units, changed, top_changed, log):
    """Base cells of the unchanged units, patched cells of the changed ones, joined by function."""
    keep = [inst for inst in base.instances if unit_of(inst.name, units) not in changed
            and (unit_of(inst.name, units) is not None or not top_changed)]
    take = [inst for inst in patched.instances if unit_of(inst.name, units) in changed
            or (unit_of(inst.name, units) is None and top_changed)]
    log(f"reference: {len(keep)} cells of the unchanged units from the base,"
        f" {len(take)} cells of the changed units from the patched synthesis")
    base_values = Signatures(base, cells, macro_outputs)
    patched_values = Signatures(patched, cells, macro_outputs)
    keep_names = {inst.name for inst in keep}
    take_names = {inst.name for inst in take}
    ports = set(base.port_bits("input"))

    # Index the nets that each side offers to the other
    # A net of the side's own cells goes before an input port of that value.
    def offered(values, names):
        table = {}
        for net in sorted(net for net, (inst, _pin) in values.drivers.items() if inst.name in names):
            table.setdefault(values.of(net), []).append(net)
        for port in sorted(ports):
            table.setdefault(values.of(port), []).append(port)
        return table

    offered_by_patched = offered(patched_values, take_names)
    offered_by_base = offered(base_values, keep_names)

    # Name the patched cells' own nets apart from the base's
    outputs = set(patched.port_bits("output"))

    def patched_net(net):
        return net if net in ports or net in outputs else "eco1_ref." + net

    renamed = {}
    added = []
    missing = []

    def inverter(source, index, reader):
        name = f"eco1_ref.inv{index}"
        added.append(Instance(INVERTER, name, {"Y": [name + ".y"], "A": [source]}))
        log(f"reference: {name} inverts {source} for {reader}")
        return name + ".y"

    # Join each base input whose driver goes to a patched net of the same value
    # Where no patched net has it, the base's own cell of the top stays if it
    # reads only nets of the unchanged units: glue that the base's synthesis
    # put between two of them.
    glue = []
    for net in sorted({bit for inst in keep for pin, bits in inst.pins.items()
                       if not base_values.is_output(inst, pin) for bit in bits}):
        driver = base_values.drivers.get(net)
        if net in ports or (driver and driver[0].name in keep_names):
            continue
        value = base_values.of(net)
        inputs = base_values.input_pins(driver[0]) if driver else []
        if value in offered_by_patched:
            renamed[net] = patched_net(offered_by_patched[value][0])
        elif inputs and all(bit in ports or base_values.drivers[bit][0].name in keep_names for _pin, bit in inputs) \
                and len(driver[0].pins) == len(inputs) + 1:
            glue.append(driver[0])
        elif value ^ MASK in offered_by_patched:
            renamed[net] = inverter(patched_net(offered_by_patched[value ^ MASK][0]), len(added), net)
        else:
            missing.append(f"base net {net} read by the unchanged units")

    # Join each patched input whose driver goes to a base net of the same value
    patched_inputs = {}
    for net in sorted({bit for inst in take for pin, bits in inst.pins.items()
                       if not patched_values.is_output(inst, pin) for bit in bits}):
        driver = patched_values.drivers.get(net)
        if net in ports or (driver and driver[0].name in take_names):
            continue
        value = patched_values.of(net)
        if value in offered_by_base:
            patched_inputs[net] = offered_by_base[value][0]
        elif value ^ MASK in offered_by_base:
            patched_inputs[net] = inverter(offered_by_base[value ^ MASK][0], len(added), net)
        else:
            missing.append(f"patched net {net} read by the changed units")

    # Drive each output from the side that drives it in the patched synthesis
    # A base cell that drove a port which a changed unit now drives keeps its
    # net under another name.
    base_renamed = {}
    buffered = {}
    for bit in patched.port_bits("output"):
        patched_driver = patched_values.drivers.get(bit)
        base_driver = base_values.drivers.get(bit)
        from_base = base_driver is not None and base_driver[0].name in keep_names
        if patched_driver and patched_driver[0].name in take_names:
            if from_base:
                base_renamed[bit] = "eco1_ref.base." + bit
            continue
        value = patched_values.of(bit)
        if from_base and base_values.of(bit) == value:
            continue
        if value in offered_by_base:
            buffered[bit] = offered_by_base[value][0]
        else:
            missing.append(f"output {bit}")
    for bit, source in buffered.items():
        added.append(Instance(BUFFER, f"eco1_ref.buf{len(added)}", {"Y": [bit], "A": [source]}))

    if missing:
        for item in missing[:20]:
            log(f"reference: FAIL no net of the same value for {item}")
        raise SystemExit(f"reference: FAIL {len(missing)} nets could not be joined")

    # Assemble: base cells with their inputs joined, patched cells renamed
    merged = Netlist()
    merged.top = patched.top
    merged.ports = patched.ports
    for inst in keep:
        pins = {}
        for pin, bits in inst.pins.items():
            if base_values.is_output(inst, pin):
                pins[pin] = [base_renamed.get(bit, bit) for bit in bits]
            else:
                pins[pin] = [base_renamed.get(bit, renamed.get(bit, bit)) for bit in bits]
        merged.instances.append(Instance(inst.cell, inst.name, pins))
    for inst in take:
        pins = {}
        for pin, bits in inst.pins.items():
            if patched_values.is_output(inst, pin):
                pins[pin] = [patched_net(bit) for bit in bits]
            else:
                pins[pin] = [patched_inputs.get(bit, patched_net(bit)) for bit in bits]
        merged.instances.append(Instance(inst.cell, inst.name, pins))
    merged.instances += [Instance(inst.cell, "eco1_ref.base." + inst.name, dict(inst.pins)) for inst in glue]
    merged.instances += added

    # Drop the patched cells that only served the patched synthesis's own units
    # Registers stay, since both checks pair them by name.
    dropped = 0
    while True:
        read = {bit for inst in merged.instances for pin, bits in inst.pins.items()
                if not patched_values.is_output(inst, pin) for bit in bits} | outputs
        unread = {inst.name for inst in merged.instances if inst.name in take_names
                  and cells[inst.cell].state is None
                  and all(bit not in read for pin, bits in inst.pins.items()
                          if patched_values.is_output(inst, pin) for bit in bits)}
        if not unread:
            break
        dropped += len(unread)
        merged.instances = [inst for inst in merged.instances if inst.name not in unread]
    log(f"reference: dropped {dropped} cells of the changed units that drive nothing in the reference")
    log(f"reference: joined {len(renamed)} base inputs and {len(patched_inputs)} patched inputs,"
        f" {len(glue)} cells of the base's top kept as glue between unchanged units,"
        f" {len(added)} cells added, {len(buffered)} outputs buffered from the base's cells")
    return merged


def check(reference, base, patched, cells, macro_outputs, units, changed, top_changed, log):
    """Hold the reference to the base's cells and to the patched synthesis's function."""
    failures = []

    # Refuse a cell name that stands twice
    seen = set()
    for inst in reference.instances:
        if inst.name in seen:
            failures.append(f"cell name {inst.name} stands twice")
        seen.add(inst.name)

    # Every cell of an unchanged unit is the base's: type, name, outputs
    # Inputs may differ only on nets that the base drove from a changed unit.
    base_values = Signatures(base, cells, macro_outputs)
    values = Signatures(reference, cells, macro_outputs)
    by_name = {inst.name: inst for inst in reference.instances}
    kept = 0
    for inst in base.instances:
        unit = unit_of(inst.name, units)
        if unit is None or unit in changed:
            continue
        kept += 1
        other = by_name.get(inst.name)
        if other is None or other.cell != inst.cell or set(other.pins) != set(inst.pins):
            failures.append(f"base cell {inst.name} ({inst.cell}) is not in the reference as it was")
            continue
        for pin, bits in inst.pins.items():
            for bit, joined in zip(bits, other.pins[pin]):
                driver = base_values.drivers.get(bit)
                from_changed = driver is not None and unit_of(driver[0].name, units) in (changed | {None})
                if bit != joined and not (from_changed and not base_values.is_output(inst, pin)) \
                        and not joined.startswith("eco1_ref.base."):
                    failures.append(f"base cell {inst.name} pin {pin}: {joined} in place of {bit}")
    units_in_reference = sum(1 for inst in reference.instances
                             if unit_of(inst.name, units) not in changed and unit_of(inst.name, units) is not None)
    if units_in_reference != kept:
        failures.append(f"the unchanged units hold {units_in_reference} cells, the base {kept}")

    # Every cell of a changed unit is the patched synthesis's
    # Glue cells are the base's cells of the top, named apart.
    patched_cells = {inst.name: inst for inst in patched.instances}
    base_cells = {inst.name: inst for inst in base.instances}
    for inst in reference.instances:
        unit = unit_of(inst.name, units)
        if inst.name.startswith("eco1_ref.base."):
            source = base_cells.get(inst.name.removeprefix("eco1_ref.base."))
            if source is None or source.cell != inst.cell or unit_of(source.name, units) is not None:
                failures.append(f"glue cell {inst.name} is not a cell of the base's top")
        elif unit in changed or (unit is None and top_changed and not inst.name.startswith("eco1_ref.")):
            source = patched_cells.get(inst.name)
            if source is None or source.cell != inst.cell:
                failures.append(f"cell {inst.name} ({inst.cell}) of a changed unit is not the patched synthesis's")

    # The same values at every register, macro and output as the patched synthesis
    # A register's data counts where its clock gates pass an edge, and its
    # clock pin everywhere, so the gates themselves are compared in full.
    patched_values = Signatures(patched, cells, macro_outputs)
    expected = patched_values.sinks()
    found = values.sinks()
    captures = values.captures()
    for point in sorted(set(expected) | set(found)):
        if point not in found or point not in expected:
            failures.append(f"{point} is in only one of the reference and the patched synthesis")
        elif (found[point] ^ expected[point]) & captures.get(point, MASK):
            failures.append(f"{point} differs from the patched synthesis")
    log(f"check: {kept} cells of the unchanged units held to the base; {len(expected)} points simulated"
        f" over {WIDTH} random states")
    for failure in failures[:20]:
        log(f"check: FAIL {failure}")
    if failures:
        log(f"check: FAIL {len(failures)} differences")
        return False
    log("check: PASS the reference keeps the base's cells of the unchanged units and has the patched"
        " synthesis's function at every register, macro and output")
    return True


def plant(reference, unit, out, log):
    """Swap the type of one cell of a unit, for the check to find."""
    swaps = {"AND2x2_ASAP7_75t_L": "OR2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_L": "AND2x2_ASAP7_75t_L"}
    for inst in reference.instances:
        if inst.name.startswith(unit + ".") and inst.cell in swaps:
            log(f"plant: {inst.name} {inst.cell} -> {swaps[inst.cell]}")
            inst.cell = swaps[inst.cell]
            write_netlist(reference, out, "reference netlist of release 1.2 with one cell swapped")
            return
    raise SystemExit(f"plant: no AND2 or OR2 cell in {unit}")


def main():
    parser = argparse.ArgumentParser(description="Incremental reference netlist of release 1.2")
    parser.add_argument("action", choices=["build", "check", "plant"])
    parser.add_argument("--base", required=True, help="flat netlist of the base's synthesis")
    parser.add_argument("--base-hier", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--patched", required=True, help="flat netlist of the patched RTL's synthesis")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--rtl", required=True, help="the base's rtl/ folder")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--reference", required=True, help="the reference netlist, written by build")
    parser.add_argument("--unit", default="u_lane", help="plant: the unit whose cell is swapped")
    parser.add_argument("--out", help="plant: the copy with one cell swapped")
    args = parser.parse_args()
    log = print

    # Find the changed units from the patch's hunks
    modules = changed_modules(args.patch, args.rtl)
    top, units = unit_modules(args.base_hier)
    changed = {instance for instance, module in units.items() if module in modules}
    if args.action == "plant":
        plant(read_netlist(args.reference), args.unit, args.out, log)
        return
    log(f"reference: the patch changes {', '.join(sorted(modules))}")
    log(f"reference: from the patched synthesis: {', '.join(sorted(changed))}{' and the top' if top in modules else ''}")
    log(f"reference: kept from the base: {', '.join(sorted(set(units) - changed))}")

    # Read both syntheses with the cells' functions
    cells = read_liberty(liberty_files(args.lib_dir))
    macro_outputs = read_macro_outputs(args.lef)
    base = read_netlist(args.base)
    patched = read_netlist(args.patched)

    # Join the units and write the reference
    if args.action == "build":
        merged = merge(base, patched, cells, macro_outputs, units, changed, top in modules, log)
        write_netlist(merged, args.reference, "reference netlist of release 1.2, written by flow/eco1_reference.py")
        log(f"reference: wrote {args.reference}")

    # Check the reference against both syntheses
    reference = read_netlist(args.reference)
    if not check(reference, base, patched, cells, macro_outputs, units, changed, top in modules, log):
        sys.exit(1)


if __name__ == "__main__":
    main()
