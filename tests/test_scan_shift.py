import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "scan_shift"
sys.path.insert(0, str(CASES))

import make_netlist  # noqa: E402


def run_check(folder, netlist=None, pattern=40, extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), str(netlist or folder / "isq.v"),
               "--chains", str(folder / "scan_chains.json"), "--pattern", str(pattern), "--work", str(folder / "work"),
               "--timeout", "300", *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


def test_good_chains_pass(tmp_path):
    code, output = run_check(make_netlist.write_case(tmp_path))
    assert code == 0, output
    assert output.splitlines()[-1] == "SCAN SHIFT PASS"
    assert len([line for line in output.splitlines() if line.startswith("PASS  chain ")]) == 16, output
    assert "pattern lead-in 001100 on every chain" in output, output
    assert all(re.search(r", [1-9]\d* rising and [1-9]\d* falling$", line)
               for line in output.splitlines() if line.startswith("PASS  chain ")), output


# Every compared bit comes from a lead-in of zeros, so no transition reaches any scan output.
def test_stream_without_transitions_fails(tmp_path):
    code, output = run_check(make_netlist.write_case(tmp_path), pattern=4, extra=["--lead-in", "00000000"])
    assert code == 1, output
    assert len(failures(output)) == 16, output
    assert all("0 rising and 0 falling (no rising transition passed the chain)" in line for line in failures(output))
    assert output.splitlines()[-1] == "SCAN SHIFT FAIL"


def test_lead_in_must_be_bits(tmp_path):
    code, output = run_check(make_netlist.write_case(tmp_path), extra=["--lead-in", "0x11"])
    assert code == 2, output
    assert "is not a string of 0 and 1" in output


@pytest.mark.parametrize("defect, item, words", [
    ("broken_link", "chain 5", "wrong, the first in cycle"),
    ("long_entry", "chain 3", "7 stages"),
    ("missing_chain", "chains", "missing 9"),
])
def test_defect_fails_its_item(tmp_path, defect, item, words):
    code, output = run_check(make_netlist.write_case(tmp_path, defect))
    assert code == 1, output
    assert len(failures(output)) == 1, output
    assert failures(output)[0][6:].startswith(item) and words in failures(output)[0], output
    assert output.splitlines()[-1] == "SCAN SHIFT FAIL"


def test_polarity_is_checked(tmp_path):
    code, output = run_check(make_netlist.write_case(tmp_path, "true_outputs"))
    assert code == 1, output
    odd = {f"chain {index}" for index in range(16) if make_netlist.chain_length(index) % 2}
    assert {line[6:].split("  ")[0].strip() for line in failures(output)} == odd, output


def test_missing_netlist_cannot_run(tmp_path):
    folder = make_netlist.write_case(tmp_path)
    code, output = run_check(folder, folder / "absent.v")
    assert code == 2, output
    assert "no netlist" in output and output.splitlines()[-1] == "SCAN SHIFT FAIL"
