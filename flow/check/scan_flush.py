#!/usr/bin/env python3
# Scan chain flush

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIMULATOR = ROOT / "tools" / "fourstate_sim.sh"
LAYOUT = ROOT / "tools" / "layout_check.sh"
NETLIST_SCRIPT = ROOT / "flow" / "check" / "scan_flush.tcl"
BENCH = ROOT / "tests" / "scan" / "pnc_scan_tb.sv"
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram_256x128.v", ROOT / "tb" / "models" / "fakeram7_256x256.v"]
MACROS = ["fakeram_256x128", "fakeram7_256x256"]
CHAINS = 16

# Liberty files whose functions give the cell models
# The functions do not depend on the corner; TT is the power corner.
LIBERTY_PARTS = [
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
]
VT_FLAVOURS = ["LVT", "SLVT", "RVT"]


def liberty_files(lib_dir):
    return [Path(lib_dir) / ("asap7sc7p5t_" + part.format(vt=vt)) for vt in VT_FLAVOURS for part in LIBERTY_PARTS]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.clock_gate = None
        self.gate_pins = {}


def read_liberty(paths):
    """Collect each cell's pins, output functions, flip-flop and clock gate."""
    cells = {}
    group_start = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" in line:
                    match = group_start.match(line)
                    kind, name = match.groups() if match else ("other", "")
                    name = name.strip()
                    stack.append((kind, name))
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind == "ff" and cell is not None:
                        cell.state = {"vars": [v.strip() for v in name.split(",")]}
                for _ in range(line.count("}")):
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
                if "{" in line or "}" in line:
                    continue
                match = attribute.match(line)
                if not match or cell is None or not stack:
                    continue
                key, value = match.groups()
                kind, name = stack[-1]
                if kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
                elif kind == "pin" and key == "direction":
                    cell.pins[name] = value
                elif kind == "pin" and key == "function":
                    cell.functions[name] = value
                elif kind == "pin" and key.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[key] = name
                elif kind == "ff" and key in ("clocked_on", "next_state"):
                    cell.state[key] = value
    return cells


def verilog_expression(text):
    """Turn a Liberty function into a Verilog expression."""
    if not re.fullmatch(r"[\sA-Za-z0-9_!*+^()]*", text):
        raise ValueError(f"unsupported Liberty function '{text}'")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(cell):
    """Write one cell's behavioural model from its Liberty description."""
    signal_pins = [pin for pin, direction in cell.pins.items() if direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(signal_pins)});"]
    for pin in signal_pins:
        lines.append(f"  {cell.pins[pin]} {pin};")
    if cell.clock_gate:
        # The latch holds the enable while the clock is high
        if cell.clock_gate != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate kind {cell.clock_gate} has no model")
        clock = cell.gate_pins["clock_gate_clock_pin"]
        enable = cell.gate_pins["clock_gate_enable_pin"]
        test = cell.gate_pins["clock_gate_test_pin"]
        output = cell.gate_pins["clock_gate_out_pin"]
        lines += [
            "  reg enable_latched;",
            f"  always @({clock} or {enable} or {test})",
            f"    if (!{clock})",
            f"      enable_latched = {enable} | {test};",
            f"  assign {output} = {clock} & enable_latched;",
        ]
    elif cell.state:
        state = cell.state["vars"][0]
        clock = cell.state["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [
            f"  reg {state};",
            f"  always @({edge} {clock.lstrip('!')})",
            f"    {state} <= {verilog_expression(cell.state['next_state'])};",
        ]
    for pin, function in cell.functions.items():
        if cell.pins.get(pin) == "output":
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(netlist, cells, path):
    """Write models of the netlist's cell types; physical cells get empty ones."""
    text = ["// Cell models generated from Liberty\n"]
    for name in sorted({instance.cell for instance in netlist.instances}):
        if name in netlist.macros:
            continue
        if name in cells:
            text.append(cell_model(cells[name]))
            continue
        used = [inst for inst in netlist.instances if inst.cell == name and inst.pins]
        if used:
            raise ValueError(f"cell {name} is used with pins but has no Liberty description")
        text.append(f"module {name} ();\nendmodule\n")
    Path(path).write_text("\n".join(text))


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []
        self.macros = set()
        self.drivers = {}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")


def net_name(tokens):
    """Name a bit as the netlist does: escaped names lose their backslash."""
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += f"[{tokens[2]}]"
    return name


def split_bits(tokens):
    """Split a connection (a bit or a concatenation) into its bits, highest first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        current = []
        for token in tokens[1:-1]:
            if token == ",":
                bits.append(net_name(current))
                current = []
            else:
                current.append(token)
        if current:
            bits.append(net_name(current))
        return bits
    return [net_name(tokens)]


def read_netlist(path, macros, cells):
    """Read a flat structural netlist as written by the layout tools."""
    netlist = Netlist()
    netlist.macros = set(macros)
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0
    declarations = {"input", "output", "inout", "wire"}
    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "endmodule", "assign"):
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not supported")
            while position < len(tokens) and tokens[position] not in (";", "endmodule"):
                position += 1
            position += 1
            continue
        if token in declarations:
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            width = None
            if statement and statement[0] == "[":
                width = (int(statement[1]), int(statement[3]))
                statement = statement[5:]
            for name in [t for t in statement if t != ","]:
                name = name.lstrip("\\")
                if token in ("input", "output", "inout"):
                    if width:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            netlist.ports[f"{name}[{bit}]"] = token
                    else:
                        netlist.ports[name] = token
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
            depth = 0
            start = position + 3
            position = start
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = split_bits(tokens[start:position])
            position += 1
        position += 2
        instance = Instance(name, cell, pins)
        netlist.instances.append(instance)
        # Only standard cells drive nets that a chain can pass
        library_cell = cells.get(cell)
        for pin, bits in pins.items():
            if library_cell and library_cell.pins.get(pin) == "output":
                for bit in bits:
                    netlist.drivers[bit] = (instance, pin)
    return netlist


# Cells a chain may pass through on its way between flops
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE_PREFIX = "spare_"


def trace_chain(netlist, index):
    """Follow chain INDEX back from scan_out to scan_in.

    Returns the flops from scan_in to scan_out, the inverters on the way and
    the reason it broke, if it did.
    """
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    for _ in range(100000):
        if net == f"scan_in[{index}]":
            flops.reverse()
            return flops, inverters, None
        if net in netlist.ports and netlist.ports[net] == "input":
            return flops, inverters, f"reaches input port {net}"
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops, inverters, f"net {net} has no standard-cell driver"
        instance, pin = driver
        if SCAN_FLOP.match(instance.cell):
            flops.append(instance.name)
            input_pin = "SI"
        elif BUFFER.match(instance.cell):
            input_pin = "A"
        elif INVERTER.match(instance.cell):
            inverters += 1
            input_pin = "A"
        else:
            return flops, inverters, f"net {net} comes from {instance.cell} {instance.name}"
        bits = instance.pins.get(input_pin, [])
        if not bits:
            return flops, inverters, f"{instance.name} has no net on {input_pin}"
        net = bits[0]
    return flops, inverters, "no end after 100000 steps"


def write_netlist(database, netlist, log_path):
    """Write the flat netlist of a layout database with the layout tool."""
    environment = dict(os.environ, CHECK_DB=str(Path(database).resolve()), CHECK_NETLIST=str(netlist))
    Path(netlist).unlink(missing_ok=True)
    with open(log_path, "w") as log:
        status = subprocess.run([str(LAYOUT), str(NETLIST_SCRIPT)], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(netlist).exists():
        raise RuntimeError(f"no netlist written from {database}, see {log_path}")


def simulate(work, top, files, plusargs, log_path, timeout):
    """Run the four-state simulator; return its exit status."""
    command = [str(SIMULATOR), str(work / "cache"), top] + [str(f) for f in files] + plusargs
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {timeout} s\n")
            return 124


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a netlist in simulation.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="layout database whose netlist is flushed")
    source.add_argument("--netlist", help="flat netlist of the placed or final design")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--lib-dir", default=os.environ.get("PNC_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlist of the database, then read it and the cells
    netlist_path = Path(arguments.netlist).resolve() if arguments.netlist else work / "pnc.v"
    try:
        if arguments.db:
            print(f"scan_flush: writing the netlist of {arguments.db}", flush=True)
            write_netlist(arguments.db, netlist_path, work / "netlist.log")
        print(f"scan_flush: reading {netlist_path}", flush=True)
        cells = read_liberty(liberty_files(arguments.lib_dir))
        netlist = read_netlist(netlist_path, MACROS, cells)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"scan_flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    # Spare flip-flops are off the chains by plan while their SE pin is on a
    # spare tie net; the spare check holds them to that. A spare that an ECO
    # used has SE on the scan enable and belongs to a chain like any other.
    def tied(inst):
        return inst.name.startswith(SPARE_PREFIX) and inst.pins.get("SE", [""])[0].startswith(SPARE_PREFIX)

    scan_flops = {inst.name for inst in netlist.instances if SCAN_FLOP.match(inst.cell) and not tied(inst)}
    spares = sum(1 for inst in netlist.instances if SCAN_FLOP.match(inst.cell) and tied(inst))
    used = sorted(name for name in scan_flops if name.startswith(SPARE_PREFIX))
    print(f"scan_flush: {len(netlist.instances)} instances, {len(scan_flops)} scan flops "
          f"({len(used)} of them used spares{': ' + ', '.join(used) if used else ''}), "
          f"{spares} spare flip-flops off the chains", flush=True)

    # Trace the chains
    failures = 0
    chains = []
    seen = {}
    for index in range(CHAINS):
        flops, inverters, broken = trace_chain(netlist, index)
        chains.append((flops, inverters, broken))
        if broken:
            print(f"scan_flush: chain {index:2d} broken after {len(flops)} flops from scan_out: {broken}")
            failures += 1
        shared = [flop for flop in flops if flop in seen]
        if shared:
            print(f"scan_flush: chain {index:2d} shares {len(shared)} flops with chain {seen[shared[0]]}, "
                  f"first {shared[0]}")
            failures += 1
        for flop in flops:
            seen.setdefault(flop, index)
    orphans = sorted(scan_flops - set(seen))
    if orphans:
        print(f"scan_flush: {len(orphans)} scan flops in no chain, first {orphans[:3]}")
        failures += 1

    # Write the cell models and the chain table
    # A broken chain gets length 0 and is not compared.
    models = work / "cells.v"
    try:
        write_cell_models(netlist, cells, models)
    except ValueError as error:
        print(f"scan_flush: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    table = work / "chains.hex"
    with open(table, "w") as stream:
        for flops, inverters, broken in chains:
            length = 0 if broken else len(flops)
            parity = (len(flops) + inverters) % 2
            stream.write(f"{length | parity << 15:04x}\n")

    # Shift the patterns through every chain
    print("scan_flush: shifting", flush=True)
    run_log = work / "flush.log"
    status = simulate(work, "pnc_scan_tb", [BENCH, netlist_path, models] + MACRO_MODELS,
                      [f"+chains={table}"], run_log, 600)
    results = {}
    for line in run_log.read_text().splitlines():
        match = re.match(r"^chain (\d+): (\d+) bits compared, (\d+) mismatches(.*)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if status != 0:
        print(f"scan_flush: the simulation ended with status {status}, see {run_log}")
        failures += 1

    # Judge each chain
    for index, (flops, inverters, broken) in enumerate(chains):
        length = len(flops)
        if broken:
            verdict = "FAIL (broken)"
        elif index not in results:
            verdict = "FAIL (no result)"
            failures += 1
        else:
            compared, mismatches, detail = results[index]
            expected = 2 * length + (-length) % 4
            if compared != expected:
                verdict = f"FAIL ({compared} bits compared, expected {expected})"
                failures += 1
            elif mismatches:
                verdict = f"FAIL ({mismatches} of {compared} bits wrong{detail})"
                failures += 1
            else:
                verdict = f"PASS ({compared} bits)"
        print(f"scan_flush: chain {index:2d}  length {length:4d}  inverters {inverters:3d}  {verdict}")

    if failures:
        print(f"SCAN FLUSH FAIL: {failures} failures")
        return 1
    print(f"SCAN FLUSH PASS: {CHAINS} chains, {len(seen)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
