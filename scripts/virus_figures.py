#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

from simulation import TESTBENCH_DIR, TESTBENCH_ROOT, CannotRun, ROOT, SRAM_MODELS, cell_models, clock_period_ns, design_files, escaped_instances, escaped_path, \
    report, require, simulate

FINAL_NETLIST = ROOT / "build" / "flow" / "orfs" / "results" / "asap7" / "isq" / "base" / "6_final.v"
CASE_NAME = "workload"
CASE_PARTS = ("config", "groups", "uops", "recoveries")

QUEUES = 4
LOAD_PORTS = 2
TAG_BITS = 8
CHECKPOINT_MACROS = 4
CROSSING_BITS = 288

# BARS
# The virus of the requirements keeps every queue full, issues four uops, returns two load tags
# and writes one checkpoint in every cycle. A queue that issues every cycle refills its freed entry
# one cycle later from the dispatch buffer, so it holds ENTRIES or ENTRIES - 1 valid entries.
ISSUES_BAR = 4.0
WAKEUPS_BAR = 2.0
CHECKPOINT_WRITES_BAR = 1.0
# "Tags that toggle every comparator" is taken as a new tag on every broadcast line in every cycle,
# so that every comparator input changes, with the bit activity of random tags (about half the
# bits). The allowance covers the few lines that repeat a tag.
TAG_CHANGE_BAR = 0.95
TAG_TOGGLE_BAR = 0.45
# The crossing bus can toggle every bit but its valid bit, which must stay high for a transfer in
# every cycle. The gated payload flops hold without it.
CROSSING_TOGGLE_BAR = (CROSSING_BITS - 1) / CROSSING_BITS


# CASE FILES
# The testbench reads tests/cases/ below its working folder, so the chosen case is copied there.
def stage_case(cases, work):
    folder = Path(work) / "tests" / "cases"
    folder.mkdir(parents=True, exist_ok=True)
    for part in CASE_PARTS:
        source = require(Path(cases) / f"{CASE_NAME}.{part}.hex", "workload case file")
        shutil.copyfile(source, folder / source.name)
    words = [line.strip() for line in (folder / f"{CASE_NAME}.config.hex").read_text().splitlines()
             if line.strip() and not line.startswith("//")]
    try:
        entries = int(words[7], 16)
    except (IndexError, ValueError):
        raise CannotRun(f"{cases}: the workload's config file gives no ENTRIES")
    if not 8 <= entries <= 16:
        raise CannotRun(f"{cases}: the workload's config file gives ENTRIES {entries}")
    return entries


# PROBES
# Each probe is a flop output, or a pin of a checkpoint macro, reached from the testbench. The
# valid bits are counted, so an inverted flop output is inverted back. The ALU tag lines leave the
# select mux without a flop, so their registered copies, one cycle later, stand in for them. The
# load tag lines come straight from their flops.
def rtl_probes(entries):
    dut = "bench.dut"
    probes = {
        "queue_valid": [f"{dut}.u_sched.g_queue[{q}].u_queue.g_entry[{e}].u_entry.valid"
                        for q in range(QUEUES) for e in range(entries)],
        "load_wakeups": [f"{dut}.u_sched.load_wake_valid[{port}]" for port in range(LOAD_PORTS)],
        "alu_tag_lines": [f"{dut}.u_sched.last_wake_tag[{bit // TAG_BITS}][{bit % TAG_BITS}]"
                          for bit in range(QUEUES * TAG_BITS)],
        "load_tag_lines": [f"{dut}.u_sched.load_wake_tag[{bit // TAG_BITS}][{bit % TAG_BITS}]"
                           for bit in range(LOAD_PORTS * TAG_BITS)],
        "crossing_bus": [f"{dut}.u_xbus.valid"] + [f"{dut}.u_xbus.control[{bit}]" for bit in range(1, 32)]
                        + [f"{dut}.u_xbus.data[{bit}]" for bit in range(256)],
    }
    probes["checkpoint_writes"] = [checkpoint_write(f"{dut}.u_front.u_checkpoints.g_sram[{m}].u_sram.u_macro")
                                   for m in range(CHECKPOINT_MACROS)]
    return probes


def checkpoint_write(instance):
    return f"({instance}.ce_in & {instance}.we_in)"


FLOP_GROUPS = {
    "queue_valid": re.compile(r"u_sched\.g_queue\[(\d+)\]\.u_queue\.g_entry\[(\d+)\]\.u_entry\.valid\$"),
    "load_wakeups": re.compile(r"u_sched\.load_wake_valid\[(\d+)\]\$"),
    "alu_tag_lines": re.compile(r"u_sched\.last_wake_tag\[(\d+)\]\$"),
    "load_tag_lines": re.compile(r"u_sched\.load_wake_tag\[(\d+)\]\$"),
    "crossing_bus": re.compile(r"u_xbus\.(valid|control\[\d+\]|data\[\d+\])\$"),
}
CHECKPOINT_MACRO = re.compile(r"u_front\.u_checkpoints\.g_sram\[(\d+)\]\.u_sram\.u_macro$")


def crossing_index(name):
    if name == "valid":
        return 0
    number = int(re.search(r"\d+", name).group(0))
    return number if name.startswith("control") else 32 + number


def netlist_probes(netlist, entries):
    text = netlist.read_text(errors="replace")
    found = {group: {} for group in FLOP_GROUPS}
    macros = {}
    for cell, name, pins in escaped_instances(text):
        if cell == "fakeram_32x46" and CHECKPOINT_MACRO.search(name):
            macros[int(CHECKPOINT_MACRO.search(name).group(1))] = checkpoint_write(escaped_path("bench.dut", name))
            continue
        if not cell.startswith(("DFF", "SDF")):
            continue
        for group, pattern in FLOP_GROUPS.items():
            hit = pattern.match(name)
            if not hit:
                continue
            output = re.search(r"\.(QN|Q)\s*\(", pins)
            if not output:
                raise CannotRun(f"{netlist}: flop {name} ({cell}) has no connected Q or QN pin")
            value = f"{escaped_path('bench.dut', name)}.{output.group(1)}"
            if output.group(1) == "QN":
                value = f"~{value}"
            if group == "queue_valid":
                key = int(hit.group(1)) * entries + int(hit.group(2))
                if int(hit.group(2)) >= entries:
                    raise CannotRun(f"{netlist}: {name} lies beyond ENTRIES {entries} of the case")
            elif group == "crossing_bus":
                key = crossing_index(hit.group(1))
            else:
                key = int(hit.group(1))
            if key in found[group]:
                raise CannotRun(f"{netlist}: two flops for {name}")
            found[group][key] = value

    sizes = {"queue_valid": QUEUES * entries, "load_wakeups": LOAD_PORTS, "alu_tag_lines": QUEUES * TAG_BITS,
             "load_tag_lines": LOAD_PORTS * TAG_BITS, "crossing_bus": CROSSING_BITS}
    probes = {}
    for group, size in sizes.items():
        if set(found[group]) != set(range(size)):
            raise CannotRun(f"{netlist}: {len(found[group])} flops of {group} found, {size} expected "
                            f"(pattern {FLOP_GROUPS[group].pattern})")
        probes[group] = [found[group][index] for index in range(size)]
    if sorted(macros) != list(range(CHECKPOINT_MACROS)):
        raise CannotRun(f"{netlist}: checkpoint macros {sorted(macros)} found, 0 to {CHECKPOINT_MACROS - 1} expected")
    probes["checkpoint_writes"] = [macros[m] for m in range(CHECKPOINT_MACROS)]
    return probes


def write_probes(work, probes):
    lines = []
    for group, values in probes.items():
        lines.append(f"logic [{len(values) - 1}:0] {group};")
        lines += [f"assign {group}[{index}] = {value};" for index, value in enumerate(values)]
    (Path(work) / "isq_virus_probes.svh").write_text("\n".join(lines) + "\n")
    return {group: len(values) for group, values in probes.items()}


# SAMPLES
RECORD = re.compile(r"^VIRUS (\d+) (\S+) (.*)$", re.M)
FIELDS = ("issue_valid", "load_wakeups", "checkpoint_writes", "queue_valid", "alu_tag_lines", "load_tag_lines",
          "crossing_bus")


def read_samples(log, widths, start_ns, end_ns):
    samples = []
    for match in RECORD.finditer(log):
        time = float(match.group(2))
        if not start_ns <= time < end_ns:
            continue
        words = match.group(3).split()
        if len(words) != len(FIELDS):
            raise CannotRun(f"unreadable sample line: {match.group(0)[:120]}")
        sample = {"cycle": int(match.group(1))}
        for field, word in zip(FIELDS, words):
            if re.search(r"[^0-9a-fA-F]", word):
                raise CannotRun(f"{field} is unknown ({word[:40]}) in cycle {sample['cycle']}")
            value = int(word, 16)
            if value >> widths[field]:
                raise CannotRun(f"{field} is wider than {widths[field]} bits in cycle {sample['cycle']}")
            sample[field] = value
        samples.append(sample)
    return samples


def ones(value):
    return bin(value).count("1")


def mean(values):
    return sum(values) / len(values)


# FIGURES
def figures(samples, entries):
    result = {}
    for q in range(QUEUES):
        mask = (1 << entries) - 1
        result[f"valid_q{q}"] = mean([ones(s["queue_valid"] >> (q * entries) & mask) for s in samples])
    result["issues"] = mean([ones(s["issue_valid"]) for s in samples])
    result["load_wakeups"] = mean([ones(s["load_wakeups"]) for s in samples])
    result["checkpoint_writes"] = mean([ones(s["checkpoint_writes"]) / CHECKPOINT_MACROS for s in samples])

    pairs = list(zip(samples, samples[1:]))
    lines = QUEUES + LOAD_PORTS
    tag_bits = lines * TAG_BITS
    toggled, changed = [], []
    for before, after in pairs:
        old = before["alu_tag_lines"] | before["load_tag_lines"] << (QUEUES * TAG_BITS)
        new = after["alu_tag_lines"] | after["load_tag_lines"] << (QUEUES * TAG_BITS)
        toggled.append(ones(old ^ new) / tag_bits)
        changed.append(sum(((old ^ new) >> (TAG_BITS * line)) & 0xFF != 0 for line in range(lines)) / lines)
    result["tag_toggle"] = mean(toggled)
    result["tag_change"] = mean(changed)
    result["crossing_toggle"] = mean([ones(before["crossing_bus"] ^ after["crossing_bus"]) / CROSSING_BITS
                                      for before, after in pairs])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST))
    parser.add_argument("--rtl", action="store_true", help="run on the RTL of design.json instead of a netlist")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the workload case files")
    parser.add_argument("--work", default=str(ROOT / "build" / "ownchecks" / "virus"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        entries = stage_case(args.cases, work)
        if args.rtl:
            design, source = design_files(), "the RTL of design.json"
            probes = rtl_probes(entries)
        else:
            netlist = require(args.netlist, "netlist")
            digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:12]
            design, source = cell_models(work) + [netlist], f"{args.netlist} (sha256 {digest})"
            probes = netlist_probes(netlist, entries)
        widths = write_probes(work, probes)
        widths["issue_valid"] = QUEUES
        files = design + SRAM_MODELS + [TESTBENCH_ROOT / "isq_tb.sv", TESTBENCH_DIR / "isq_virus_tb.sv"]
        period = clock_period_ns()
        log, code = simulate(work, files, "isq_virus_tb", ["+test=workload", f"+incdir+{work}", f"+period_ns={period}"],
                             args.timeout)

        bench = re.search(r"^BENCH (PASS|FAIL)(.*)$", log, re.M)
        start = re.search(r"^FIGURE steady_from_ns (\S+)$", log, re.M)
        end = re.search(r"^FIGURE steady_to_ns (\S+)$", log, re.M)
        if code != 0 or not bench:
            tail = " | ".join(log.strip().splitlines()[-3:])
            raise CannotRun(f"the simulation ended with code {code} and no bench result: {tail}")
        if not start or not end:
            raise CannotRun(f"the workload printed no steady window (BENCH {bench.group(1)}{bench.group(2)})")
        samples = read_samples(log, widths, float(start.group(1)), float(end.group(1)))
        if len(samples) < 100:
            raise CannotRun(f"only {len(samples)} cycles in the steady window")
    except CannotRun as error:
        print(f"FAIL  input          {error}")
        print("VIRUS FIGURES FAIL")
        return 2

    result = figures(samples, entries)
    issue_rate = re.search(r"^FIGURE issue_rate (\S+)$", log, re.M)
    window = re.search(r"^window cycles (\d+) to (\d+)", log, re.M)
    print(f"design  {source}")
    print(f"clock   {period} ns")
    print(f"case    {Path(args.cases).resolve()}/{CASE_NAME}.*.hex, ENTRIES {entries}")
    print(f"window  the workload's steady window, {start.group(1)} ns to {end.group(1)} ns "
          f"({'cycles ' + window.group(1) + ' to ' + window.group(2) + ' of the testbench, ' if window else ''}"
          f"{len(samples)} cycles sampled); the testbench gave issue_rate "
          f"{issue_rate.group(1) if issue_rate else 'none'}")
    for name, value in result.items():
        print(f"FIGURE virus_{name} {value:.3f}")

    valid_bar = entries - 1
    passed = bench.group(1) == "PASS"
    report(passed, "bench", f"BENCH {bench.group(1)}{bench.group(2)}")
    for q in range(QUEUES):
        value = result[f"valid_q{q}"]
        passed &= report(value >= valid_bar, f"queue {q}",
                         f"{value:.3f} valid entries on average of {entries}, bar {valid_bar}")
    checks = [
        ("issues", "issues", ISSUES_BAR, "uops issued a cycle"),
        ("load wakeups", "load_wakeups", WAKEUPS_BAR, "load tags broadcast a cycle"),
        ("checkpoints", "checkpoint_writes", CHECKPOINT_WRITES_BAR, "snapshots written a cycle"),
        ("tag lines", "tag_change", TAG_CHANGE_BAR, "share of broadcast lines with a new tag each cycle"),
        ("tag bits", "tag_toggle", TAG_TOGGLE_BAR, "share of tag-line bits toggling each cycle"),
        ("crossing bus", "crossing_toggle", CROSSING_TOGGLE_BAR, "share of crossing-bus bits toggling each cycle"),
    ]
    for item, name, bar, words in checks:
        passed &= report(result[name] >= bar - 1e-9, item, f"{result[name]:.3f} {words}, bar {bar:.3f}")
    print(f"VIRUS FIGURES {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
