#!/usr/bin/env python3
# Hand-off constraint and model checks
import argparse
import csv
import math
import sys

GROUPS = ("s_sym_", "s_coef_", "m_out_", "s_axi_ and irq", "scan", "rst_n")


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


def group_of(port):
    if port.startswith(("s_axi_", "irq")):
        return "s_axi_ and irq"
    if port.startswith("scan_"):
        return "scan"
    for group in ("s_sym_", "s_coef_", "m_out_", "rst_n"):
        if port.startswith(group):
            return group
    sys.exit(f"handoff_compare: port {port} belongs to no group")


def compare_model(arguments):
    """The model's setup, hold and clock-to-output in the trial against the block's."""
    block = read_table(arguments.block, 4)
    model = read_table(arguments.model, 4)
    faults = []
    for key in sorted(set(block) - set(model)):
        faults.append(f"{' '.join(key)}: the block has a path, the model no arc")
    for key in sorted(set(model) - set(block)):
        faults.append(f"{' '.join(key)}: the model has an arc, the block no path")

    # Gather each group's worst figures and largest difference
    # Setup, hold and the late clock-to-output are worst at their largest,
    # the early clock-to-output at its smallest.
    worst = {}
    largest = {}
    for key in sorted(set(block) & set(model)):
        port, kind = key[0], key[1]
        block_value = number(block[key][0], arguments.block)
        model_value = number(model[key][0], arguments.model)
        group = group_of(port)
        pick = min if kind == "output_min" else max
        for side, value in (("block", block_value), ("model", model_value)):
            slot = (group, kind, side)
            worst[slot] = value if slot not in worst else pick(worst[slot], value)
        difference = abs(model_value - block_value)
        largest[group] = max(largest.get(group, 0.0), difference)
        if difference > arguments.tolerance:
            faults.append(f"{' '.join(key)}: {block_value:.2f} ps in the block, {model_value:.2f} ps in the model")

    # Write the table
    def cell(group, kind):
        if (group, kind, "block") not in worst:
            return "none"
        return f"{worst[(group, kind, 'block')]:.1f} / {worst[(group, kind, 'model')]:.1f}"

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - ports", "     - setup", "     - hold", "     - clock to output, late",
             "     - clock to output, early", "     - largest difference"]
    for group in GROUPS:
        if group not in largest:
            faults.append(f"group {group} has no figure")
            continue
        lines.append(f"   * - ``{group}``" if group != "s_axi_ and irq" else "   * - ``s_axi_`` and ``irq``")
        for kind in ("setup", "hold", "output_max", "output_min"):
            lines.append(f"     - {cell(group, kind)}")
        lines.append(f"     - {largest[group]:.2f}")
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for group in GROUPS:
        if group in largest:
            print(f"model: {arguments.label}, {group:14s} setup {cell(group, 'setup'):17s} "
                  f"hold {cell(group, 'hold'):17s} late {cell(group, 'output_max'):17s} "
                  f"early {cell(group, 'output_min'):17s} largest difference {largest[group]:.2f} ps")
    print(f"model: {arguments.label}, {len(set(block) & set(model))} figures compared, "
          f"largest difference {max(largest.values(), default=0.0):.2f} ps (at most {arguments.tolerance} ps)")
    print(f"model: wrote {arguments.table}")
    for fault in faults[:20]:
        print(f"model: FAIL {fault}")
    if faults:
        print(f"model: {arguments.label}: {len(faults)} faults")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack", help="port slack with the hand-off SDC against the flow's SDC")
    slack.add_argument("--flow", required=True)
    slack.add_argument("--views", required=True)
    slack.add_argument("--tolerance", type=float, required=True, help="ps")
    slack.add_argument("--label", required=True)
    model = commands.add_parser("model", help="the model's figures in the trial against the block's")
    model.add_argument("--block", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--tolerance", type=float, required=True, help="ps")
    model.add_argument("--label", required=True)
    model.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()
    if arguments.command == "slack":
        compare_slack(arguments)
    else:
        compare_model(arguments)


if __name__ == "__main__":
    main()
