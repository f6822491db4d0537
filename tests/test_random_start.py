import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GATE = "    end else if (reset_seen) begin\n"


def run_check(work, *arguments):
    command = [sys.executable, str(ROOT / "tests" / "assertion" / "random_start.py"), "--work", str(work),
               *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert not failures(output), output
    assert output.splitlines()[-1] == "RANDOM START CHECK PASS"


# Checks that start at the first edge with the synchronized reset low, as they did before the
# gate, fire on the random state of seeds 3 and 5.
def test_ungated_checks_fail(tmp_path):
    copy = tmp_path / "design" / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    gates = 0
    for path in copy.glob("*.sv"):
        text = path.read_text()
        gates += text.count(GATE)
        path.write_text(text.replace(GATE, "    end else begin\n"))
    assert gates >= 6

    code, output = run_check(tmp_path / "work", "--rtl", copy.parent, "--seeds", 3, 5)
    assert code == 1, output
    assert any("+test=depend" in line for line in failures(output)), output
    assert output.splitlines()[-1] == "RANDOM START CHECK FAIL"


def test_missing_design_file_cannot_run(tmp_path):
    code, output = run_check(tmp_path / "work", "--rtl", tmp_path, "--seeds", 1)
    assert code == 2, output
    assert "no RTL file" in output
    assert output.splitlines()[-1] == "RANDOM START CHECK FAIL"
