import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_check"
sys.path.insert(0, str(CASES))

import make_layout  # noqa: E402


def run_check(folder, def_file=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file or folder / "isq.def"),
               "--config", str(folder / "config.mk"), "--netlist", str(folder / "isq.v"),
               "--chains", str(folder / "scan_chains.json"), "--spec", str(ROOT / "doc" / "interface.rst"),
               "--pending", str(folder / "pending")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return make_layout.write_case(tmp_path_factory.mktemp("good"))


def test_layout_on_target_passes(good):
    code, output = run_check(good)
    assert code == 0, output
    assert output.splitlines()[-1] == "FLOORPLAN CHECK PASS"


@pytest.mark.parametrize("defect, item, words", [
    ("payload_orientation", "payload", "outer column ['R0']"),
    ("chain_end", "scan", "chain 0 (u_core_reset.first_stage)"),
    ("pin_edge", "pins", "uop_valid[0] (east, not west)"),
    ("mixed_domain", "scan", "chain 14, chain 15"),
    ("keep_out", "keep-outs", "cells within 2.0 um of a macro"),
])
def test_defect_fails_its_item(tmp_path, defect, item, words):
    code, output = run_check(make_layout.write_case(tmp_path, defect))
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert code == 1, output
    assert len(failures) == 1, output
    assert failures[0].split()[1] == item and words in failures[0], output


def test_missing_section_fails(good):
    code, output = run_check(good, CASES / "no_pins.def")
    assert code == 2, output
    assert "no PINS section" in output
    assert output.splitlines()[-1] == "FLOORPLAN CHECK FAIL"


def test_pending_item_is_open(tmp_path):
    folder = make_layout.write_case(tmp_path, "pin_edge")
    (folder / "pending").write_text("floorplan.pins   uop_valid[0] waits for the pin placer\n")
    code, output = run_check(folder)
    assert code == 0, output
    assert any(line.startswith("OPEN  pins") for line in output.splitlines()), output


def test_pending_row_without_failure_fails(good):
    (good / "pending").write_text("floorplan.payload   nothing fails here\n")
    try:
        code, output = run_check(good)
    finally:
        (good / "pending").unlink()
    assert code == 1, output
    assert "floorplan.payload is listed as open" in output
