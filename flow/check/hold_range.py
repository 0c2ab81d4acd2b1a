#!/usr/bin/env python3
# Input hold range of a timing model
import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!\'$]+|[(){}:;,]')


class Group:
    """A Liberty group: its type, its arguments, its attributes and its groups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text):
    """Liberty tokens without comments and line continuations."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    """The library group of a Liberty text."""
    stream = tokens(text)
    position = 0

    def peek():
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        return stream[position]

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}' and found '{token}' at token {position}")
        position += 1
        return token

    def argument_list():
        arguments = []
        while peek() != ")":
            token = take()
            if token != ",":
                arguments.append(unquote(token))
        take(")")
        return arguments

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                # Simple attribute: name : value ;
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = unquote(" ".join(value))
                continue
            if following != "(":
                raise ValueError(f"expected ':' or '(' after '{name}', found '{following}'")
            arguments = argument_list()
            if peek() == "{":
                take("{")
                child = Group(name, arguments)
                group_body(child)
                group.groups.append(child)
            else:
                # Complex attribute: name(arguments);
                if peek() == ";":
                    take(";")
                group.attributes.setdefault(name, arguments)

    kind = take()
    take("(")
    arguments = argument_list()
    take("{")
    library = Group(kind, arguments)
    group_body(library)
    if library.kind != "library":
        raise ValueError(f"the top group is '{library.kind}', not a library")
    return library


def numbers(argument):
    return [float(value) for value in argument.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear lookup in one dimension, extrapolated past the ends as timers do."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


class Table:
    """A constraint table with its axes named by variable."""

    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        self.variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
        self.axes = []
        for number, _variable in enumerate(self.variables, 1):
            axis = group.attributes.get(f"index_{number}", template.get(f"index_{number}"))
            if axis is None:
                raise ValueError(f"a {group.kind} table of template {group.name()} has no index_{number}")
            self.axes.append(numbers(axis[0]))
        if "values" not in group.attributes:
            raise ValueError(f"a {group.kind} group has no values")
        rows = [numbers(row) for row in group.attributes["values"]]

        # Hold the values as rows of the first axis and columns of the second
        # A scalar table holds one value, a table of one axis one row.
        if len(self.variables) < 2:
            rows = [[value] for row in rows for value in row]
        shape = [len(axis) for axis in self.axes] or [1]
        columns = shape[1] if len(shape) > 1 else 1
        if len(rows) != shape[0] or any(len(row) != columns for row in rows):
            raise ValueError(f"a {group.kind} table of {len(rows)} rows does not match its axes {shape}")
        self.rows = rows

    def lookup(self, slews):
        """The table's value at the slews named by variable."""
        points = []
        for variable in self.variables:
            if variable not in slews:
                raise ValueError(f"no slew for the table variable {variable}")
            points.append(slews[variable])
        if not points:
            return self.rows[0][0]
        column = [interpolate(self.axes[1], row, points[1]) if len(points) > 1 else row[0] for row in self.rows]
        return interpolate(self.axes[0], column, points[0])


def read_templates(library):
    """Each table template's variables and axes, by name."""
    keys = ("variable_1", "variable_2", "index_1", "index_2")
    return {group.name(): {key: group.attributes[key] for key in keys if key in group.attributes}
            for group in library.children("lu_table_template")}


def hold_arcs(library):
    """(pin, clock, clock edge, data edge, table) for every hold check on an input pin."""
    templates = read_templates(library)
    arcs = []
    for cell in library.children("cell"):
        # A bit of a bus takes the bus's direction unless it names its own
        pins = [(pin, pin.attributes.get("direction")) for pin in cell.children("pin")]
        for bus in cell.children("bus"):
            pins += [(pin, pin.attributes.get("direction", bus.attributes.get("direction")))
                     for pin in bus.children("pin")]
        for pin, direction in pins:
            if direction != "input":
                continue
            for timing in pin.children("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind not in ("hold_rising", "hold_falling"):
                    continue
                clock_edge = "rise" if kind == "hold_rising" else "fall"
                for data_edge in ("rise", "fall"):
                    for table in timing.children(f"{data_edge}_constraint"):
                        arcs.append((pin.name(), timing.attributes.get("related_pin", ""), clock_edge, data_edge,
                                     Table(table, templates)))
    return arcs


def read_conditions(path):
    """Slews of the trial's conditions file: (port, min or max, rise or fall) to ps."""
    slews = {}
    pattern = re.compile(r"^set_input_transition\s+-(max|min)\s+-(rise|fall)\s+([-0-9.eE+]+)\s+"
                         r"\[get_ports\s+(?:\{([^}]+)\}|(\S+))\s*\]$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            delay, edge, value, braced, bare = match.groups()
            slews[(braced or bare, delay, edge)] = float(value)
    return slews


def read_figures(path):
    """The trial's hold figures of the model: (port, clock, data edge) to ps."""
    figures = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "hold":
                figures[(row["port"], row["clock"], row["edge"])] = float(row["ps"])
    return figures


def group_of(port):
    for prefix in ("s_sym_", "s_coef_", "m_out_", "s_axi_", "scan_", "rst_n"):
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="the block's Liberty model")
    parser.add_argument("--conditions", required=True,
                        help="the slews at the block's pins (the hand-off trial's conditions_VIEW.tcl)")
    parser.add_argument("--figures", help="the trial's figures of the model (model_VIEW.tsv), to compare with")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps of difference allowed against --figures")
    args = parser.parse_args()

    # Read the model and the slews
    print(f"hold_range: reading {args.model}")
    try:
        library = parse(Path(args.model).read_text())
        arcs = hold_arcs(library)
        slews = read_conditions(args.conditions)
        figures = read_figures(args.figures) if args.figures else None
    except (OSError, ValueError, KeyError) as error:
        print(f"hold_range: FAIL {error}")
        return 2
    print(f"hold_range: library {library.name()}, {len(arcs)} hold tables on "
          f"{len({arc[0] for arc in arcs})} input pins, slews of {len({key[0] for key in slews})} pins")
    if not arcs:
        print(f"hold_range: FAIL {args.model} has no hold check on an input pin")
        return 1

    # Look up each hold time at the pin's slews
    # A hold check pairs the early data edge with the late clock edge, so the
    # data pin takes its min slew and the clock pin its max slew.
    faults = []
    holds = {}
    for pin, clock, clock_edge, data_edge, table in arcs:
        data_slew = slews.get((pin, "min", data_edge))
        clock_slew = slews.get((clock, "max", clock_edge))
        if data_slew is None or clock_slew is None:
            faults.append(f"no slew for {pin if data_slew is None else clock} in {args.conditions}")
            continue
        try:
            value = table.lookup({"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew})
        except ValueError as error:
            faults.append(f"{pin} {data_edge}: {error}")
            continue
        key = (pin, clock, data_edge)
        holds[key] = max(value, holds.get(key, value))

    # Find the checked pins that lack a hold check
    # The trial writes slews only for the clocks and the pins that the model
    # checks, so every other pin there must have a hold table.
    clocks = {arc[1] for arc in arcs}
    for pin in sorted({key[0] for key in slews} - clocks - {arc[0] for arc in arcs}):
        faults.append(f"{pin} has slews in {args.conditions} but no hold check in the model")

    # Compare with the trial's own figures
    if figures is not None:
        worst = 0.0
        for key in sorted(set(holds) | set(figures)):
            if key not in holds or key not in figures:
                faults.append(f"{key[0]} {key[2]} to {key[1]}: only in "
                              + ("the trial's figures" if key in figures else "the model"))
                continue
            worst = max(worst, abs(holds[key] - figures[key]))
            if abs(holds[key] - figures[key]) > args.tolerance:
                faults.append(f"{key[0]} {key[2]} to {key[1]}: {holds[key]:.3f} ps here, "
                              f"{figures[key]:.3f} ps in {args.figures}")
        print(f"hold_range: {len(figures)} figures of the trial compared, largest difference {worst:.3f} ps "
              f"(at most {args.tolerance} ps)")

    # Report the range by clock and by port group
    for clock in sorted({key[1] for key in holds}):
        values = [value for key, value in holds.items() if key[1] == clock]
        print(f"hold_range: {clock}, {len(values)} checks, {min(values):.1f} to {max(values):.1f} ps")
    for group in sorted({group_of(key[0]) for key in holds}):
        values = [value for key, value in holds.items() if group_of(key[0]) == group]
        print(f"hold_range: {group}, {min(values):.1f} to {max(values):.1f} ps")
    for fault in faults[:10]:
        print(f"hold_range: FAIL {fault}")
    if len(faults) > 10:
        print(f"hold_range: FAIL and {len(faults) - 10} more")
    if faults or not holds:
        return 1
    low = min(holds, key=holds.get)
    high = max(holds, key=holds.get)
    print(f"hold_range: {library.name()} input hold {holds[low]:.1f} ps ({low[0]} {low[2]}) to "
          f"{holds[high]:.1f} ps ({high[0]} {high[2]}) after the clock at the block's pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
