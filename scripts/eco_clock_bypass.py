"""Write a copy of a synthesized netlist in which one clock gate is taken out and its
registers are clocked straight from a port, as the patched RTL has them."""

import argparse
import re
import sys
from pathlib import Path


class BypassError(Exception):
    pass


def bypass(text, gate, port):
    escaped = re.escape("\\" + gate) if not gate.startswith("\\") else re.escape(gate)
    instance = re.compile(r"^\s*(\S+)\s+" + escaped + r"\s*\((.*?)\);\n", re.S | re.M)
    found = list(instance.finditer(text))
    if len(found) != 1:
        raise BypassError(f"expected one instance {gate}, found {len(found)}")
    match = found[0]
    if not match.group(1).startswith("ICG"):
        raise BypassError(f"{gate} is a {match.group(1)}, not a clock gate")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    output = pins.get("GCLK", "").strip()
    if not output:
        raise BypassError(f"{gate} drives no net from GCLK")
    text = text[:match.start()] + text[match.end():]

    # LOADS
    # Every pin on the gate's output net moves to the port.
    load = re.compile(r"(\.\w+\()" + re.escape(output) + r"(\))")
    text, count = load.subn(lambda m: m.group(1) + port + m.group(2), text)
    if count == 0:
        raise BypassError(f"the output {output} of {gate} has no load")
    return text, count, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gate", required=True, help="instance name of the clock gate, without the escape")
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = Path(args.netlist).read_text()
        if not re.search(r"\binput\s+(?:wire\s+)?" + re.escape(args.port) + r"\s*;", text):
            raise BypassError(f"{args.port} is not an input of the netlist")
        text, count, output = bypass(text, args.gate, args.port)
    except (OSError, BypassError) as error:
        print(f"eco_clock_bypass.py: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"eco_clock_bypass.py: {args.gate} removed, {count} loads of {output} moved to {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
