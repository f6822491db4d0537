#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

from simulation import TESTBENCH_DIR, CannotRun, PLACED_NETLIST, ROOT, SRAM_MODELS, cell_models, clock_period_ns, design_files, escaped_instances, \
    escaped_path, report, require, simulate

# MACROS
# In the order of BIST_STATUS bits 4 to 15: the payload pairs of queues 0 to 3, then the checkpoints.
MACROS = [(f"u_sched.g_queue[{q}].u_queue.u_issue.u_payload_{half}.u_macro", "fakeregfile_32x46")
          for q in range(4) for half in ("low", "high")]
MACROS += [(f"u_front.u_checkpoints.g_sram[{c}].u_sram.u_macro", "fakeram_32x46") for c in range(4)]

# March C- makes five write and five read passes over the 32 words of every macro.
MARCH_WRITES = 5 * 32
MARCH_READS = 5 * 32


def enables(instance, cell):
    if cell == "fakeram_32x46":
        return f"({instance}.ce_in & {instance}.we_in)", f"({instance}.ce_in & ~{instance}.we_in)"
    return f"{instance}.wen_in", f"{instance}.ren_in"


def macro_probes(netlist):
    if netlist is None:
        return [enables(f"dut.{name}", cell) for name, cell in MACROS]
    found = {name: cell for cell, name, _ in escaped_instances(netlist.read_text(errors="replace"))
             if cell in ("fakeram_32x46", "fakeregfile_32x46")}
    probes = []
    for name, cell in MACROS:
        if found.get(name) != cell:
            raise CannotRun(f"{netlist}: no {cell} instance named {name}")
        probes.append(enables(escaped_path("dut", name), cell))
    if len(found) != len(MACROS):
        raise CannotRun(f"{netlist}: {len(found)} SRAM macros, {len(MACROS)} expected")
    return probes


def write_probes(work, probes):
    lines = [f"logic [{len(probes) - 1}:0] macro_write;", f"logic [{len(probes) - 1}:0] macro_read;"]
    for index, (write, read) in enumerate(probes):
        lines += [f"assign macro_write[{index}] = {write};", f"assign macro_read[{index}] = {read};"]
    (Path(work) / "isq_bist_probes.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(PLACED_NETLIST))
    parser.add_argument("--rtl", action="store_true", help="run on the RTL of design.json instead of a netlist")
    parser.add_argument("--sram-models", nargs="+", default=[str(path) for path in SRAM_MODELS])
    parser.add_argument("--plusarg", action="append", default=[],
                        help="passed to the simulation, such as a setting of a test model")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "bist"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        models = [require(path, "SRAM model") for path in args.sram_models]
        if args.rtl:
            design, source = design_files(), "the RTL of design.json"
            probes = macro_probes(None)
        else:
            netlist = require(args.netlist, "netlist")
            digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:12]
            design, source = cell_models(work) + [netlist], f"{args.netlist} (sha256 {digest})"
            probes = macro_probes(netlist)
        write_probes(work, probes)
        log, code = simulate(work, design + models + [TESTBENCH_DIR / "isq_bist_tb.sv"], "isq_bist_tb",
                             [f"+incdir+{work}", f"+period_ns={clock_period_ns()}"] + args.plusarg, timeout=args.timeout)
        status = re.search(r"^BIST status (\w+) busy (\S) done (\S) fail (\S) macros (\S+) after (\d+) cycles", log,
                           re.M)
        verdict = re.search(r"^BIST (PASS|FAIL)", log, re.M)
        accesses = {int(m.group(1)): (int(m.group(2)), int(m.group(3)), int(m.group(4))) for m in re.finditer(
            r"^BIST macro (\d+) writes (\d+) reads (\d+) unknown (\d+)$", log, re.M)}
        if code != 0 or not status or not verdict or sorted(accesses) != list(range(len(MACROS))):
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"the simulation ended with code {code} and no full result: {tail}")
    except CannotRun as error:
        print(f"FAIL  input          {error}")
        print("BIST SIMULATION FAIL")
        return 2

    print(f"design  {source}")
    print(f"models  {', '.join(str(path) for path in models)}")
    if args.plusarg:
        print(f"plusargs {' '.join(args.plusarg)}")
    for problem in re.findall(r"^BIST problem: (.*)$", log, re.M):
        report(False, "sequence", problem)
    word, busy, done, fail, macros, cycles = status.groups()
    passed = report(done == "1" and busy == "0", "done", f"BIST_STATUS {word} (busy {busy}, done {done}) "
                                                         f"{cycles} cycles after START")
    failing = [index for index in range(len(MACROS)) if macros[len(MACROS) - 1 - index] != "0"]
    for index, (name, _) in enumerate(MACROS):
        writes, reads, unknown = accesses[index]
        good = index not in failing and writes == MARCH_WRITES and reads == MARCH_READS and unknown == 0
        text = (f"{name}: {writes} writes and {reads} reads of {MARCH_WRITES} and {MARCH_READS}, "
                f"BIST_STATUS bit {4 + index} {'set' if index in failing else 'clear'}")
        if unknown:
            text += f", enables unknown in {unknown} cycles"
        passed &= report(good, f"macro {index}", text)
    passed &= report(fail == "0" and not failing, "result",
                     f"fail {fail}, failing macros: {', '.join(str(index) for index in failing) or 'none'}")
    passed &= verdict.group(1) == "PASS"
    print(f"BIST SIMULATION {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
