import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def isq_ports():
    """(direction, range, name) of every port of the RTL top, in order."""
    text = (ROOT / "rtl" / "isq.sv").read_text()
    header = text[text.index("module isq"):text.index(");")]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header, re.M)
    assert len(ports) > 30, "the ports of rtl/isq.sv could not be read"
    return ports


def write_stub(path, body):
    """A module isq with the ports of the RTL and the given body."""
    declarations = ",\n".join("  " + " ".join(word for word in (direction, "logic", width, name) if word)
                              for direction, width, name in isq_ports())
    Path(path).write_text(f"module isq (\n{declarations}\n);\n{body}\nendmodule\n")
    return Path(path)
