import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan_check"
sys.path.insert(0, str(CASES))

import make_layout  # noqa: E402


def run_check(folder, def_file=None, options=()):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(def_file or folder / "isq.def"),
               "--config", str(folder / "config.mk"), "--netlist", str(folder / "isq.v"),
               "--chains", str(folder / "scan_chains.json"), "--spec", str(ROOT / "doc" / "interface.rst"),
               "--pending", str(folder / "pending"), *options]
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


# DENSE OUTLINE
# The generator's core keeps its width on 389 rows instead of 444, as the dense
# derivative keeps release 1.2's width on fewer rows.
DENSE_ROWS = 389
DENSE_CORE = ["--core", "179.82", "105.03"]
DENSE_TARGET = ["--utilization", "53.6"]


def failed_items(output):
    return [line.split()[1] for line in output.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def dense(tmp_path_factory):
    return make_layout.write_case(tmp_path_factory.mktemp("dense"), rows=DENSE_ROWS)


def test_dense_outline_passes_with_its_own_targets(dense):
    code, output = run_check(dense, options=DENSE_CORE + DENSE_TARGET)
    assert code == 0, output
    assert "die 183.060 x 107.190 um, 19622.2 um2" in output, output
    rows = [line for line in output.splitlines() if line.startswith("PASS  rows")]
    assert len(rows) == 1 and rows[0].endswith(" um2 of rows"), output
    assert float(rows[0].split(", ")[-1].split()[0]) < 179.82 * 105.03, output
    assert output.splitlines()[-1] == "FLOORPLAN CHECK PASS"


def test_dense_outline_fails_release_targets(dense):
    code, output = run_check(dense)
    assert code == 1, output
    assert failed_items(output) == ["outline", "outline", "utilization"], output
    assert "3:2 within 1%" in output


@pytest.mark.parametrize("options, item, words", [
    (["--core", "179.82", "105.30"] + DENSE_TARGET, "outline", "core 179.820 x 105.030 um (exactly 179.82 x 105.3)"),
    (DENSE_CORE + ["--utilization", "51.5"], "utilization", "target 51.5 +/- 1"),
    (DENSE_CORE + DENSE_TARGET + ["--rows-max", "55"], "rows", "(at most 55)"),
])
def test_dense_target_missed_fails(dense, options, item, words):
    code, output = run_check(dense, options=options)
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    assert code == 1, output
    assert len(failures) == 1 and failures[0].split()[1] == item and words in failures[0], output


def test_die_margin_fails(dense, tmp_path):
    text = (dense / "isq.def").read_text()
    wide = tmp_path / "isq.def"
    wide.write_text(text.replace("DIEAREA ( 0 0 ) ( 183060 107190 )", "DIEAREA ( 0 0 ) ( 183114 107190 )", 1))
    code, output = run_check(dense, wide, DENSE_CORE + DENSE_TARGET)
    assert code == 1, output
    assert failed_items(output) == ["outline"] and "margins 1.620 and 1.674 west and east" in output, output


def test_unreadable_row_fails(good, tmp_path):
    text = (good / "isq.def").read_text()
    broken = tmp_path / "isq.def"
    broken.write_text(text.replace("N DO 3330 BY 1 STEP 54 0 ;", "N DO 3330 STEP 54 0 ;", 1))
    code, output = run_check(good, broken)
    assert code == 2, output
    assert "unreadable row 'ROW ROW_0 asap7sc7p5t 1620 1080 N DO 3330 STEP 54 0 ;'" in output, output
    assert output.splitlines()[-1] == "FLOORPLAN CHECK FAIL"


def test_variant_config_reads_its_base_and_fails_on_a_missing_include(good, tmp_path):
    variant = tmp_path / "variant.mk"
    variant.write_text(f"include {good}/config.mk\n")
    code, output = run_check(good, options=["--config", str(variant)])
    assert code == 0, output

    relative = good / "config_variant.mk"
    relative.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))config.mk\n")
    code, output = run_check(good, options=["--config", str(relative)])
    assert code == 0, output

    missing = tmp_path / "missing.mk"
    missing.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))no_such.mk\n")
    code, output = run_check(good, options=["--config", str(missing)])
    assert code == 2, output
    assert "no_such.mk does not exist" in output
