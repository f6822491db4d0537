import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "bist_simulation"
PLACED_NETLIST = ROOT / "build" / "flow" / "isq_placed.v"
STUCK_MODELS = [CASES / "fakeram_32x46_stuck.v", CASES / "fakeregfile_32x46_stuck.v"]
STUCK_CHECKPOINT = [CASES / "fakeram_32x46_stuck.v", ROOT / "sim" / "fakeregfile_32x46.v"]
sys.path.insert(0, str(ROOT / "tests"))

from isq_stub import write_stub  # noqa: E402

MACROS = [f"u_sched.g_queue[{q}].u_queue.u_issue.u_payload_{half}.u_macro"
          for q in range(4) for half in ("low", "high")]
MACROS += [f"u_front.u_checkpoints.g_sram[{c}].u_sram.u_macro" for c in range(4)]


def run_check(work, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / "bist_simulation.py"), "--work", str(work), "--timeout", "300",
               *[str(argument) for argument in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path, "--rtl")
    assert code == 0, output
    assert output.splitlines()[-1] == "BIST SIMULATION PASS"
    for index, name in enumerate(MACROS):
        assert f"PASS  {'macro ' + str(index):14s} {name}: 160 writes and 160 reads" in output, output


def test_stuck_bit_fails_on_rtl(tmp_path):
    code, output = run_check(tmp_path, "--rtl", "--sram-models", *STUCK_CHECKPOINT)
    assert code == 1, output
    assert "FAIL  result         fail 1, failing macros: 8, 9, 10, 11" in output, output


# A stuck bit in one macro fails that macro alone.
@pytest.mark.parametrize("index", range(len(MACROS)))
def test_one_stuck_macro_fails_alone_on_rtl(tmp_path, index):
    code, output = run_check(tmp_path, "--rtl", "--sram-models", *STUCK_MODELS,
                             "--plusarg", f"+stuck_macro={MACROS[index]}")
    assert code == 1, output
    assert [line.split()[2] for line in failures(output) if line.startswith("FAIL  macro")] == [str(index)], output
    assert f"failing macros: {index}" in output, output


# Runs after make place in CI. Without the placed netlist the test fails rather than skips.
@pytest.mark.parametrize("models, plusargs, verdict", [
    (None, [], 0),
    (STUCK_CHECKPOINT, [], 1),
    (STUCK_MODELS, ["--plusarg", "+stuck_macro=" + MACROS[5]], 1),
])
def test_placed_netlist(tmp_path, models, plusargs, verdict):
    assert PLACED_NETLIST.is_file(), "no placed netlist; make place writes it"
    code, output = run_check(tmp_path, PLACED_NETLIST, *(["--sram-models", *models] if models else []), *plusargs)
    assert code == verdict, output
    if plusargs:
        assert [line.split()[2] for line in failures(output) if line.startswith("FAIL  macro")] == ["5"], output


def test_missing_model_cannot_run(tmp_path):
    code, output = run_check(tmp_path, "--rtl", "--sram-models", tmp_path / "absent.v")
    assert code == 2, output
    assert "no SRAM model" in output


def test_netlist_without_macros_cannot_run(tmp_path):
    netlist = write_stub(tmp_path / "isq.v", "")
    code, output = run_check(tmp_path / "work", netlist)
    assert code == 2, output
    assert f"no fakeregfile_32x46 instance named {MACROS[0]}" in output, output
