#!/usr/bin/env python3
"""Runs of the review bench apart from the sign-off bench: those that a release misses,
and runs on a final netlist.

The sign-off's coverage and mutant checks need every run of every bench to pass, so
the runs that show a miss of the design stay out of its list and run here. Each prints
PASS or MISS, and the script fails while any run misses.
"""
import argparse
import os
import sys
from concurrent.futures import ThreadPoolExecutor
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
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time, each in a folder of its own")
    args = parser.parse_args()

    work = Path(args.work)
    try:
        work.mkdir(parents=True, exist_ok=True)
        chosen = args.runs or RELEASE_1_0
        known = dict(MISSES)
        unknown = [plusargs for plusargs in chosen if not plusargs.startswith("test=") or plusargs[5:] == ""]
        if unknown:
            raise CannotRun(f"unknown run in {unknown}")
        runs = [(plusargs, known.get(plusargs, "the run fails")) for plusargs in chosen]
        bench = require(Path(args.bench), "review bench")
        netlist = require(args.netlist, "netlist") if args.netlist else None
        rtl = None if netlist else design_files()
        period = clock_period_ns()

        def run(item):
            plusargs, miss = item
            name = plusargs.replace("=", "_")
            folder = work / name if args.jobs > 1 else work
            folder.mkdir(parents=True, exist_ok=True)
            design = cell_models(folder) + [netlist] if netlist else rtl
            cases = folder / "tests"
            if not cases.exists():
                os.symlink(ROOT / "tests", cases)
            text, code = simulate(folder, list(SRAM_MODELS) + design + [bench], "isq_review_tb",
                                  ["+" + plusargs, f"+period_ns={period}"],
                                  timeout=1800 if netlist else 300, log_name=f"{name}.log")
            lines = [line for line in text.splitlines() if line.strip()]
            if code != 0 and not any("BENCH" in line for line in lines):
                raise CannotRun(f"{plusargs}: the simulator stopped with code {code}; see {folder / (name + '.log')}")
            passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in l for l in lines)
            first_error = next((line.strip() for line in lines if "ERROR" in line or "BENCH FAIL" in line), "")
            return plusargs, passed, "passes" if passed else f"MISS, {miss}: {first_error[:160]}"

        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outcomes = list(pool.map(run, runs))
        results = []
        for plusargs, passed, text in outcomes:
            results.append(passed)
            report(passed, plusargs, text)
    except CannotRun as error:
        report(False, "review misses", f"can't run: {error}")
        print("REVIEW MISSES FAIL")
        return 2

    missed = results.count(False)
    print(f"REVIEW MISSES {'PASS' if missed == 0 else 'FAIL'}: {missed} of {len(results)} runs miss")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
