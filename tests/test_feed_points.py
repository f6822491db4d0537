import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "feed_points"


def run(expected, actual):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "feed_points.py"), str(expected), str(actual)],
                          capture_output=True, text=True)


def test_same_points_in_another_order_pass():
    result = run(CASES / "base.toml", CASES / "reordered.toml")
    assert result.returncode == 0, result.stdout
    assert "FEED POINTS PASS" in result.stdout


def test_moved_point_fails():
    result = run(CASES / "base.toml", CASES / "moved.toml")
    assert result.returncode == 1
    assert "missing ('M9', 10.245, 22.705)" in result.stdout
    assert "extra   ('M9', 10.245, 28.955)" in result.stdout


def test_missing_rail_cannot_pass():
    result = run(CASES / "base.toml", CASES / "no_vss.toml")
    assert result.returncode == 2
    assert "no feed points for VSS" in result.stdout


def test_unreadable_file_cannot_pass():
    assert run(CASES / "base.toml", CASES / "broken.toml").returncode == 2
    assert run(CASES / "base.toml", CASES / "absent.toml").returncode == 2
