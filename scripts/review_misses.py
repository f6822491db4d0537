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

from simulation import CannotRun, ROOT, SRAM_MODELS, design_files, report, require, simulate

MISSES = [
    ("test=branch_latency", "a group behind a group with three or four branches leaves after 8 or 9 cycles"),
    ("test=axi_same_step", "with the s_axi_aclk pin and clk in one time step the sampled phase follows the event order"),
    ("test=axi_stopped", "a stopped s_axi_aclk pin leaves the AXI4-Lite clock gate open or shut"),
]
BENCH = ROOT / "tb" / "isq_review_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "review_misses"))
    parser.add_argument("--bench", default=str(BENCH))
    args = parser.parse_args()

    work = Path(args.work)
    try:
        files = list(SRAM_MODELS) + design_files() + [require(Path(args.bench), "review bench")]
        work.mkdir(parents=True, exist_ok=True)
        cases = work / "tests"
        if not cases.exists():
            os.symlink(ROOT / "tests", cases)
        results = []
        for plusargs, miss in MISSES:
            name = plusargs.replace("=", "_")
            text, code = simulate(work, files, "isq_review_tb", ["+" + plusargs, "+period_ns=1.111"],
                                  timeout=300, log_name=f"{name}.log")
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
