#!/usr/bin/env python3
# Hand-off constraint check
import argparse
import csv
import math
import sys

def read_table(path, key_columns):
    """Rows of a tab-separated file, keyed by their first columns."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        sys.exit(f"handoff_compare: cannot read {path}: {error}")
    if len(rows) < 2:
        sys.exit(f"handoff_compare: {path} has no rows")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]):
            sys.exit(f"handoff_compare: {path}:{number}: {len(row)} columns, not {len(rows[0])}")
        key = tuple(row[:key_columns])
        if key in table:
            sys.exit(f"handoff_compare: {path}:{number}: {key} appears twice")
        table[key] = row[key_columns:]
    return table


def number(text, path):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"handoff_compare: {path}: {text!r} is no number")


def compare_slack(arguments):
    """Every port's and clock's slack with the hand-off SDC against the flow's."""
    flow = read_table(arguments.flow, 1)
    views = read_table(arguments.views, 1)
    faults = []
    for key in sorted(set(flow) ^ set(views)):
        faults.append(f"{key[0]} has slack in only one of the two runs")
    largest = 0.0
    for key in sorted(set(flow) & set(views)):
        for column, (left, right) in zip(("setup", "hold"), zip(flow[key], views[key])):
            if left == right:
                continue
            if "none" in (left, right):
                faults.append(f"{key[0]} {column}: {left} with the flow's SDC, {right} with the hand-off SDC")
                continue
            difference = abs(number(right, arguments.views) - number(left, arguments.flow))
            if math.isnan(difference):
                faults.append(f"{key[0]} {column}: {left} against {right}")
                continue
            largest = max(largest, difference)
            if difference > arguments.tolerance:
                faults.append(f"{key[0]} {column}: {left} ps with the flow's SDC, {right} ps with the hand-off SDC")
    for clock in ("core_clk", "ctrl_clk"):
        setup, hold = views.get((f"clock:{clock}",), ("none", "none"))
        print(f"sdc: {arguments.label}, {clock} worst setup {setup} ps, worst hold {hold} ps with the hand-off SDC")
    print(f"sdc: {arguments.label}, {len(views)} ports and clocks, largest difference {largest:.3f} ps "
          f"(at most {arguments.tolerance} ps)")
    for fault in faults[:20]:
        print(f"sdc: FAIL {fault}")
    if faults:
        print(f"sdc: {arguments.label}: {len(faults)} differences")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack", help="port slack with the hand-off SDC against the flow's SDC")
    slack.add_argument("--flow", required=True)
    slack.add_argument("--views", required=True)
    slack.add_argument("--tolerance", type=float, required=True, help="ps")
    slack.add_argument("--label", required=True)
    arguments = parser.parse_args()
    compare_slack(arguments)


if __name__ == "__main__":
    main()
