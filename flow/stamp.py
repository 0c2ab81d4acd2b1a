#!/usr/bin/env python3
# Content stamp for a flow stage
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--value", action="append", default=[], help="NAME=VALUE that the stage depends on")
    # Settings may stand between the inputs, as a stage's file lists give them
    args = parser.parse_intermixed_args()

    # Hash the inputs' contents and the settings
    digest = hashlib.sha256()
    for path in args.inputs:
        if not path.is_file():
            print(f"stamp: {path} is missing", file=sys.stderr)
            return 1
        digest.update(str(path).encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for value in sorted(args.value):
        digest.update(value.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash moves
    # make then reruns the stage only for a change of content, not of dates.
    if args.stamp.is_file() and args.stamp.read_text() == text:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(text)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
