import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_frozen"


def run(tmp_path, start, final):
    out = tmp_path / "frozen.toml"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_frozen.py"), "--start", str(start),
                             "--final", str(final), "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_removed_cells_and_added_flops(tmp_path):
    result, out = run(tmp_path, CASES / "start.def", CASES / "final.def")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert '"_000002_"' in text
    assert '"u_a.r$_DFF_P_"' in text
    assert "FILLER" not in text
    assert "eco1__000003_" not in text


def test_same_layouts_fail(tmp_path):
    result, _ = run(tmp_path, CASES / "start.def", CASES / "start.def")
    assert result.returncode != 0


def test_no_components_fails(tmp_path):
    broken = tmp_path / "broken.def"
    broken.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    result, _ = run(tmp_path, CASES / "start.def", broken)
    assert result.returncode != 0
