#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODELS = [ROOT / "sim" / "fakeram_32x46.v", ROOT / "sim" / "fakeregfile_32x46.v"]
TRAFFIC_BENCH = ROOT / "tb" / "isq_tb.sv"
FLAG_BENCH = ROOT / "tests" / "assertion" / "isq_flag_assert_tb.sv"
TRAFFIC_RUNS = ["+test=depend", "+test=resets"]
FLAG_MESSAGE = "writes flags without fast"


class CannotRun(Exception):
    """A missing input, a simulator that could not start or a log without its result."""


def report(passed, name, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {text}")
    return passed


# SIMULATOR
# Both command lines come from the make include of the tools, so that this script names
# neither the simulator nor its options.
def tool_variable(name, settings):
    command = ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk",
               f"--eval=print-variable: ; @echo '$({name})'", "print-variable"]
    command += [f"{key}={value}" for key, value in settings.items()]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"could not read {name} from tools/tools.mk: {error}")
    value = result.stdout.strip() if result.returncode == 0 else ""
    if not value:
        raise CannotRun(f"tools/tools.mk defines no {name}")
    return shlex.split(value)


# DESIGN
def design_files(rtl_root):
    design = json.loads((ROOT / "design.json").read_text())
    files = [Path(rtl_root) / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"no RTL file at {missing[0]}")
    return files


# The longest plain piece of each assertion message, so that a report is known by our own text.
def assertion_messages(files):
    messages = []
    for path in files:
        for text in re.findall(r'\$error\("([^"]*)"', path.read_text()):
            messages.append(max(re.split(r"%\d*[a-z]", text), key=len).strip())
    if not messages:
        raise CannotRun("the RTL holds no assertion message")
    return messages


def simulate(work, files, top, plusargs, seed, timeout):
    listing = work / f"{top}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    command = (tool_variable("SIM_RUN", {}) + ["-f", str(listing), "--top", top] + plusargs +
               tool_variable("SIM_RANDOM_START", {"SIM_SEED": seed, "SIM_RANDOM_PART": "isq"}))
    name = "_".join([top, str(seed)] + [argument.strip("+").replace("=", "-") for argument in plusargs])
    log = work / f"{name}.log"
    (work / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation did not end within {timeout} s; see {log}")
    except OSError as error:
        raise CannotRun(f"the simulator could not start: {error}")
    return log.read_text(errors="replace").splitlines(), result.returncode


def fired(lines, messages):
    return [line.strip() for line in lines if any(message in line for message in messages)]


# RUNS
# A traffic run must end clean. The flag run drives a flag writer without fast after reset, so
# exactly that assertion must fire, and only after the mark, which shows the checks wake up.
def check_seed(work, files, messages, seed, timeout):
    passed = True
    for plusargs in TRAFFIC_RUNS:
        lines, code = simulate(work, files + [TRAFFIC_BENCH], "isq_tb", plusargs.split(), seed, timeout)
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if not verdicts:
            raise CannotRun(f"seed {seed} {plusargs}: the bench printed no verdict (exit {code})")
        reports = fired(lines, messages)
        passed &= report(code == 0 and verdicts[-1] == "BENCH PASS" and not reports, f"seed {seed} {plusargs}",
                         reports[0] if reports else f"{verdicts[-1]}, exit {code}")

    lines, code = simulate(work, files + [FLAG_BENCH], "isq_flag_assert_tb", ["+forbidden=1"], seed, timeout)
    marks = [index for index, line in enumerate(lines) if line.startswith("MARK")]
    results = [line for line in lines if line.startswith("RESULT")]
    if not marks or not results:
        raise CannotRun(f"seed {seed} flag run: no mark or result line (exit {code})")
    before = fired(lines[:marks[0]], messages)
    after = fired(lines[marks[0]:], messages)
    others = [line for line in after if FLAG_MESSAGE not in line]
    if before or others:
        passed &= report(False, f"seed {seed} flag writer", (before + others)[0])
    else:
        passed &= report(len(after) == 1 and code != 0 and results[0].startswith("RESULT ok"), f"seed {seed} flag writer",
                         f"{len(after)} report after reset: {after[0] if after else 'none'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT), help="folder that holds the RTL files named in design.json")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--work", default=str(ROOT / "build" / "assertion" / "random_start"))
    parser.add_argument("--timeout", type=int, default=300, help="seconds a simulation")
    args = parser.parse_args()

    passed = True
    try:
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        design = design_files(args.rtl)
        messages = assertion_messages(design)
        print(f"design  {args.rtl}, {len(messages)} assertion messages, seeds {' '.join(map(str, args.seeds))}")
        for seed in args.seeds:
            passed &= check_seed(work, design + MODELS, messages, seed, args.timeout)
    except CannotRun as error:
        print(f"FAIL  input                  {error}")
        print("RANDOM START CHECK FAIL")
        return 2

    print(f"RANDOM START CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
