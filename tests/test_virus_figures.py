import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLACED_NETLIST = ROOT / "build" / "flow" / "isq_placed.v"
sys.path.insert(0, str(CASES / "virus_figures"))
sys.path.insert(0, str(ROOT / "tests"))

import make_case  # noqa: E402
from isq_stub import write_stub  # noqa: E402


def run_check(work, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "virus_figures.py"), "--work", str(work), "--timeout", "600",
               *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def figures(output):
    return {name: float(value) for name, value in re.findall(r"^FIGURE virus_(\w+) (\S+)$", output, re.M)}


def failures(output):
    return [line[6:20].strip() for line in output.splitlines() if line.startswith("FAIL")]


def test_committed_workload_passes_on_rtl(tmp_path):
    code, output = run_check(tmp_path, "--rtl")
    assert code == 0, output
    assert output.splitlines()[-1] == "VIRUS FIGURES PASS"
    values = figures(output)
    assert len(values) == 10, output
    assert values["issues"] == 4.0 and values["load_wakeups"] == 2.0 and values["checkpoint_writes"] == 1.0, output


# The committed case files must be what the generator writes.
def test_committed_workload_is_generated(tmp_path):
    make_case.write_case(tmp_path)
    for path in tmp_path.glob("workload.*.hex"):
        assert path.read_text() == (CASES / path.name).read_text(), path.name


# An idle cycle before every group halves the traffic, so every figure but the crossing bus falls short.
def test_idle_cycles_fail(tmp_path):
    code, output = run_check(tmp_path / "work", "--rtl", "--cases", make_case.write_case(tmp_path / "idle", gap=1))
    assert code == 1, output
    assert set(failures(output)) == {"queue 0", "queue 1", "queue 2", "queue 3", "issues", "load wakeups",
                                     "checkpoints", "tag lines", "tag bits"}, output
    assert 1.9 < figures(output)["issues"] < 2.1, output
    assert output.splitlines()[-1] == "VIRUS FIGURES FAIL"


def test_missing_case_cannot_run(tmp_path):
    code, output = run_check(tmp_path / "work", "--rtl", "--cases", tmp_path)
    assert code == 2, output
    assert "no workload case file" in output and output.splitlines()[-1] == "VIRUS FIGURES FAIL"


def test_netlist_without_probes_cannot_run(tmp_path):
    netlist = write_stub(tmp_path / "isq.v", "")
    code, output = run_check(tmp_path / "work", netlist)
    assert code == 2, output
    assert "0 flops of queue_valid found, 32 expected" in output, output


# A bench that does not finish gives no steady window.
def test_truncated_case_cannot_run(tmp_path):
    folder = tmp_path / "short"
    folder.mkdir()
    for path in CASES.glob("workload.*.hex"):
        shutil.copyfile(path, folder / path.name)
    groups = (folder / "workload.groups.hex").read_text().splitlines()
    (folder / "workload.groups.hex").write_text("\n".join(groups[:50]) + "\n")
    code, output = run_check(tmp_path / "work", "--rtl", "--cases", folder)
    assert code == 2, output
    assert output.splitlines()[-1] == "VIRUS FIGURES FAIL"


# Runs after make place in CI. Without the placed netlist the test fails rather than skips.
def test_placed_netlist(tmp_path):
    assert PLACED_NETLIST.is_file(), "no placed netlist; make place writes it"
    code, output = run_check(tmp_path, PLACED_NETLIST)
    assert code == 0, output
