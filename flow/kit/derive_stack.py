#!/usr/bin/env python3
# Seven-layer ASAP7 stack
import argparse
import re
import sys
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7")

# V9 and Pad go too: with M8 and M9 gone, V9 would become a cut from M7 to Pad.
REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_METAL = 7


def lef_blocks(text):
    """Split a LEF into (kind, name, text) pieces; loose text between blocks has kind None."""
    pattern = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n.*?^END\s+\2\s*\n", re.M | re.S)
    pieces = []
    at = 0
    for match in pattern.finditer(text):
        pieces.append((None, None, text[at:match.start()]))
        pieces.append((match.group(1), match.group(2), match.group(0)))
        at = match.end()
    pieces.append((None, None, text[at:]))
    return pieces


def layers_named(block):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", block, re.M))


def derive_lef(text):
    kept = []
    dropped = []
    for kind, name, block in lef_blocks(text):
        if kind == "LAYER" and name in REMOVED:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE") and layers_named(block) & set(REMOVED):
            dropped.append(f"{kind} {name}")
            continue
        kept.append(block)
    return "".join(kept), dropped


def derive_tracks(text):
    lines = [line for line in text.splitlines(keepends=True)
             if not re.match(rf"\s*make_tracks\s+({'|'.join(REMOVED)})\b", line)]
    return "".join(lines)


def derive_rc(text):
    lines = [line for line in text.splitlines(keepends=True)
             if not re.search(rf"-(layer|via)\s+({'|'.join(REMOVED)})\b", line)]
    return "".join(lines)


def above_top(header):
    """True where an extraction-rule section names a metal above M7."""
    numbers = [int(number) for number in re.findall(r"\b(?:Metal|OVER|UNDER|DIAGUNDER)\s+(\d+)", header)]
    return any(number > TOP_METAL for number in numbers)


def derive_rcx(text):
    # Sections are paragraphs that start with "Metal N ..."; drop those that name a metal above M7.
    paragraphs = re.split(r"(\n\s*\n)", text)
    kept = []
    for index in range(0, len(paragraphs), 2):
        paragraph = paragraphs[index]
        separator = paragraphs[index + 1] if index + 1 < len(paragraphs) else ""
        header = paragraph.lstrip("\n").split("\n", 1)[0]
        if header.startswith("Metal ") and above_top(header):
            continue
        kept.append(paragraph + separator)
    result = "".join(kept)
    return re.sub(r"^LayerCount\s+\d+", f"LayerCount {TOP_METAL}", result, count=1, flags=re.M)


def derive_lyt(text, tech_lef):
    names = "|".join(REMOVED)
    text = re.sub(rf"'({names})(\.[A-Z]+)? : \d+/\d+';?", "", text)
    text = text.replace(";')", "')")
    text = re.sub(rf"\s*<connection>[^<]*\b({names})\b[^<]*</connection>", "", text)
    text = re.sub(rf"\s*<symbols>({names})=[^<]*</symbols>", "", text)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", f"<lef-files>{tech_lef}</lef-files>", text)
    return re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{KIT / 'KLayout'}/</base-path>", text)


def write(path, text):
    path.write_text(text)
    print(f"stack: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=KIT)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.absolute()

    # Derive the technology LEF
    lef, dropped = derive_lef((args.kit / "lef/asap7_tech_1x_201209.lef").read_text())
    tech_lef = out / "asap7_tech_7m.lef"
    write(tech_lef, lef)
    print(f"stack: removed {len(dropped)} definitions: {', '.join(dropped)}")

    # Derive tracks, layer RC and extraction rules
    write(out / "make_tracks.tcl", derive_tracks((args.kit / "openRoad/make_tracks.tcl").read_text()))
    write(out / "setRC.tcl", derive_rc((args.kit / "setRC.tcl").read_text()))
    write(out / "rcx_patterns.rules", derive_rcx((args.kit / "rcx_patterns.rules").read_text()))

    # Derive the GDS layer map
    write(out / "asap7_7m.lyt", derive_lyt((args.kit / "KLayout/asap7.lyt").read_text(), tech_lef))
    return 0


if __name__ == "__main__":
    sys.exit(main())
