import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "views"
sys.path.insert(0, str(CASES))

import make_views  # noqa: E402

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
SLOW_LIBS = [LIB_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
FAST_LIBS = [LIB_DIR / "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", LIB_DIR / "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib"]


def run_check(folder, timer="sta"):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), "--dir", str(folder),
               "--spec", str(ROOT / "doc" / "interface.rst"), "--timer", timer,
               "--slow-libs", *map(str, SLOW_LIBS), "--fast-libs", *map(str, FAST_LIBS)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return make_views.write_case(tmp_path_factory.mktemp("good"))


def test_good_views_pass(good):
    code, output = run_check(good)
    assert code == 0, output
    assert not failures(output), output
    assert output.splitlines()[-1] == "VIEW CHECK PASS"


@pytest.mark.parametrize("defect, item, words", [
    ("missing_view", "files", "isq_shift.sdc"),
    ("lef_no_obs", "lef", "OBS on 0 layers"),
    ("lef_pin_edge", "lef", "uop_valid[0] (east, not west)"),
    ("lef_supply_use", "lef", "VSS: USE POWER"),
    ("lib_missing_pin", "lib slow", "1 ports missing: issue_valid[0]"),
    ("lib_fast_slow", "lib corners", "2 not faster at fast"),
    ("spef_missing_port", "spef fast", "1 missing: scan_en"),
    ("sdc_source", "sdc shift", "line 4: source"),
    ("sdc_missing_object", "sdc func", "pin 'retired_flop/CLK' not found"),
    ("sdc_slow_library", "sdc func", "read alone at fast"),
    ("gds_top", "gds", "top cells ['block']"),
])
def test_doctored_view_fails(tmp_path, defect, item, words):
    code, output = run_check(make_views.write_case(tmp_path, defect))
    assert code == 1, output
    assert output.splitlines()[-1] == "VIEW CHECK FAIL"
    assert any(line.split(None, 1)[1].startswith(item) and words in line for line in failures(output)), output


def test_check_without_timer_fails(good):
    code, output = run_check(good, timer=str(good / "no_timer"))
    assert code == 1, output
    assert "timer did not run" in output
