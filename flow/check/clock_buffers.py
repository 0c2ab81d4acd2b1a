#!/usr/bin/env python3
# Clock buffers of a final DEF, counted by one rule
#
# The rule: a clock buffer is a buffer or inverter cell on the clock
# network, and the clock network is traced from the clock ports. Each net is
# followed from its driver to its loads: through the input of a buffer or
# inverter to its output, through the CLK pin of a clock gate to its GCLK,
# and no further at a register's or macro's clock pin. Clock gates are
# counted apart from the buffers. The count does not rest on the nets' USE
# CLOCK marks, which depend on the tool that wrote a net, so a buffer that a
# repair or an ECO put on a clock net counts as well. Beside the count, the
# report names every buffer the trace finds on a net not marked USE CLOCK
# and every buffer that drives a USE CLOCK net off the trace, so the two can
# be seen to agree.
#
# The check stops with exit 1 on a DEF that it cannot read in full (an
# unparsed component or net line), on a clock port that is missing or has
# no net, on a DEF with no net marked USE CLOCK, on a master in no LEF, on a
# clock net that reaches a pin other than a buffer's or inverter's input or
# a gate's, register's or macro's clock pin, and on a count of zero buffers.
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from def_file import DefError, read_def, read_lef  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fake(ram|regfile)")


class ClockError(Exception):
    pass


def kind_of(master):
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if GATE.match(master):
        return "gate"
    if REGISTER.match(master):
        return "register"
    if MACRO.match(master):
        return "macro"
    return "other"


def trace(design, masters, nets, clocks):
    """Walk the clock network from each clock port; return what it holds."""
    # The driving net of each instance output
    driven = {}
    for name, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            component = design.components.get(inst)
            if component is None:
                raise ClockError(f"net {name} names {inst}, which is no component")
            master = masters.get(component.master)
            if master is None:
                raise ClockError(f"{component.master} ({inst}) is in no LEF")
            if master.pins.get(pin) == "OUTPUT":
                driven[(inst, pin)] = name

    found = {"buffer": {}, "inverter": {}, "gate": {}}
    sinks = collections.Counter()
    seen = set()
    for clock in clocks:
        start = [name for name, connections in nets.items() if ("PIN", clock) in connections]
        if not start:
            raise ClockError(f"no net reaches the clock port {clock}")
        queue = collections.deque(start)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                component = design.components[inst]
                master = masters[component.master]
                if master.pins.get(pin) != "INPUT":
                    continue
                kind = kind_of(component.master)
                if kind in ("buffer", "inverter") or (kind == "gate" and pin == "CLK"):
                    found[kind][inst] = (component.master, net)
                    for output in master.outputs():
                        if (inst, output) in driven:
                            queue.append(driven[(inst, output)])
                elif kind == "register" and pin == "CLK":
                    sinks["register clock pins"] += 1
                elif kind == "macro" and pin == "clk":
                    sinks["macro clock pins"] += 1
                else:
                    raise ClockError(f"the clock net {net} reaches {inst}/{pin} ({component.master}), "
                                     f"which is no buffer, inverter, gate clock, register clock or macro clock")
    return found, sinks, seen, driven


def family(master):
    return master.split("_ASAP7")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="a final DEF")
    parser.add_argument("--lef", type=Path, required=True, help="the kit's LEF folder")
    parser.add_argument("--clock", action="append", help="a clock port (default: core_clk and ctrl_clk)")
    parser.add_argument("--old-rules", action="store_true",
                        help="also give the counts of releases 1.3 and 1.4's records")
    args = parser.parse_args()
    clocks = args.clock or ["core_clk", "ctrl_clk"]

    try:
        masters = {}
        for lef in sorted(args.lef.glob("*.lef")):
            masters.update(read_lef([lef]))
        if not masters:
            raise ClockError(f"no macro in {args.lef}/*.lef")
        design = read_def(args.def_file)
        if not design.nets:
            raise DefError(f"{args.def_file} has no NETS section")
        nets, uses = design.nets, design.net_uses
        marked = {name for name, use in uses.items() if use == "CLOCK"}
        if not marked:
            raise ClockError(f"{args.def_file} has no net marked USE CLOCK")
        found, sinks, traced, driven = trace(design, masters, nets, clocks)
    except (DefError, ClockError, OSError) as error:
        print(f"clock_buffers: FAIL {error}")
        return 1

    buffers = {**found["buffer"], **found["inverter"]}
    if not buffers:
        print(f"clock_buffers: FAIL no buffer or inverter on the clock network of {args.def_file}")
        return 1
    gates = found["gate"]

    def by_master(cells):
        counts = collections.Counter(family(master) for master, _ in cells.values())
        return ", ".join(f"{count} {name}" for name, count in sorted(counts.items(), key=lambda kv: (-kv[1], kv[0])))

    print(f"clock_buffers: {args.def_file}")
    print(f"clock_buffers: rule: buffers and inverters on the clock network traced from {', '.join(clocks)}")
    print(f"clock_buffers: clock buffers {len(buffers)} ({by_master(buffers)})")
    print(f"clock_buffers: clock gates {len(gates)} ({by_master(gates)})")
    print(f"clock_buffers: sinks {sinks['register clock pins']} register clock pins, "
          f"{sinks['macro clock pins']} macro clock pins; {len(traced)} nets traced")

    # The trace set beside the USE CLOCK marks
    outputs = collections.defaultdict(list)
    for (inst, pin), net in driven.items():
        outputs[inst].append(net)
    unmarked = sorted(inst for inst in buffers if any(net not in marked for net in outputs[inst]))
    off_trace = sorted({inst for (inst, pin), net in driven.items()
                        if net in marked and inst not in buffers
                        and kind_of(design.components[inst].master) in ("buffer", "inverter")})
    print(f"clock_buffers: traced buffers driving a net not marked USE CLOCK: {len(unmarked)}"
          + (f" ({', '.join(unmarked[:10])})" if unmarked else ""))
    print(f"clock_buffers: buffers driving a USE CLOCK net off the trace: {len(off_trace)}"
          + (f" ({', '.join(off_trace[:10])})" if off_trace else ""))

    if args.old_rules:
        # Release 1.3's record: the tree builder's buffers, named clkbuf_*
        builder = {name: c.master for name, c in design.components.items()
                   if name.startswith("clkbuf_") and kind_of(c.master) in ("buffer", "inverter")}
        # Release 1.4's record: BUF cells that drive a net marked USE CLOCK
        use_clock = {inst: design.components[inst].master for (inst, pin), net in driven.items()
                     if net in marked and BUFFER.match(design.components[inst].master)}
        for label, cells in (("release 1.3's rule, the builder's clkbuf_* cells", builder),
                             ("release 1.4's rule, BUF cells driving a USE CLOCK net", use_clock)):
            counts = collections.Counter(family(master) for master in cells.values())
            text = ", ".join(f"{count} {name}" for name, count in sorted(counts.items(), key=lambda kv: (-kv[1], kv[0])))
            print(f"clock_buffers: {label}: {len(cells)} ({text})")
        others = sorted(set(use_clock) - set(builder))
        print(f"clock_buffers: counted by 1.4's rule and not by 1.3's: {len(others)}"
              + (f" ({', '.join(others)})" if others else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
