#!/usr/bin/env python3
# DEF and LEF reading for the spare-cell stage and its check
#
# Positions stay in DEF units (integers), so that site and row arithmetic
# is exact. Every line of a section that is read must parse: an unknown
# line stops the reader rather than being skipped.
import re
from dataclasses import dataclass
from pathlib import Path
from typing import Optional


class DefError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    status: Optional[str]
    x: Optional[int]
    y: Optional[int]
    orient: Optional[str]


@dataclass
class Row:
    name: str
    site: str
    x: int
    y: int
    orient: str
    count: int
    step: int

    @property
    def x_end(self):
        return self.x + self.count * self.step


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.net_uses = {}


USE = re.compile(r"\+ USE (\w+)")
COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
    r"(?: \+ REGION \S+)?\s*;?\s*$")
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;")
NET_START = re.compile(r"^\s*- (\S+)(.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    """DEF escapes brackets and dots in instance names; the netlist does not."""
    return name.replace("\\", "")


def read_def(path, nets=True):
    """Units, die, rows, components and (optionally) each net's connections."""
    design = Design()
    section = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    design.die = tuple(values[:4])
                elif words[0] == "ROW":
                    match = ROW.match(line)
                    if not match:
                        raise DefError(f"{path}:{number}: unparsed row: {line.strip()}")
                    name, site, x, y, orient, count, step = match.groups()
                    design.rows.append(Row(name, site, int(x), int(y), orient, int(count), int(step)))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and nets:
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            # A statement runs from its '-' to its ';'
            statement = statement + " " + line.strip() if statement else line.rstrip("\n")
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed component: {text.strip()}")
                name, master, status, x, y, orient = match.groups()
                design.components[unescape(name)] = Component(
                    unescape(name), master, status, int(x) if x else None, int(y) if y else None, orient)
            elif section == "NETS":
                match = NET_START.match(text)
                if not match:
                    raise DefError(f"{path}:{number}: unparsed net: {text.strip()}")
                # Connections come before the first '+' (routing and use)
                head = match.group(2).split(" + ")[0]
                design.nets[unescape(match.group(1))] = [
                    (unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
                use = USE.search(match.group(2))
                design.net_uses[unescape(match.group(1))] = use.group(1) if use else "SIGNAL"
    if design.units is None or design.die is None:
        raise DefError(f"{path} lacks UNITS or DIEAREA")
    if not design.rows or not design.components:
        raise DefError(f"{path} has no rows or no components")
    return design


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    """Each macro's size in microns and its signal pins' directions."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        use = None
        direction = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, use, direction = words[1], "SIGNAL", None
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    master.pins[pin] = direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters
