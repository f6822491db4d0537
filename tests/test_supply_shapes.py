import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "supply_shapes"


def run_check(changed, base="base.def"):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "supply_shapes.py"),
                             "--lef", str(CASES / "tech.lef"), str(CASES / base), str(CASES / changed)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_same_layout_passes():
    code, output = run_check("base.def")
    assert code == 0, output
    assert "VDD  V5            3        3" in output
    assert output.splitlines()[-1] == "SUPPLY SHAPES PASS"


def test_top_grid_changes_pass():
    code, output = run_check("eco_top.def")
    assert code == 0, output
    assert "differs" not in output
    assert output.splitlines()[-1] == "SUPPLY SHAPES PASS"


def test_moved_m7_strap_fails():
    code, output = run_check("m7_moved.def")
    assert code == 1, output
    assert "VDD  M7            2        2  differs" in output
    assert "only in A: VDD M7 wire width 544 STRIPE ( 12000 500 ) ( 12000 19500 )" in output
    assert "only in B: VDD M7 wire width 544 STRIPE ( 12064 500 ) ( 12064 19500 )" in output
    assert output.splitlines()[-1] == "SUPPLY SHAPES FAIL"


def test_removed_m5_m6_via_fails():
    code, output = run_check("via56_removed.def")
    assert code == 1, output
    assert "VDD  V5            3        2  differs" in output
    assert "only in A: VDD V5 via via5_6_120_288_1_2_58_322 at ( 1000 15000 )" in output
    assert output.splitlines()[-1] == "SUPPLY SHAPES FAIL"


def test_via_with_same_name_and_new_geometry_fails():
    code, output = run_check("via_redefined.def")
    assert code == 1, output
    assert "enclosure 11 11 22 11" in output
    assert output.splitlines()[-1] == "SUPPLY SHAPES FAIL"


@pytest.mark.parametrize("changed, words", [
    ("no_vss.def", "no_vss.def: no special net VSS"),
    ("truncated.def", "truncated.def: no complete SPECIALNETS section"),
    ("garbled.def", "garbled.def:19: net VDD: cannot read near 'via6_7_544_288_4_7_78_78 NEW M7 5x4"),
    ("no_m4.def", "no_m4.def: net VSS has no shape on M4"),
    ("absent.def", "absent.def: No such file or directory"),
])
def test_unreadable_input_fails(changed, words):
    code, output = run_check(changed)
    assert code == 2, output
    assert words in output and output.splitlines()[-1] == "SUPPLY SHAPES FAIL", output


def test_either_side_is_read():
    code, output = run_check("base.def", base="no_vss.def")
    assert code == 2, output
    assert "no_vss.def: no special net VSS" in output
