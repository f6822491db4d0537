import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cell_counts"
sys.path.insert(0, str(CASES))

import make_def  # noqa: E402


def run_check(def_file):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "cell_counts.py"), str(def_file)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_counts_leave_out_taps_fill_and_decap(tmp_path):
    code, output = run_check(make_def.write_case(tmp_path))
    assert code == 0, output
    assert "101 instances (cells 100, macros 1; 44 taps, fill and decap left out), 0.002 of the 56,000" in output
    assert "SLVT 10.0%" in output, output
    assert output.splitlines()[-1] == "CELL COUNTS PASS"


def test_slvt_share_at_the_limit_fails(tmp_path):
    code, output = run_check(make_def.write_case(tmp_path, slvt=32, rvt=60, lvt=8))
    assert code == 1, output
    assert "FAIL  slvt share     32.0% of 100 cells" in output, output
    assert output.splitlines()[-1] == "CELL COUNTS FAIL"


@pytest.mark.parametrize("defect, words", [
    ("no_components", "no COMPONENTS section"),
    ("count_mismatch", "announced"),
    ("unknown_master", "masters in no LEF: NOSUCHCELL_ASAP7_75t_R"),
])
def test_unreadable_layout_cannot_count(tmp_path, defect, words):
    code, output = run_check(make_def.write_case(tmp_path, defect=defect))
    assert code == 2, output
    assert words in output, output
    assert output.splitlines()[-1] == "CELL COUNTS FAIL"


def test_missing_layout_cannot_count(tmp_path):
    code, output = run_check(tmp_path / "absent.def")
    assert code == 2, output
    assert "no DEF" in output
