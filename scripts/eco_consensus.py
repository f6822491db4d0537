"""Write a copy of a synthesized netlist in which the two-way choices that read a given
input and are built as an OA222 with their consensus term are built as AO32 without it.

Synthesis may build sel ? a : b as (!sel | a) & (sel | b) & (a | b). The third term
never changes the output, but a structural search with sel held constant still finds a
path from a through it. The AO32 form (b & !sel) | (sel & a) has none."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s*)\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reads", required=True, help="the input that the choices take as their data")
    parser.add_argument("--expect", type=int, required=True, help="number of choices to rewrite")
    args = parser.parse_args()
    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        sys.exit(f"eco_consensus.py: {error}")

    # INVERTERS
    inverted = {}
    for match in INSTANCE.finditer(text):
        if re.match(r"INVx", match.group(2)):
            pins = dict(PIN.findall(match.group(6)))
            if "Y" in pins and "A" in pins:
                inverted[pins["Y"]] = pins["A"]

    # CHOICES
    rewritten = []

    def rewrite(match):
        master = re.match(r"OA222x(\w+?)_(ASAP7_75t_\w+)$", match.group(2))
        if not master:
            return match.group(0)
        pins = dict(PIN.findall(match.group(6)))
        if not (pins.get("A2") == args.reads and pins.get("A2") == pins.get("C1") and pins.get("B2") == pins.get("C2")
                and inverted.get(pins.get("A1")) == pins.get("B1")):
            return match.group(0)
        rewritten.append(match.group(4))
        indent = match.group(1)
        return (f"{indent}AO32x{master.group(1)}_{master.group(2)}{match.group(3)}{match.group(4)}{match.group(5)}(\n"
                f"{indent}  .Y({pins['Y']}),\n{indent}  .A1({pins['B2']}),\n{indent}  .A2({pins['A1']}),\n"
                f"{indent}  .A3({pins['A1']}),\n{indent}  .B1({pins['B1']}),\n{indent}  .B2({pins['A2']})\n{indent});\n")

    text = INSTANCE.sub(rewrite, text)
    if len(rewritten) != args.expect:
        sys.exit(f"eco_consensus.py: found {len(rewritten)} choices in the OA222 form, expected {args.expect}: "
                 + " ".join(rewritten))
    Path(args.out).write_text(text)
    print(f"eco_consensus.py: {' '.join(rewritten)} rebuilt as AO32")


if __name__ == "__main__":
    main()
