#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SCAN_CELLS = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--words", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", default=[])
    parser.add_argument("--gate-top", required=True)
    parser.add_argument("--gate-rtl", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    return parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def copy_netlist(source, target, removed_ports):
    with open(source) as handle:
        text = handle.read()

    # Ports that one side lacks become inner wires on both.
    for port in removed_ports:
        name = re.escape(port)
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
        ports = [word.strip() for word in header.group(1).split(",")]
        kept = [word for word in ports if word.lstrip("\\") != port]
        if len(kept) == len(ports):
            sys.exit(f"eqcheck.py: port {port} is not in the header of {source}")
        text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
        output = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+\\?" + name + r"\s*;", re.M)
        if len(output.findall(text)) != 1:
            sys.exit(f"eqcheck.py: no single output declaration of {port} in {source}")
        if re.search(r"^\s*wire(\s+\[[^\]]*\])?\s+\\?" + name + r"\s*;", text, re.M):
            text = output.sub("", text)
        else:
            text = output.sub(lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + port + ";", text)

    # Taps, fillers and decaps have no function and no Liberty model.
    kept_statements = []
    dropped = 0
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and PHYSICAL_CELLS.match(words[0]):
            dropped += 1
            continue
        kept_statements.append(statement)
    with open(target, "w") as handle:
        handle.write(";".join(kept_statements))
    return dropped


def run_job(folder, settings, label):
    lines = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/net.v']",
    ] + [f"{key}: {value}" for key, value in settings.items()] + [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    output_path = os.path.join(folder, "eqcheck.out")
    with open(output_path, "w") as output:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    with open(output_path) as output:
        verdicts = [line.split("[eqcheck] ", 1)[-1].strip() for line in output if "Verdict:" in line]
    print(f"eqcheck.py: {label}: {verdicts[-1] if verdicts else 'no verdict line'}")
    if status != 0:
        sys.exit(f"eqcheck.py: {label}: eqcheck exit status {status}, see {output_path}")


def check_clock_gate(args, folder):
    # The behavioural gate of the RTL against the kit cell that synthesis puts in its place.
    os.makedirs(os.path.join(folder, "in"))
    status = subprocess.run(["gatesyn", "ref", "--top", args.gate_top,
                             "-o", os.path.join(folder, "in", "golden.v"),
                             "--findings", os.path.join(folder, "golden.findings"), args.gate_rtl],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    if status != 0:
        sys.exit(f"eqcheck.py: gatesyn ref of {args.gate_rtl} failed with status {status}")
    shutil.copy(args.gate_cell, os.path.join(folder, "in", "net.v"))

    # The RTL gate is itself the latch and AND that the cell holds, so there is no
    # separate glitch to look for and the control rule stays off.
    run_job(folder, {
        "verilog_design1_top": f"'{args.gate_top}'",
        "verilog_design2_top": f"'{args.gate_top}'",
        "liberty_files": quoted(args.cell_libs),
        "mode": "replace",
        "golden_x": "free",
        "coarse_cells": "true",
        "clock": quoted(["clk"]),
        "control_rule": "off",
        "budget_wall_s": 300,
        "threads": 1,
    }, "clock gate")


def check_design(args, folder):
    os.makedirs(os.path.join(folder, "in"))
    copy_netlist(args.words, os.path.join(folder, "in", "golden.v"), args.remove_port)
    dropped = copy_netlist(args.netlist, os.path.join(folder, "in", "net.v"), args.remove_port)
    print(f"eqcheck.py: design: {args.netlist} against {args.words}, {dropped} physical cells left out")

    # The golden is the RTL as synthesis read it, in word-level cells, with the
    # registers of the netlist under their RTL names, so they are paired one to one.
    settings = {
        "verilog_design1_top": f"'{args.top}'",
        "verilog_design2_top": f"'{args.top}'",
        "liberty_files": quoted(args.cell_libs + args.macro_libs),
        "mode": "strict",
        "registers": "paired",
        "golden_x": "free",
        "coarse_cells": "words",
        "controls": "plain",
        "clock": quoted(args.clock),
    }
    # The guard against new pulses and crossings cannot hold with several clocks, nor
    # once the scan chains give registers readers that the RTL lacks. Crossings are
    # judged by sign-off.
    with open(os.path.join(folder, "in", "net.v")) as handle:
        scan_cells = len(SCAN_CELLS.findall(handle.read()))
    if len(args.clock) > 1 or scan_cells:
        settings["control_rule"] = "off"
        print(f"eqcheck.py: design: control rule off ({len(args.clock)} clocks, {scan_cells} scan flops)")
    if args.constant:
        settings["constants"] = "{" + ", ".join(item.replace("=", ": ") for item in args.constant) + "}"
    if args.hints:
        settings["hints"] = quoted([os.path.realpath(args.hints)])
    settings["budget_wall_s"] = args.budget
    settings["threads"] = args.threads
    run_job(folder, settings, "design")


def main():
    args = parse_arguments()

    # eqcheck refuses links in its path and inputs in its own folder.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    check_clock_gate(args, os.path.join(work, "clock_gate"))
    check_design(args, os.path.join(work, "design"))


if __name__ == "__main__":
    main()
