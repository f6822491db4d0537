#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

from simulation import TESTBENCH_DIR, CannotRun, ROOT, SRAM_MODELS, cell_models, clock_period_ns, design_files, report, require, simulate

CONTROLS = ["uop_ready[0]", "uop_ready[1]", "uop_ready[2]", "uop_ready[3]", "issue_valid[0]", "issue_valid[1]",
            "issue_valid[2]", "issue_valid[3]", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
            "s_axi_rvalid", "xbus_out_ctrl[0]"]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="a netlist instead of the RTL of design.json")
    source.add_argument("--files", nargs="+", help="design files instead of the RTL of design.json")
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "reset_x"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        if args.netlist:
            netlist = require(args.netlist, "netlist")
            digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:12]
            design, source_text = cell_models(work) + [netlist], f"the netlist {args.netlist} (sha256 {digest})"
        elif args.files:
            design, source_text = [require(path, "design file") for path in args.files], " ".join(args.files)
        else:
            design, source_text = design_files(), "the RTL of design.json"
        files = design + SRAM_MODELS + [TESTBENCH_DIR / "isq_reset_x_tb.sv"]
        log, code = simulate(work, files, "isq_reset_x_tb", [f"+cycles={args.cycles}", f"+seed={args.seed}", f"+period_ns={clock_period_ns()}"],
                             args.timeout)
        summary = re.search(r"^XCHECK cycles (\d+) checked (\d+) unknown (\d+) issued (\d+) axi (\d+) "
                            r"releases (\d+) recoveries (\d+)$", log, re.M)
        counts = dict(re.findall(r"^XCHECK output (\S+) unknown in (\d+) cycles$", log, re.M))
        verdict = re.search(r"^XCHECK (PASS|FAIL)$", log, re.M)
        if code != 0 or not summary or not verdict or set(counts) != set(CONTROLS):
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"the simulation ended with code {code} and no full result: {tail}")
    except CannotRun as error:
        print(f"FAIL  input          {error}")
        print("RESET X CHECK FAIL")
        return 2

    cycles, checked, unknown, issued, transfers, releases, recoveries = (int(value) for value in summary.groups())
    print(f"design  {source_text}")
    print(f"run     {cycles} cycles, seed {args.seed}, {checked} judged from the eighth cycle of reset on, "
          f"{issued} uops issued, {transfers} register transfers, {releases} releases, {recoveries} recoveries")
    passed = True
    for name in CONTROLS:
        passed &= report(counts[name] == "0", name, f"unknown in {counts[name]} cycles")
    for line in re.findall(r"^XCHECK unknown (.*)$", log, re.M)[:5]:
        print(f"      {line}")
    passed &= report(checked >= args.cycles - 16, "length", f"{checked} of {args.cycles} cycles judged")
    passed &= report(issued > 0 and transfers > 0, "traffic", f"{issued} uops issued, {transfers} register transfers")
    passed &= unknown == 0 and verdict.group(1) == "PASS"
    print(f"RESET X CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
