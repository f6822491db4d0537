import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "reset_x_check"
sys.path.insert(0, str(CASES))

import make_design  # noqa: E402


def run_check(work, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "reset_x_check.py"), "--work", str(work), "--timeout", "300",
               *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert output.splitlines()[-1] == "RESET X CHECK PASS"


def test_clean_stub_passes(tmp_path):
    code, output = run_check(tmp_path / "work", "--files", make_design.write_case(tmp_path))
    assert code == 0, output


@pytest.mark.parametrize("defect, item, words", [
    ("unreset_bvalid", "s_axi_bvalid", "unknown in"),
    ("late_issue", "issue_valid[2]", "unknown in"),
])
def test_unknown_output_fails(tmp_path, defect, item, words):
    code, output = run_check(tmp_path / "work", "--files", make_design.write_case(tmp_path, defect))
    assert code == 1, output
    assert len(failures(output)) == 1, output
    assert failures(output)[0].split()[1] == item and words in failures(output)[0], output
    assert output.splitlines()[-1] == "RESET X CHECK FAIL"


# The same stubs read as a netlist, with the kit's cell models beside them.
@pytest.mark.parametrize("defect, verdict", [(None, 0), ("late_issue", 1)])
def test_netlist_option(tmp_path, defect, verdict):
    code, output = run_check(tmp_path / "work", "--netlist", make_design.write_case(tmp_path, defect))
    assert code == verdict, output
    assert output.splitlines()[0].startswith(f"design  the netlist {tmp_path}"), output


def test_missing_design_file_cannot_run(tmp_path):
    code, output = run_check(tmp_path, "--files", tmp_path / "absent.sv")
    assert code == 2, output
    assert "no design file" in output
