#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulation import CannotRun, PLACED_NETLIST, ROOT, SRAM_MODELS, cell_models, design_files, report, require, \
    simulate

# BIST_STATUS bits 4 to 15, in order
MACROS = [f"queue {q} payload {k}" for q in range(4) for k in range(2)] + [f"checkpoint {c}" for c in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(PLACED_NETLIST))
    parser.add_argument("--rtl", action="store_true", help="run on the RTL of design.json instead of a netlist")
    parser.add_argument("--sram-models", nargs="+", default=[str(path) for path in SRAM_MODELS])
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "bist"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        models = [require(path, "SRAM model") for path in args.sram_models]
        if args.rtl:
            design, source = design_files(), "the RTL of design.json"
        else:
            netlist = require(args.netlist, "netlist")
            design, source = cell_models(work) + [netlist], str(netlist)
        log, code = simulate(work, design + models + [ROOT / "tb" / "netlist" / "isq_bist_tb.sv"], "isq_bist_tb",
                             timeout=args.timeout)
        status = re.search(r"^BIST status (\w+) busy (\S) done (\S) fail (\S) macros (\S+) after (\d+) cycles", log,
                           re.M)
        verdict = re.search(r"^BIST (PASS|FAIL)", log, re.M)
        if code != 0 or not status or not verdict:
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"the simulation ended with code {code} and no result: {tail}")
    except CannotRun as error:
        print(f"FAIL  input          {error}")
        print("BIST SIMULATION FAIL")
        return 2

    print(f"design  {source}")
    print(f"models  {', '.join(str(path) for path in models)}")
    for problem in re.findall(r"^BIST problem: (.*)$", log, re.M):
        report(False, "sequence", problem)
    word, busy, done, fail, macros, cycles = status.groups()
    passed = report(done == "1" and busy == "0", "done", f"BIST_STATUS {word} (busy {busy}, done {done}) "
                                                         f"{cycles} cycles after START")
    failing = [MACROS[k] for k in range(len(MACROS)) if macros[len(MACROS) - 1 - k] != "0"]
    passed &= report(fail == "0" and not failing, "result",
                     f"fail {fail}, failing macros: {', '.join(failing) if failing else 'none'}")
    passed &= verdict.group(1) == "PASS"
    print(f"BIST SIMULATION {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
