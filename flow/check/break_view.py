#!/usr/bin/env python3
# Broken copies of hand-off views
import argparse
import re
import sys


def closing_brace(text, start):
    """Index just past the brace that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("break_view: unbalanced braces")


def drop_lef_pin(text, pin):
    """The LEF without the PIN block of one pin."""
    pattern = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.MULTILINE | re.DOTALL)
    broken, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"break_view: the LEF has {count} PIN blocks named {pin}")
    return broken


def drop_liberty_arc(text, pin, timing_type):
    """The Liberty without one timing group of one pin."""
    match = re.search(rf'^\s*pin\("{re.escape(pin)}"\)\s*\{{', text, re.MULTILINE)
    if match is None:
        sys.exit(f"break_view: the Liberty has no pin {pin}")
    pin_end = closing_brace(text, match.end() - 1)
    for group in re.finditer(r"^\s*timing\(\)\s*\{", text[match.end():pin_end], re.MULTILINE):
        start = match.end() + group.start()
        end = closing_brace(text, match.end() + group.end() - 1)
        if re.search(rf"timing_type : {timing_type};", text[start:end]):
            return text[:start] + text[end:]
    sys.exit(f"break_view: pin {pin} has no {timing_type} group")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="pnc.lef or a pnc_*.lib")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", help="remove this timing group of the pin from a Liberty")
    arguments = parser.parse_args()

    with open(arguments.view) as stream:
        text = stream.read()
    if arguments.timing_type:
        broken = drop_liberty_arc(text, arguments.pin, arguments.timing_type)
        what = f"the {arguments.timing_type} group of {arguments.pin}"
    else:
        broken = drop_lef_pin(text, arguments.pin)
        what = f"the pin {arguments.pin}"
    with open(arguments.out, "w") as stream:
        stream.write(broken)
    print(f"break_view: wrote {arguments.out}, {arguments.view} without {what}")


if __name__ == "__main__":
    main()
