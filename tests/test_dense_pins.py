import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "dense_pins"


def run(tmp_path, name):
    out = tmp_path / "pins.txt"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "dense_pins.py"), str(CASES / name),
                             "--die", "166860", "111240", "--height", "97740", "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def boxes(path):
    pins = {}
    for line in path.read_text().splitlines():
        words = line.rsplit(" ", 5)
        pins[words[0]] = (words[1],) + tuple(int(value) for value in words[2:])
    return pins


def test_edges_and_order(tmp_path):
    result, out = run(tmp_path, "release.txt")
    assert result.returncode == 0, result.stderr
    pins = boxes(out)
    assert pins["clk"] == ("M5", 81456, 97656, 81480, 97740)
    assert pins["{xbus_in[0]}"] == ("M5", 56352, 0, 56376, 84)
    west = [pins[f"{{uop_data[{index}]}}"] for index in range(3)]
    centres = [(box[2] + box[4]) // 2 for box in west]
    assert centres == sorted(centres)
    assert all(b - a >= 48 for a, b in zip(centres, centres[1:]))
    assert all(centre % 48 == 12 for centre in centres)
    assert west[2][4] <= 97740
    east = [pins[f"{{issue_data[{index}]}}"] for index in range(2)]
    assert (east[0][2] + east[0][4]) // 2 > (east[1][2] + east[1][4]) // 2
    assert all(box[1] == 166776 and box[3] == 166860 for box in east)


def test_garbled_line_fails(tmp_path):
    result, out = run(tmp_path, "garbled.txt")
    assert result.returncode != 0
    assert "unreadable line" in result.stderr
    assert not out.exists()
