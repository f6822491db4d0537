import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_cones"


def run_cones(folder, new="new.v", new_registers=("u_axi.*",), extra=()):
    command = [sys.executable, str(ROOT / "scripts" / "eco_cones.py"), "--top", "top",
               "--base", str(CASES / "base.v"), "--new", str(new), "--database", str(CASES / "database.v"),
               "--libs", str(CASES / "cells.lib"), "--macro-libs", str(CASES / "macro.lib"),
               "--chains", str(CASES / "scan_chains.json"), "--new-registers", *new_registers,
               "--plan", str(folder / "plan.json"), "--edit", str(folder / "edit.tcl"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_changed_cones_are_copied_and_the_rest_reused(tmp_path):
    code, output = run_cones(tmp_path, CASES / "new.v")
    assert code == 0, output
    plan = json.loads((tmp_path / "plan.json").read_text())

    # The first register's D, the output y and the new register change; the second
    # register and the macro inputs keep their cones under new gate names.
    assert plan["changed_endpoints"] == 3
    assert plan["same_endpoints"]["shape"] == 7
    assert sorted(cell["master"] for cell in plan["cells"]) == [
        "AND2x2_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"]
    assert all(cell["name"].startswith("eco1_") for cell in plan["cells"])
    assert all(net.startswith("eco1_") for net in plan["nets"])

    # The new register is the scan twin on the clock gate, and the output is driven
    # through the layout's own port buffer.
    [flop] = plan["new_registers"]
    assert flop["name"] == "u_axi.count$_DFF_P_"
    assert flop["master"] == "SDFHx1_ASAP7_75t_R"
    assert flop["clock"] == {"gate": "u_gate.u_icg"}
    assert flop["scan_clock"] == "clk"
    pins = {(item["cell"], item["pin"]): item["was"] for item in plan["reconnections"]}
    assert pins == {("output1", "A"): "net1", ("u_core.first[0]$_DFF_P_", "D"): "net2"}
    assert {item["net"] for item in plan["reused_nets"]} == {"_05_", "a", "b", "c"}

    edit = (tmp_path / "edit.tcl").read_text()
    assert "eco_move [eco_pin {u_core.first\\[0\\]$_DFF_P_} D] $eco_net(eco1__101_)" in edit
    assert "[eco_master SDFHx1_ASAP7_75t_R] {u_axi.count$_DFF_P_}" in edit


def test_unknown_cell_fails(tmp_path):
    bad = tmp_path / "new.v"
    bad.write_text((CASES / "new.v").read_text().replace("OR2x2_ASAP7_75t_R _120_", "NOSUCHCELL_ASAP7_75t_R _120_"))
    code, output = run_cones(tmp_path, bad)
    assert code != 0
    assert "cell NOSUCHCELL_ASAP7_75t_R of _120_ is in no Liberty file" in output
    assert not (tmp_path / "plan.json").exists()


def test_register_that_the_patch_does_not_add_fails(tmp_path):
    code, output = run_cones(tmp_path, CASES / "new.v", new_registers=("u_core.*",))
    assert code != 0
    assert "register u_axi.count$_DFF_P_ of N1 is missing from N0 and is not new in the patch" in output


def test_declared_same_endpoint_keeps_its_cone(tmp_path):
    code, output = run_cones(tmp_path, CASES / "new.v", extra=("--same", "u_core.*"))
    assert code == 0, output
    plan = json.loads((tmp_path / "plan.json").read_text())
    assert plan["declared_same"] == ["register u_core.first[0] D"]
    assert plan["changed_endpoints"] == 2
    assert {item["cell"] for item in plan["reconnections"]} == {"output1"}
    assert "1 taken as the same by --same" in output


def test_scope_wins_over_same(tmp_path):
    code, output = run_cones(tmp_path, CASES / "new.v", extra=("--same", "u_core.*", "--scope", "u_core.*"))
    assert code == 0, output
    plan = json.loads((tmp_path / "plan.json").read_text())
    assert plan["declared_same"] == []
    assert plan["changed_endpoints"] == 3
