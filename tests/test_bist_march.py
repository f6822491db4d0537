import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tb" / "unit" / "isq_bist_march_tb.sv"
sys.path.insert(0, str(ROOT / "scripts"))

from simulation import SRAM_MODELS, design_files, simulate  # noqa: E402

PAYLOAD = [f"u_sched.g_queue[{q}].u_queue.u_issue.u_payload_{half}.u_macro" for q in range(4)
           for half in ("low", "high")]
CHECKPOINT = [f"u_front.u_checkpoints.g_sram[{c}].u_sram.u_macro" for c in range(4)]
RUNS = ["plain run", "run through an AXI4-Lite reset"]

# Changes that the BIST's own compare does not see, because the March data still reads back, so
# BIST_STATUS reports a pass and only the pins show them.
READ_ENABLE_ON = ("rtl/isq_sram_1r1w.sv", "assign macro_read_enable = bist.enable ? bist.read : read_enable;",
                  "assign macro_read_enable = bist.enable ? 1'b1 : read_enable;")
NO_DESCENDING = ("rtl/isq_bist.sv", "bist.address <= count ^ {SRAM_ADDR_W{descending}};",
                 "bist.address <= count;")


def run_bench(work, rtl=None):
    files = design_files()
    if rtl is not None:
        files = [rtl / path.name for path in files]
    log, code = simulate(work, files + SRAM_MODELS + [BENCH], "isq_bist_march_tb", timeout=600)
    return code, log


def doctored_rtl(folder, change):
    name, old, new = change
    copy = folder / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    path = folder / name
    text = path.read_text()
    assert text.count(old) == 1, f"{name} no longer holds the line to change"
    path.write_text(text.replace(old, new))
    return copy


def passing_macros(log, run):
    return re.findall(rf"^{re.escape(run)}: macro \d+ (\S+) took March C- from cycle \d+$", log, re.M)


def test_rtl_passes(tmp_path):
    code, log = run_bench(tmp_path)
    assert code == 0, log
    assert log.strip().splitlines()[-1] == "UNIT PASS isq_bist_march_tb", log
    for run in RUNS:
        assert f"{run}: 12 of 12 macros took March C- at their pins" in log, log
        assert passing_macros(log, run) == PAYLOAD + CHECKPOINT, log


# The payload wrapper reads on every BIST cycle, writes included.
def test_read_enable_during_writes_fails(tmp_path):
    code, log = run_bench(tmp_path / "work", doctored_rtl(tmp_path, READ_ENABLE_ON))
    assert code != 0, log
    assert "UNIT FAIL isq_bist_march_tb" in log, log
    assert "BIST_STATUS" not in log, log
    for run in RUNS:
        assert f"{run}: 4 of 12 macros took March C- at their pins" in log, log
        assert passing_macros(log, run) == CHECKPOINT, log
        for name in PAYLOAD:
            assert (f"{run}: {name} step 0 (element 0) has read enable 1 and write enable 1, expected a write alone"
                    in log), log


# The descending elements run upwards, which a fault-free memory passes.
def test_march_order_fails(tmp_path):
    code, log = run_bench(tmp_path / "work", doctored_rtl(tmp_path, NO_DESCENDING))
    assert code != 0, log
    assert "UNIT FAIL isq_bist_march_tb" in log, log
    assert "BIST_STATUS" not in log, log
    for run in RUNS:
        assert f"{run}: 0 of 12 macros took March C- at their pins" in log, log
        for name in PAYLOAD + CHECKPOINT:
            assert f"{run}: {name} step 160 (element 3) at address 0, out of March order" in log, log

