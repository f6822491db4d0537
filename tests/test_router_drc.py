import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "router_drc"


def run_check(report, summary):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "router_drc.py"),
                             str(CASES / report), str(CASES / summary)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_clean_layout_passes():
    code, output = run_check("clean.rpt", "clean.summary")
    assert code == 0, output
    assert output.splitlines()[-1] == "ROUTER DRC PASS"


def test_violations_fail_by_layer():
    code, output = run_check("straps.rpt", "straps.summary")
    assert code == 1, output
    assert "FAIL  M8   Metal Spacing: 1" in output
    assert "FAIL  M9   Metal Spacing: 1" in output
    assert "FAIL  M3   Short: 1" in output
    assert output.splitlines()[-1] == "ROUTER DRC FAIL"


@pytest.mark.parametrize("report, summary, words", [
    ("cut.rpt", "cut.summary", "not whole violations"),
    ("one.rpt", "straps.summary", "lists 1 violations, the database holds 3"),
    ("clean.rpt", "straps.summary", "lists 0 violations, the database holds 3"),
    ("one.rpt", "nocount.summary", "no marker count"),
    ("absent.rpt", "clean.summary", "absent.rpt"),
])
def test_unreadable_input_fails(report, summary, words):
    code, output = run_check(report, summary)
    assert code == 2, output
    assert words in output and output.splitlines()[-1] == "ROUTER DRC FAIL", output
