import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bist_simulation"
PLACED_NETLIST = ROOT / "build" / "flow" / "isq_placed.v"
STUCK_CHECKPOINT = [CASES / "fakeram_32x46_stuck.v", ROOT / "sim" / "fakeregfile_32x46.v"]


def run_check(work, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "bist_simulation.py"), "--work", str(work), "--timeout", "300",
               *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path, "--rtl")
    assert code == 0, output
    assert output.splitlines()[-1] == "BIST SIMULATION PASS"


def test_stuck_bit_fails_on_rtl(tmp_path):
    code, output = run_check(tmp_path, "--rtl", "--sram-models", *STUCK_CHECKPOINT)
    assert code == 1, output
    assert "FAIL  result         fail 1, failing macros: checkpoint 0, checkpoint 1, checkpoint 2, checkpoint 3" \
        in output, output


# Runs after make place in CI. Without the placed netlist the test fails rather than skips.
@pytest.mark.parametrize("models, verdict", [(None, 0), (STUCK_CHECKPOINT, 1)])
def test_placed_netlist(tmp_path, models, verdict):
    assert PLACED_NETLIST.is_file(), "no placed netlist; make place writes it"
    code, output = run_check(tmp_path, PLACED_NETLIST, *(["--sram-models", *models] if models else []))
    assert code == verdict, output


def test_missing_model_cannot_run(tmp_path):
    code, output = run_check(tmp_path, "--rtl", "--sram-models", tmp_path / "absent.v")
    assert code == 2, output
    assert "no SRAM model" in output
