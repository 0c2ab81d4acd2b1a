#!/usr/bin/env python3
# Release 1.2 ECO plan
import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "check"))
from def_file import read_def  # noqa: E402
from scan_flush import CHAINS, MACROS, liberty_files, read_liberty, read_netlist, trace_chain  # noqa: E402

SPARE_PREFIX = "spare_"
CELL_SUFFIX = "_ASAP7_75t_L"

# Spare types by the role prefix of their names (spare_gNN_ROLEk)
SPARE_ROLES = {
    "AND2": "and", "AO22": "mux", "NAND2": "nand", "NOR2": "nor", "INV": "inv",
    "AOI21": "aoi", "OAI21": "oai", "XOR2": "xor", "BUF": "buf", "SDFH": "ff",
}

# Inputs of the change
# Each input is a net of the 1.1 netlist, named by the function that it must
# compute of 1.1 registers and ports.
# qn: the QN net of a 1.1 register, which holds its complement.
# d: the net on a 1.1 register's D pin, whose pin the ECO moves.
# function: a net that computes this function of registers (Q) and ports (P).
# anchor: whether the net's place pulls its gates (the reset reaches every
# corner of the die, so it pulls nothing).
TAPS = {
    "ch_n0": ("qn", "u_seq.changed_held[0]"),
    "ch_n1": ("qn", "u_seq.changed_held[1]"),
    "ch_n2": ("qn", "u_seq.changed_held[2]"),
    "ch_n7": ("qn", "u_seq.changed_held[7]"),
    "ch_n8": ("qn", "u_seq.changed_held[8]"),
    "ch_n9": ("qn", "u_seq.changed_held[9]"),
    "ch_n10": ("qn", "u_seq.changed_held[10]"),
    "lp_n0": ("qn", "u_seq.last_passes[0]"),
    "lp_n1": ("qn", "u_seq.last_passes[1]"),
    "lp_n2": ("qn", "u_seq.last_passes[2]"),
    "symbol_done_n": ("qn", "u_seq.symbol_done"),
    # changed_held[6:3] == 0, which the 1.1 early stop already forms
    "ch_zero_6_3": ("function", lambda Q, P: ~(Q("u_seq.changed_held[3]") | Q("u_seq.changed_held[4]")
                                               | Q("u_seq.changed_held[5]") | Q("u_seq.changed_held[6]"))),
    "clear_now": ("function", lambda Q, P: Q("u_regs.clear_toggle") ^ Q("u_status.clear_seen")),
    "rst": ("function", lambda Q, P: P("rst_n")),
    "wdata4": ("function", lambda Q, P: P("s_axi_wdata[4]")),
    "wstrb0": ("function", lambda Q, P: P("s_axi_wstrb[0]")),
    # The ERRORS write is taken: it loads clear_mask[4:0] in 1.1
    "we_errors": ("function", lambda Q, P: write_take(Q, P) & word(P, "s_axi_awaddr", 0x005)),
    "we_errors_n": ("function", lambda Q, P: ~(write_take(Q, P) & word(P, "s_axi_awaddr", 0x005))),
    # The IRQ_ENABLE write with strobe 0 is taken: it loads irq_enable[3:0]
    "we_irq_enable": ("function", lambda Q, P: write_take(Q, P) & word(P, "s_axi_awaddr", 0x006)
                      & P("s_axi_wstrb[0]")),
    "we_irq_enable_n": ("function", lambda Q, P: ~(write_take(Q, P) & word(P, "s_axi_awaddr", 0x006)
                                                   & P("s_axi_wstrb[0]"))),
    # A read is taken, out of reset: it loads s_axi_rdata
    "read_take": ("function", lambda Q, P: P("rst_n") & Q("u_regs.s_axi_arready") & P("s_axi_arvalid")),
    "read_errors_n": ("function", lambda Q, P: ~word(P, "s_axi_araddr", 0x005)),
    "read_irq_enable": ("function", lambda Q, P: word(P, "s_axi_araddr", 0x006)),
    "rdata4_d": ("d", "u_regs.s_axi_rdata[4]"),
    "irq_d": ("d", "u_regs.irq"),
}
UNANCHORED = {"rst"}


def write_take(Q, P):
    return Q("u_regs.s_axi_awready") & P("s_axi_awvalid") & P("s_axi_wvalid")


def word(P, prefix, value):
    """The register word of an AXI4-Lite byte address (bits 11:2) equals value."""
    result = -1
    for bit in range(2, 12):
        signal = P(f"{prefix}[{bit}]")
        result &= signal if (value >> (bit - 2)) & 1 else ~signal
    return result


# The change as gates of the spare types
# The change is NO_CONVERGE, as the specification's "Release 1.2" section
# states it.
# Each gate: name, type, pins {pin: signal}, what it computes. A signal is a
# tap, a new net (eco1_*), or a new flip-flop's QN (eco1_*_n). The three
# flip-flops hold their bit true on D and give its complement on QN, like
# every SDFH of the design.
GATES = [
    # Sequencer: symbol_done and last_passes >= 3 and changed_held != 0
    ("seq_or_1_0", "NAND2", {"A": "ch_n0", "B": "ch_n1", "Y": "eco1_ch_or_1_0"}, "changed_held[1] | [0]"),
    ("seq_or_7_2", "NAND2", {"A": "ch_n2", "B": "ch_n7", "Y": "eco1_ch_or_7_2"}, "changed_held[7] | [2]"),
    ("seq_or_9_8", "NAND2", {"A": "ch_n8", "B": "ch_n9", "Y": "eco1_ch_or_9_8"}, "changed_held[9] | [8]"),
    ("seq_or_10_3", "NAND2", {"A": "ch_n10", "B": "ch_zero_6_3", "Y": "eco1_ch_or_10_3"},
     "changed_held[10] | [6:3] != 0"),
    ("seq_zero_a", "NOR2", {"A": "eco1_ch_or_1_0", "B": "eco1_ch_or_7_2", "Y": "eco1_ch_zero_a"},
     "changed_held[7,2,1,0] == 0"),
    ("seq_zero_b", "NOR2", {"A": "eco1_ch_or_9_8", "B": "eco1_ch_or_10_3", "Y": "eco1_ch_zero_b"},
     "changed_held[10:8,6:3] == 0"),
    ("seq_changed", "NAND2", {"A": "eco1_ch_zero_a", "B": "eco1_ch_zero_b", "Y": "eco1_changed"},
     "changed_held != 0"),
    ("seq_pass3", "OAI21", {"A1": "lp_n1", "A2": "lp_n0", "B": "lp_n2", "Y": "eco1_pass3"},
     "last_passes >= 3"),
    ("seq_event_n", "NAND2", {"A": "eco1_pass3", "B": "eco1_changed", "Y": "eco1_event_n"},
     "!(last_passes >= 3 && changed_held != 0)"),
    ("seq_event", "NOR2", {"A": "symbol_done_n", "B": "eco1_event_n", "Y": "eco1_event"},
     "the event: symbol_done && last_passes >= 3 && changed_held != 0"),
    # Status unit: the sticky bit, cleared by clear_now and the mask, set first
    ("status_mask", "INV", {"A": "eco1_clear_mask_n", "Y": "eco1_clear_mask"}, "the clear-mask bit"),
    ("status_keep", "AOI21", {"A1": "clear_now", "A2": "eco1_clear_mask", "B": "eco1_no_converge_n",
                              "Y": "eco1_keep"}, "no_converge && !(clear_now && mask)"),
    ("status_next", "AO22", {"A1": "rst", "A2": "eco1_keep", "B1": "rst", "B2": "eco1_event",
                             "Y": "eco1_no_converge_d"}, "rst_n && (keep || event)"),
    ("status_ff", "SDFH", {"D": "eco1_no_converge_d", "QN": "eco1_no_converge_n"},
     "NO_CONVERGE, sticky, core_clk"),
    # Register file: the clear-mask bit, loaded when the ERRORS write is taken
    ("regs_mask_data", "AND2", {"A": "wdata4", "B": "wstrb0", "Y": "eco1_mask_data"}, "wdata[4] && wstrb[0]"),
    ("regs_mask_mux", "AO22", {"A1": "we_errors", "A2": "eco1_mask_data", "B1": "we_errors_n",
                               "B2": "eco1_clear_mask", "Y": "eco1_mask_mux"}, "the load enable's mux"),
    ("regs_mask_next", "AND2", {"A": "rst", "B": "eco1_mask_mux", "Y": "eco1_clear_mask_d"}, "synchronous reset"),
    ("regs_mask_ff", "SDFH", {"D": "eco1_clear_mask_d", "QN": "eco1_clear_mask_n"},
     "clear-mask bit 4 of ERRORS, ctrl_clk"),
    # Register file: IRQ_ENABLE[4], loaded by an IRQ_ENABLE write with strobe 0
    ("regs_enable", "INV", {"A": "eco1_irq_enable_n", "Y": "eco1_irq_enable"}, "IRQ_ENABLE[4]"),
    ("regs_enable_mux", "AO22", {"A1": "we_irq_enable", "A2": "wdata4", "B1": "we_irq_enable_n",
                                 "B2": "eco1_irq_enable", "Y": "eco1_enable_mux"}, "the load enable's mux"),
    ("regs_enable_next", "AND2", {"A": "rst", "B": "eco1_enable_mux", "Y": "eco1_irq_enable_d"},
     "synchronous reset"),
    ("regs_enable_ff", "SDFH", {"D": "eco1_irq_enable_d", "QN": "eco1_irq_enable_n"}, "IRQ_ENABLE[4], ctrl_clk"),
    # Register file: bit 4 of the read data, and irq
    ("read_errors", "INV", {"A": "read_errors_n", "Y": "eco1_read_errors"}, "the read address is ERRORS"),
    ("read_bit", "INV", {"A": "eco1_no_converge_n", "Y": "eco1_no_converge"}, "NO_CONVERGE"),
    ("read_select", "AO22", {"A1": "eco1_read_errors", "A2": "eco1_no_converge", "B1": "read_irq_enable",
                             "B2": "eco1_irq_enable", "Y": "eco1_read_bit4"}, "bit 4 of the read word"),
    ("read_data", "AO22", {"A1": "rdata4_d", "A2": "rdata4_d", "B1": "read_take", "B2": "eco1_read_bit4",
                           "Y": "eco1_rdata4_d"}, "s_axi_rdata[4] next: 1.1's value, or bit 4 on a read"),
    ("irq_pair", "NOR2", {"A": "eco1_no_converge_n", "B": "eco1_irq_enable_n", "Y": "eco1_irq_pair"},
     "NO_CONVERGE && IRQ_ENABLE[4]"),
    ("irq_next", "AO22", {"A1": "irq_d", "A2": "irq_d", "B1": "rst", "B2": "eco1_irq_pair",
                          "Y": "eco1_irq_d"}, "irq next: 1.1's value, or the new pair"),
]

# Registers whose D pin moves to a new net
MOVED_D = {"u_regs.s_axi_rdata[4]": "eco1_rdata4_d", "u_regs.irq": "eco1_irq_d"}

# Each new flip-flop's clock: the free tree of its unit's clock
FLOP_CLOCKS = {"status_ff": "core_clk", "regs_mask_ff": "ctrl_clk", "regs_enable_ff": "ctrl_clk"}

WIDTH = 8192
SEED = 12


class Simulation:
    """Random values on every register and input, evaluated through the netlist.

    Address fields favour the low register words and changed_held is often
    zero, so that the decodes and the zero test see both values often.
    """

    def __init__(self, netlist, cells):
        self.mask = (1 << WIDTH) - 1
        rng = random.Random(SEED)
        self.state = {}
        self.value = {}
        live_count = (rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)) & \
                     (rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH))
        for inst in netlist.instances:
            cell = cells.get(inst.cell)
            if cell is None or cell.state is None:
                continue
            q = rng.getrandbits(WIDTH)
            if inst.name.startswith("u_seq.changed_held["):
                q &= live_count
            self.state[register_name(inst.name)] = q
            for pin, bits in inst.pins.items():
                if cell.pins.get(pin) == "output" and bits:
                    self.value[bits[0]] = (~q & self.mask) if pin.startswith("QN") else q
        for prefix in ("s_axi_awaddr", "s_axi_araddr"):
            low_word = rng.getrandbits(WIDTH) | rng.getrandbits(WIDTH)
            for bit in range(12):
                signal = rng.getrandbits(WIDTH)
                self.value[f"{prefix}[{bit}]"] = signal & ~low_word & self.mask if bit >= 5 else signal
        for port, direction in netlist.ports.items():
            if direction == "input" and port not in self.value:
                self.value[port] = rng.getrandbits(WIDTH)
        self.evaluate(netlist, cells, rng)

    def evaluate(self, netlist, cells, rng):
        pending = [inst for inst in netlist.instances
                   if inst.cell in cells and cells[inst.cell].state is None]
        compiled = {}
        while pending:
            rest = []
            for inst in pending:
                cell = cells[inst.cell]
                inputs = {p: bits[0] for p, bits in inst.pins.items() if cell.pins.get(p) == "input" and bits}
                if not all(net in self.value for net in inputs.values()):
                    rest.append(inst)
                    continue
                env = {p: self.value[net] for p, net in inputs.items()}
                for pin, bits in inst.pins.items():
                    if cell.pins.get(pin) != "output" or not bits:
                        continue
                    function = cell.functions.get(pin)
                    if cell.clock_gate:
                        result = 0
                    elif function is None:
                        if not inst.cell.startswith("TIE"):
                            raise ValueError(f"{inst.cell} pin {pin} has no function")
                        result = 0 if inst.cell.startswith("TIELO") else self.mask
                    else:
                        key = (inst.cell, pin)
                        if key not in compiled:
                            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                            compiled[key] = compile(text, key[0], "eval")
                        result = eval(compiled[key], {}, env) & self.mask
                    self.value[bits[0]] = result
            if len(rest) == len(pending):
                # Nets that no standard cell drives: macro outputs
                undriven = {net for inst in rest for p, bits in inst.pins.items()
                            if cells[inst.cell].pins.get(p) == "input" and bits
                            for net in bits if net not in self.value and net not in netlist.drivers}
                if not undriven:
                    raise ValueError(f"{len(rest)} cells can't be evaluated (a loop?)")
                for net in sorted(undriven):
                    self.value[net] = rng.getrandbits(WIDTH)
            pending = rest

    def q(self, name):
        if name not in self.state:
            raise KeyError(f"no register {name} in the netlist")
        return self.state[name]

    def p(self, name):
        if name not in self.value:
            raise KeyError(f"no port {name} in the netlist")
        return self.value[name]


def register_name(instance):
    """Yosys appends the register kind after '$': u_seq.symbol_done$_SDFF_PP0_."""
    return instance.split("$")[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True, help="Tcl plan for flow/eco1.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read release 1.1's netlist and DEF
    cells = read_liberty(liberty_files(arguments.lib_dir))
    netlist = read_netlist(arguments.netlist, MACROS, cells)
    design = read_def(arguments.def_path, nets=False)
    units = design.units
    place = {}
    for name, component in design.components.items():
        if component.x is not None:
            place[name] = (component.x / units, component.y / units)
    instances = {inst.name: inst for inst in netlist.instances}
    registers = {register_name(inst.name): inst for inst in netlist.instances
                 if cells.get(inst.cell) and cells[inst.cell].state is not None}
    loads = {}
    for inst in netlist.instances:
        cell = cells.get(inst.cell)
        for pin, bits in inst.pins.items():
            if cell and cell.pins.get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((inst.name, pin))
    report = []

    def net_points(net):
        points = []
        driver = netlist.drivers.get(net)
        if driver:
            points.append(place[driver[0].name])
        points += [place[name] for name, _ in loads.get(net, []) if name in place]
        return points

    # Find each tap's nets
    # Random simulation of the whole netlist finds them, and a function with
    # no net fails the plan. Sign-off's equivalence check then proves the ECO
    # netlist equal to the patched RTL.
    simulation = Simulation(netlist, cells)
    by_value = {}
    for net, value in simulation.value.items():
        if net in netlist.drivers and not net.startswith(SPARE_PREFIX):
            by_value.setdefault(value, []).append(net)
    tap_nets = {}
    for tap, (kind, argument) in TAPS.items():
        if kind == "qn":
            inst = registers.get(argument)
            if inst is None or "QN" not in inst.pins:
                raise SystemExit(f"eco1_plan: no register {argument} with a QN pin")
            tap_nets[tap] = [inst.pins["QN"][0]]
        elif kind == "d":
            inst = registers.get(argument)
            if inst is None:
                raise SystemExit(f"eco1_plan: no register {argument}")
            tap_nets[tap] = [inst.pins["D"][0]]
        else:
            target = argument(simulation.q, simulation.p) & simulation.mask
            if target in (0, simulation.mask):
                raise SystemExit(f"eco1_plan: tap {tap} is constant in the simulation")
            nets = sorted(by_value.get(target, []))
            if not nets:
                raise SystemExit(f"eco1_plan: no net of the 1.1 netlist computes tap {tap}")
            tap_nets[tap] = nets
        report.append(f"tap {tap}: {len(tap_nets[tap])} nets, {', '.join(tap_nets[tap][:4])}")

    # Place each gate where the logic that it joins lies
    new_nets = {}
    for name, kind, pins, _what in GATES:
        for pin, signal in pins.items():
            if signal.startswith("eco1_"):
                new_nets.setdefault(signal, []).append(name)
    fixed_points = {}
    for name, kind, pins, _what in GATES:
        points = []
        for pin, signal in pins.items():
            if signal in TAPS and signal not in UNANCHORED:
                for net in tap_nets[signal]:
                    points += net_points(net)
        for register, net in MOVED_D.items():
            if net in pins.values():
                points.append(place[registers[register].name])
        fixed_points[name] = points
    position = {name: centroid(fixed_points[name]) if fixed_points[name] else None for name, *_ in GATES}

    def relax(moving):
        for _round in range(50):
            for name, kind, pins, _what in GATES:
                if name not in moving:
                    continue
                neighbours = [position[other] for signal in pins.values() if signal in new_nets
                              for other in new_nets[signal] if other != name and position[other]]
                points = fixed_points[name] + neighbours
                if points:
                    position[name] = centroid(points)

    relax({name for name, *_ in GATES})

    # Take the nearest free spare of each gate's type
    # A flip-flop also joins a leaf of its clock, so its distance counts the
    # way to the nearest register on a free leaf of that clock.
    leaves = free_leaves(netlist, cells)
    clock_sinks = {}
    for leaf, (clock, sinks) in leaves.items():
        clock_sinks.setdefault(clock, []).extend(place[name] for name, _pin in sinks if name in place)

    def cost(name, spare):
        here = place[spare]
        reach = distance(here, position[name])
        if name in FLOP_CLOCKS:
            reach += min(distance(here, sink) for sink in clock_sinks[FLOP_CLOCKS[name]])
        return reach

    spares = {}
    for inst in netlist.instances:
        if inst.name.startswith(SPARE_PREFIX) and "_tie" not in inst.name:
            spares.setdefault(kind_of(inst.cell), []).append(inst.name)
    # The flip-flops go first; the gates then settle between them and the
    # logic, and take their spares.
    used = {}
    for flops_first in (True, False):
        for name, kind, pins, _what in GATES:
            if (kind == "SDFH") != flops_first:
                continue
            free = [s for s in spares.get(kind, []) if s not in used.values()]
            if not free:
                raise SystemExit(f"eco1_plan: no free spare of type {kind} for {name}")
            used[name] = min(free, key=lambda s: (cost(name, s), s))
        if flops_first:
            for name in used:
                position[name] = place[used[name]]
            relax({name for name, kind, *_ in GATES if kind != "SDFH"})
    groups = sorted({spare[len(SPARE_PREFIX):len(SPARE_PREFIX) + 3] for spare in used.values()})
    report.append(f"groups used: {', '.join(groups)}")

    # Each tap pin takes the nearest net of its tap
    def spare_place(name):
        return place[used[name]]

    connections = []
    for name, kind, pins, what in GATES:
        for pin, signal in pins.items():
            if signal in TAPS:
                # Nearest first; the stage takes the first that it may touch
                nets = sorted(tap_nets[signal], key=lambda n: (min(distance(p, spare_place(name))
                                                                   for p in net_points(n)), n))
            else:
                nets = [signal]
            connections.append((used[name], pin, nets))

    # Write the plan for flow/eco1.tcl
    # The spares, new nets, connections and moved D pins come first, then
    # the nearest clock leaves of each new flip-flop, each with a scan link.
    chain_links = scan_links(netlist, cells, leaves)
    lines = ["# Generated by flow/eco1_plan.py from the release 1.1 netlist and DEF; do not edit."]
    for name, kind, pins, what in GATES:
        lines.append(f"eco_use {used[name]} {kind} {name} {{{what}}}")
    for net in sorted(new_nets):
        lines.append(f"eco_net {net}")
    for spare, pin, nets in connections:
        lines.append(f"eco_connect {spare} {pin} {' '.join('{' + net + '}' for net in nets)}")
    for register, net in MOVED_D.items():
        lines.append(f"eco_move {{{registers[register].name}}} D {net}")
    for name, clock in FLOP_CLOCKS.items():
        spare = used[name]
        here = place[spare]
        candidates = sorted(((min(distance(here, place[s]) for s, _ in sinks), leaf, len(sinks))
                             for leaf, (leaf_clock, sinks) in leaves.items() if leaf_clock == clock))[:4]
        if not candidates:
            raise SystemExit(f"eco1_plan: no free leaf of {clock}")
        for reach, leaf, count in candidates:
            # The link whose flip-flop B shares the leaf, else the nearest
            options = [link for link in chain_links if link["clock_net"] == leaf] or \
                [link for link in chain_links if leaves.get(link["clock_net"], (None,))[0] == clock]
            link = min(options, key=lambda l: (distance(here, place[l["from"]]) + distance(here, place[l["to"]])
                                               - distance(place[l["from"]], place[l["to"]]), l["to"]))
            lines.append(f"eco_leaf {spare} {{{leaf}}} {reach:.1f} {count} {{{link['to']}}} "
                         f"{{{link['si_net']}}} {{{link['se_net']}}}")
            report.append(f"{name} ({spare}): leaf {leaf}, {count} sinks, nearest {reach:.1f} um; "
                          f"link into {link['to']} from {link['from']}, chain {link['chain']}")

    # Report each spare against its planned place
    for name, kind, pins, what in GATES:
        x, y = spare_place(name)
        report.append(f"{name}: {kind} -> {used[name]} at ({x:.1f}, {y:.1f}), "
                      f"planned ({position[name][0]:.1f}, {position[name][1]:.1f}); {what}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco1_plan: {len(GATES)} spares in groups {', '.join(groups)}, plan in {arguments.out}")
    return 0


def kind_of(cell):
    """AND2x2_ASAP7_75t_L -> AND2, SDFHx1_ASAP7_75t_L -> SDFH."""
    base = cell.replace(CELL_SUFFIX, "")
    return base[:base.rindex("x")] if "x" in base else base


def free_leaves(netlist, cells):
    """Clock nets that reach flip-flops from a clock port through buffers alone."""
    leaves = {}
    for inst in netlist.instances:
        cell = cells.get(inst.cell)
        if not cell or cell.state is None or "CLK" not in inst.pins:
            continue
        leaf = inst.pins["CLK"][0]
        if leaf not in leaves:
            leaves[leaf] = (clock_root(netlist, cells, leaf), [])
        leaves[leaf][1].append((inst.name, "CLK"))
    return {leaf: value for leaf, value in leaves.items() if value[0]}


def clock_root(netlist, cells, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        inst, _pin = driver
        if not inst.cell.startswith(("BUF", "CKBUF", "INV", "CKINV")) or "A" not in inst.pins:
            return None
        net = inst.pins["A"][0]
    return None


def scan_links(netlist, cells, leaves):
    """Each scan flip-flop B of a shortest chain of its clock, with the cell that drives its SI net.

    A new flip-flop goes into a chain that is one flop shorter than the
    longest of its clock, so that no chain grows past the longest and shift
    takes no more cycles.
    """
    chain_of = {}
    lengths = {}
    for index in range(CHAINS):
        flops, _inverters, broken = trace_chain(netlist, index)
        if broken:
            raise SystemExit(f"eco1_plan: scan chain {index} is broken: {broken}")
        for flop in flops:
            chain_of[flop] = index
        lengths[index] = len(flops)
    instances = {inst.name: inst for inst in netlist.instances}
    clock_of = {index: leaves.get(instances[flops_first].pins["CLK"][0], (None,))[0]
                for index, flops_first in ((i, first_flop(netlist, i)) for i in range(CHAINS))}
    shortest = {}
    for index, clock in clock_of.items():
        shortest[clock] = min(shortest.get(clock, lengths[index]), lengths[index])
    links = []
    for inst in netlist.instances:
        if not inst.cell.startswith("SDF") or inst.name.startswith(SPARE_PREFIX):
            continue
        index = chain_of.get(inst.name)
        if index is None or lengths[index] != shortest[clock_of[index]]:
            continue
        si_net = inst.pins["SI"][0]
        driver = netlist.drivers.get(si_net)
        if driver is None:
            continue
        links.append({"to": inst.name, "from": driver[0].name, "si_net": si_net, "chain": index,
                      "se_net": inst.pins["SE"][0], "clock_net": inst.pins["CLK"][0]})
    return links


def first_flop(netlist, index):
    return trace_chain(netlist, index)[0][0]


if __name__ == "__main__":
    sys.exit(main())
