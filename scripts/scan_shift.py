#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from simulation import TESTBENCH_DIR, CannotRun, PLACED_NETLIST, ROOT, SRAM_MODELS, cell_models, report, require, simulate

CHAIN_COUNT = 16
SHIFT_PERIOD_NS = 10.0
# A rising and a falling edge, each between two equal bits, ahead of the random part
LEAD_IN = "001100"


def read_chains(path, count):
    path = require(path, "scan chain list")
    try:
        listing = json.loads(path.read_text())
        chains = listing["chains"]
        inverting = listing["inverting_stages"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path}: unreadable chain list ({error})")
    if not isinstance(inverting, bool):
        raise CannotRun(f"{path}: inverting_stages is not true or false")

    found = {}
    for position, chain in enumerate(chains):
        try:
            index = int(re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"]).group(1))
            output = int(re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"]).group(1))
            length = int(chain["length"])
            flops = chain["flops"]
        except (AttributeError, KeyError, TypeError, ValueError):
            raise CannotRun(f"{path}: chain entry {position} has no readable scan_in, scan_out, length and flops")
        if output != index or index >= count or index in found:
            raise CannotRun(f"{path}: chain entry {position} joins scan_in[{index}] to scan_out[{output}]")
        if length != len(flops) or length < 1:
            raise CannotRun(f"{path}: chain {index} gives length {length} for {len(flops)} flops")
        # Each stage inverts when the flops have only QN, so the output carries the input inverted
        # once per stage.
        found[index] = {"length": length, "invert": length % 2 if inverting else 0}
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(PLACED_NETLIST))
    parser.add_argument("--chains", default=str(ROOT / "build" / "flow" / "scan_chains.json"))
    parser.add_argument("--count", type=int, default=CHAIN_COUNT, help="chains that the design must have")
    parser.add_argument("--pattern", type=int, default=256, help="bits compared after the longest chain fills")
    parser.add_argument("--lead-in", default=LEAD_IN, help="fixed bits shifted into every chain first")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "scan_shift"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"[01]+", args.lead_in):
            raise CannotRun(f"lead-in {args.lead_in!r} is not a string of 0 and 1")
        netlist = require(args.netlist, "netlist")
        chains = read_chains(args.chains, args.count)
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        files = cell_models(work) + SRAM_MODELS + [netlist, TESTBENCH_DIR / "isq_scan_shift_tb.sv"]
        plusargs = [f"+period_ns={SHIFT_PERIOD_NS}", f"+pattern={args.pattern}", f"+lead_in={args.lead_in}"]
        for index, chain in sorted(chains.items()):
            plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['invert']}"]
        log, code = simulate(work, files, "isq_scan_shift_tb", plusargs, args.timeout)
        results = {int(m.group(1)): m.groupdict() for m in re.finditer(
            r"^SCAN chain (\d+) length (?P<length>\d+) invert (?P<invert>\d) compared (?P<compared>\d+) "
            r"wrong (?P<wrong>\d+) first_wrong (?P<first>-?\d+) rising (?P<rising>\d+) falling (?P<falling>\d+)$",
            log, re.M)}
        verdict = re.search(r"^SCAN (PASS|FAIL) (\d+) cycles", log, re.M)
        if code != 0 or not verdict:
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"the simulation ended with code {code} and no result: {tail}")
    except CannotRun as error:
        print(f"FAIL  input          {error}")
        print("SCAN SHIFT FAIL")
        return 2

    print(f"netlist {args.netlist} (sha256 {hashlib.sha256(netlist.read_bytes()).hexdigest()[:12]})")
    print(f"chains  {args.chains}, shifted at {SHIFT_PERIOD_NS:g} ns with scan_en and test_mode high")
    print(f"pattern lead-in {args.lead_in} on every chain, then a 16-bit LFSR of its own per chain, "
          f"{args.pattern} bits compared after the longest chain fills")
    passed = report(len(chains) == args.count, "chains",
                    f"{len(chains)} chains in the list, {args.count} expected"
                    f"{'' if len(chains) == args.count else ': missing ' + ', '.join(str(i) for i in range(args.count) if i not in chains)}")
    for index, chain in sorted(chains.items()):
        result = results.get(index)
        if result is None:
            passed &= report(False, f"chain {index}", "the simulation gave no result")
            continue
        wrong = int(result["wrong"])
        rising, falling = int(result["rising"]), int(result["falling"])
        text = (f"{chain['length']} stages, output {'inverted' if chain['invert'] else 'true'}, "
                f"{result['compared']} bits compared at scan_out[{index}], {wrong} wrong")
        if wrong:
            text += f", the first in cycle {result['first']}"
        text += f", {rising} rising and {falling} falling"
        if not rising or not falling:
            text += f" (no {'rising' if not rising else 'falling'} transition passed the chain)"
        good = (wrong == 0 and int(result["compared"]) >= args.pattern and int(result["length"]) == chain["length"]
                and rising > 0 and falling > 0)
        passed &= report(good, f"chain {index}", text)
    longest = max(chain["length"] for chain in chains.values())
    print(f"longest chain {longest} stages, {longest * SHIFT_PERIOD_NS / 1000:.2f} us a pattern at "
          f"{SHIFT_PERIOD_NS:g} ns, {verdict.group(2)} cycles simulated")
    passed &= verdict.group(1) == "PASS"
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
