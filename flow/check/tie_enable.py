#!/usr/bin/env python3
"""Write a netlist with one clock gate's enable tied high, for a fault run.

The idle target must fail on it: the gate then passes every clock edge to
its macro. The script fails if the gate or its enable connection is not
found exactly once, so that the fault run never judges an unchanged netlist.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: tie_enable.py NETLIST GATE_INSTANCE", file=sys.stderr)
        return 2
    netlist, gate = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    # The instance's name is escaped in the netlist (\\u_o0.u_gate.u_icg )
    pattern = re.compile(r"(ICG\w+\s+\\" + re.escape(gate) + r"\s+\((?:[^;]*?))\.ENA\(([^()]*)\)", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"tie_enable: {len(found)} enable connections of {gate} in {netlist}, not one", file=sys.stderr)
        return 1
    tied = pattern.sub(lambda match: match.group(1) + ".ENA(1'b1)", text)
    sys.stdout.write(tied)
    print(f"tie_enable: {gate}/ENA tied high in place of {found[0][1].strip()}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
