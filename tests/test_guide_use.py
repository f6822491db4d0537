import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "guide_use"


def run(guide, *options, tech=CASE / "tech.lef"):
    command = [sys.executable, str(ROOT / "flow" / "guide_use.py"), str(guide), "--tech-lef", str(tech), *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_known_usage(tmp_path):
    record = tmp_path / "use.json"
    result = run(CASE / "route.guide", "--region", "channel", "30", "0", "40", "20",
                 "--region", "cut row", "30", "10.5", "40", "20", "--json", str(record))
    assert result.returncode == 0, result.stderr
    regions = {entry["name"]: entry["layers"] for entry in json.loads(record.read_text())["regions"]}

    # M2 takes the y value of its two-value PITCH, 0.1 um
    assert regions["channel"]["M2"]["percent"] == pytest.approx(1.0)
    assert regions["channel"]["M3"]["percent"] == pytest.approx(1.0)
    assert regions["channel"]["M4"]["percent"] == pytest.approx(5.0)
    assert regions["channel"]["M4"]["length_um"] == pytest.approx(50.0)
    assert regions["cut row"]["M2"]["length_um"] == pytest.approx(15.0)
    assert regions["channel"]["M7"]["percent"] == 0

    table = result.stdout.splitlines()
    assert table[2].split()[-6:] == ["M2", "M3", "M4", "M5", "M6", "M7"]
    assert table[3].split()[-6:] == ["1.0", "1.0", "5.0", "0.0", "0.0", "0.0"]


def test_floorplan_regions(tmp_path):
    record = tmp_path / "use.json"
    result = run(CASE / "route.guide", "--floorplan", str(CASE / "floorplan"), "--json", str(record))
    assert result.returncode == 0, result.stderr
    boxes = {entry["name"]: entry["box_um"] for entry in json.loads(record.read_text())["regions"]}
    assert boxes == {
        "checkpoint column": [8.0, 12.0, 18.08, 59.2],
        "bus channel": [30.0, 1.0, 40.0, 79.0],
        "wakeup array": [40.0, 1.0, 58.0, 79.0],
        "payload columns": [58.0, 0.0, 82.16, 77.8],
        "whole core": [1.0, 1.0, 99.0, 79.0],
    }


def test_garbled_line_fails(tmp_path):
    lines = (CASE / "route.guide").read_text().splitlines()
    lines[4] = "30000 10000 4O000 11000 M2"
    guide = tmp_path / "route.guide"
    guide.write_text("\n".join(lines) + "\n")
    result = run(guide, "--floorplan", str(CASE / "floorplan"))
    assert result.returncode == 2
    assert "line 5" in result.stderr


def test_missing_layer_fails(tmp_path):
    tech = tmp_path / "tech.lef"
    tech.write_text((CASE / "tech.lef").read_text().replace("PITCH 0.4 ;\nEND M7", "END M7"))
    result = run(CASE / "route.guide", "--floorplan", str(CASE / "floorplan"), tech=tech)
    assert result.returncode == 2
    assert "M7" in result.stderr
