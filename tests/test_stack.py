# Seven-layer stack tests
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
KIT = Path("/opt/orfs/flow/platforms/asap7")
KIT_LEF = KIT / "lef/asap7_tech_1x_201209.lef"
ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
KEPT_ROUTING = [f"M{n}" for n in range(1, 8)]


@pytest.fixture(scope="module")
def stack(tmp_path_factory):
    """The derived stack folder: STACK_DIR if given, else a fresh derivation."""
    if os.environ.get("STACK_DIR"):
        folder = Path(os.environ["STACK_DIR"])
    else:
        folder = tmp_path_factory.mktemp("kit")
        print(f"test_stack: deriving the stack into {folder}")
        subprocess.run([sys.executable, str(ROOT / "flow/kit/derive_stack.py"), "--out", str(folder)], check=True)
    return folder


@pytest.fixture(scope="module")
def lef(stack):
    """The technology LEF under test: STACK_LEF if given, else the derived one."""
    path = Path(os.environ.get("STACK_LEF") or stack / "asap7_tech_7m.lef")
    print(f"test_stack: checking {path}")
    return path


def blocks(path):
    """{(kind, name): text} of the LAYER, VIA and VIARULE blocks, and the layer names in order."""
    text = re.sub(r"#[^\n]*", "", path.read_text())
    found = {}
    order = []
    for match in re.finditer(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\2\b", text, re.M | re.S):
        found[(match.group(1), match.group(2))] = match.group(3)
        if match.group(1) == "LAYER":
            order.append(match.group(2))
    return found, order


def test_no_layer_above_m7(lef):
    _, order = blocks(lef)
    left = sorted(ABOVE_M7 & set(order))
    assert not left, f"{lef} still defines {left}"
    assert order[-1] == "M7", f"{lef} ends its stack with {order[-1]}, not M7"


def test_no_via_uses_removed_layers(lef):
    found, _ = blocks(lef)
    using = [f"{kind} {name}" for (kind, name), body in found.items()
             if kind != "LAYER" and set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)) & ABOVE_M7]
    assert not using, f"{lef} still has vias or via rules on removed layers: {using}"


def test_kept_definitions_equal_the_kit(lef):
    kit, _ = blocks(KIT_LEF)
    found, _ = blocks(lef)
    for key, body in kit.items():
        names = {key[1]} if key[0] == "LAYER" else set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        if names & ABOVE_M7:
            continue
        assert key in found, f"{lef} lost {key[0]} {key[1]}"
        assert found[key] == body, f"{lef} changed {key[0]} {key[1]}"


def test_database_has_seven_metals(lef, tmp_path):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on PATH"
    script = tmp_path / "layers.tcl"
    script.write_text(f"read_lef {lef}\n"
                      "foreach layer [[ord::get_db_tech] getLayers] {\n"
                      "  if {[$layer getType] eq \"ROUTING\"} { puts \"ROUTING [$layer getName]\" }\n"
                      "}\n")
    run = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(script)],
                         capture_output=True, text=True, timeout=120)
    assert run.returncode == 0, run.stderr
    routing = re.findall(r"^ROUTING (\S+)$", run.stdout, re.M)
    assert routing == KEPT_ROUTING, f"routing layers in the database: {routing}"


def test_tracks_stop_at_m7(stack):
    text = (stack / "make_tracks.tcl").read_text()
    layers = re.findall(r"^\s*make_tracks\s+(\S+)", text, re.M)
    assert set(layers) == set(KEPT_ROUTING), f"tracks are made on {sorted(set(layers))}"
    kit = (KIT / "openRoad/make_tracks.tcl").read_text()
    for line in kit.splitlines():
        if re.match(r"\s*make_tracks\s+M[1-7]\b", line):
            assert line in text, f"track line changed or lost: {line}"


def test_rc_keeps_the_kit_values(stack):
    text = (stack / "setRC.tcl").read_text()
    named = set(re.findall(r"-(?:layer|via)\s+(\S+)", text))
    assert not named & ABOVE_M7, f"RC settings name {sorted(named & ABOVE_M7)}"
    for line in (KIT / "setRC.tcl").read_text().splitlines():
        names = set(re.findall(r"-(?:layer|via)\s+(\S+)", line))
        if line.strip() and not names & ABOVE_M7:
            assert line in text, f"RC line changed or lost: {line}"


def test_extraction_rules_stop_at_m7(stack):
    text = (stack / "rcx_patterns.rules").read_text()
    assert re.search(r"^LayerCount 7$", text, re.M), "the extraction rules do not count 7 layers"
    metals = {int(number) for number in re.findall(r"\b(?:Metal|OVER|UNDER|DIAGUNDER)\s+(\d+)", text)}
    assert max(metals) == 7, f"the extraction rules name metals up to {max(metals)}"


def test_layer_map_stops_at_m7(stack):
    text = (stack / "asap7_7m.lyt").read_text()
    named = set(re.findall(r"'(\w+)(?:\.\w+)? : \d+/\d+'", text)) | set(re.findall(r"<symbols>(\w+)=", text))
    assert not named & ABOVE_M7, f"the layer map still names {sorted(named & ABOVE_M7)}"
