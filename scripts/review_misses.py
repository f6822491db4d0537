#!/usr/bin/env python3
"""Runs of the review bench that the design fails, run apart from the sign-off bench.

The sign-off's coverage and mutant checks need every run of every bench to pass, so
the runs that show a miss of the design stay out of its list and run here. Each prints
PASS or MISS, and the script fails while any run misses.
"""
import argparse
import os
import sys
from pathlib import Path

from simulation import CannotRun, ROOT, SRAM_MODELS, cell_models, clock_period_ns, design_files, report, require, simulate

MISSES = [
    ("test=branch_latency", "a group behind a group with three or four branches leaves after 8 or 9 cycles"),
    ("test=axi_same_step", "with the s_axi_aclk pin and clk in one time step the pin races with the clk edge"),
    ("test=axi_stopped", "a stopped s_axi_aclk pin leaves the AXI4-Lite clock gate open or shut"),
    ("test=axi_stopped_busy", "a low stop of s_axi_aclk with a response waiting, which the integration notes forbid"),
]
RELEASE_1_0 = ["test=branch_latency", "test=axi_same_step", "test=axi_stopped"]
BENCH = ROOT / "tb" / "isq_review_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "review_misses"))
    parser.add_argument("--bench", default=str(BENCH))
    parser.add_argument("--netlist", help="run on this netlist instead of the RTL of design.json")
    parser.add_argument("--runs", nargs="+", help="these runs, such as test=axi_stopped, instead of release 1.0's")
    args = parser.parse_args()

    work = Path(args.work)
    try:
        work.mkdir(parents=True, exist_ok=True)
        if args.netlist:
            design = cell_models(work) + [require(args.netlist, "netlist")]
        else:
            design = design_files()
        files = list(SRAM_MODELS) + design + [require(Path(args.bench), "review bench")]
        chosen = args.runs or RELEASE_1_0
        runs = [(plusargs, miss) for plusargs, miss in MISSES if plusargs in chosen]
        if len(runs) != len(chosen):
            raise CannotRun(f"unknown run in {args.runs}")
        cases = work / "tests"
        if not cases.exists():
            os.symlink(ROOT / "tests", cases)
        results = []
        for plusargs, miss in runs:
            name = plusargs.replace("=", "_")
            text, code = simulate(work, files, "isq_review_tb", ["+" + plusargs, f"+period_ns={clock_period_ns()}"],
                                  timeout=900 if args.netlist else 300, log_name=f"{name}.log")
            lines = [line for line in text.splitlines() if line.strip()]
            if code != 0 and not any("BENCH" in line for line in lines):
                raise CannotRun(f"{plusargs}: the simulator stopped with code {code}; see {work / (name + '.log')}")
            passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
            first_error = next((line.strip() for line in lines if "ERROR" in line or "BENCH FAIL" in line), "")
            results.append(passed)
            report(passed, plusargs, "passes" if passed else f"MISS, {miss}: {first_error[:160]}")
    except CannotRun as error:
        report(False, "review misses", f"can't run: {error}")
        print("REVIEW MISSES FAIL")
        return 2

    missed = results.count(False)
    print(f"REVIEW MISSES {'PASS' if missed == 0 else 'FAIL'}: {missed} of {len(results)} runs miss")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
