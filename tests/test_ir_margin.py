import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "ir_margin"


def run_check(report):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_margin.py"), str(report)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_drops_within_the_margin_pass():
    code, output = run_check(CASES / "within.json")
    assert code == 0, output
    assert "PASS  VSS            12.10 mV at the signed-off power, 15.12 mV at 1.25 times (at most 19)" in output
    assert output.splitlines()[-1] == "IR MARGIN PASS"


def test_one_rail_over_fails():
    code, output = run_check(CASES / "over.json")
    assert code == 1, output
    assert [line.split()[1] for line in output.splitlines() if line.startswith("FAIL")] == ["VSS"], output
    assert "19.38 mV at 1.25 times" in output


def test_figure_stands_in_for_the_rails():
    code, output = run_check(CASES / "figure_only.json")
    assert code == 0, output
    assert "17.50 mV at 1.25 times" in output


@pytest.mark.parametrize("report, words", [
    ("no_ir.json", "has no ir check"),
    ("unmeasured.json", "gives no drop in mV"),
    ("absent.json", "no sign-off report"),
])
def test_missing_figure_fails(report, words):
    code, output = run_check(CASES / report)
    assert code == 2, output
    assert words in output and output.splitlines()[-1] == "IR MARGIN FAIL", output
