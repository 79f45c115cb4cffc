#!/usr/bin/env python3
# ============================================================================
# run.py : power-up states and random starts of rcal_tb
# ============================================================================

import argparse
import collections
import concurrent.futures
import csv
import hashlib
import json
import re
import resource
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WRAPPER = "tests/reset_states/reset_states_tb.sv"
MODELS = ["sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v", "tests/xprop/icg_model.v"]

# Same Verilator settings as the sign-off bench
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--x-initial", "unique", "--x-assign", "unique",
    "--top-module", "reset_states_tb", "-o", "reset_states",
]

SYNCHRONIZERS = ["rst_ref", "rst_half", "rst_quarter", "rst_ring"]

STATES = (
    [f"divider_count_{count}_half_{half}_quarter_{quarter}"
     for count in range(4) for half in range(2) for quarter in range(2)]
    + [f"reset_delay_top_{top}_rest_{rest}" for top in range(2) for rest in range(2)]
    + [f"{name}_meta_{meta}_sync_{sync}" for name in SYNCHRONIZERS for meta in range(2) for sync in range(2)]
    + ["estimator_write", "estimator_apply", "estimator_divide"]
)

# Flip-flops that a directed state leaves alone start from all zeros or all ones
BACKGROUNDS = {"zeros": "+verilator+rand+reset+0", "ones": "+verilator+rand+reset+1"}
STATE_RUN = "+test=reset_start"
RUN_SECONDS = 120

FAILURE_LINE = re.compile(r"MISMATCH|Assertion failed|%Error|RESET CHECK FAIL|BENCH FAIL")
ENTRY_LINE = re.compile(r"^RESET ENTRIES (\d+), exact for the slot strobe (\d+), for the tap port (\d+), "
                        r"strobe high from edge 2 in (\d+), beat valid from edge h \+ 4 in (\d+)", re.M)
TIME_IN_LINE = re.compile(r"\[\d+\] |at [0-9.]+ ns")


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
def sha256(path):
    return hashlib.sha256((ROOT / path).read_bytes()).hexdigest()


def build(design, out, jobs):
    bench = design["bench"]
    sources = MODELS + design["files"] + bench["files"] + [WRAPPER]
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--Mdir", str(out / "obj"), "--build-jobs", str(jobs)] + sources)
    (out / "build.log.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    hashes = {path: sha256(path) for path in sources}
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"build failed, see {out / 'build.log'}")
        sys.exit(1)
    if hashes != {path: sha256(path) for path in sources}:
        print("sources changed during the build")
        sys.exit(1)
    (out / "sources.sha256").write_text("".join(f"{value}  {path}\n" for path, value in hashes.items()))
    return hashes


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def no_core_files():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))


def run_one(binary, arguments, log_path):
    command = [str(binary)] + arguments
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS, preexec_fn=no_core_files)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        code = None
    log_path.parent.mkdir(parents=True, exist_ok=True)
    log_path.write_text(text)
    return command, code, text


def judge(code, text, state=None, need_entries=False):
    first = next((line.strip() for line in text.splitlines() if FAILURE_LINE.search(line)), "")
    entries = ENTRY_LINE.search(text)
    if code is None:
        return "fail", f"time-out after {RUN_SECONDS} s"
    if first:
        return "fail", first
    if code != 0:
        return "fail", f"exit code {code}"
    if "BENCH PASS" not in text:
        return "fail", "no BENCH PASS line"
    if "RESET STATES PASS" not in text:
        return "fail", "no RESET STATES verdict"
    if "assertions on at" not in text:
        return "fail", "assertions never switched on"
    if state and f"power-up state {state} applied" not in text:
        return "fail", f"power-up state {state} not reported as applied"
    if need_entries and (entries is None or int(entries.group(2)) == 0 or int(entries.group(3)) == 0):
        return "fail", "no reset entry measured exactly"
    return "pass", ""


def run_all(jobs, tasks):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda task: task(), tasks))


def write_rows(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def states_step(binary, out, period, jobs):
    tasks = []
    for background, flag in BACKGROUNDS.items():
        for state in STATES:
            def task(state=state, background=background, flag=flag):
                arguments = [flag, f"+state={state}", STATE_RUN, f"+period_ns={period}"]
                command, code, text = run_one(binary, arguments, out / "logs" / "states" / f"{state}.{background}.log")
                verdict, first = judge(code, text, state=state)
                return [state, background, verdict, first, " ".join(command)]
            tasks.append(task)
    rows = run_all(jobs, tasks)
    write_rows(out / "states.csv", ["state", "background", "verdict", "first_failure", "command"], rows)
    return rows


def entry_step(binary, out, period, jobs, plusargs):
    runs = [entry for entry in plusargs if re.search(r"\+test=reset_", entry)]
    if not runs:
        print("no reset run in design.json")
        return [["", "", "0", "0", "0", "0", "0", "fail", "no reset run in design.json", ""]]
    tasks = []
    for background, flag in BACKGROUNDS.items():
        for entry in runs:
            def task(entry=entry, background=background, flag=flag):
                name = entry.replace("+", "").replace(" ", ",")
                arguments = [flag] + entry.split() + [f"+period_ns={period}"]
                command, code, text = run_one(binary, arguments, out / "logs" / "entry" / f"{name}.{background}.log")
                verdict, first = judge(code, text, need_entries=True)
                counts = ENTRY_LINE.search(text)
                counts = counts.groups() if counts else ("0",) * 5
                return [name, background, *counts, verdict, first, " ".join(command)]
            tasks.append(task)
    rows = run_all(jobs, tasks)
    write_rows(out / "entry.csv", ["run", "background", "entries", "strobe_exact", "tap_exact", "late_strobe",
                                   "late_beat", "verdict", "first_failure", "command"], rows)
    return rows


def random_step(binary, out, period, jobs, plusargs, starts):
    tasks = []
    for seed in range(1, starts + 1):
        def task(seed=seed):
            entry = plusargs[(seed - 1) % len(plusargs)]
            name = entry.replace("+", "").replace(" ", ",")
            arguments = (["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
                         + entry.split() + [f"+period_ns={period}"])
            command, code, text = run_one(binary, arguments, out / "logs" / "random" / f"{seed}.log")
            verdict, first = judge(code, text)
            return [seed, name, verdict, first, " ".join(command)]
        tasks.append(task)
    rows = run_all(jobs, tasks)
    write_rows(out / "random_starts.csv", ["seed", "run", "verdict", "first_failure", "command"], rows)
    return rows


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
def failure_groups(rows, key_column, verdict_column, first_column):
    groups = collections.OrderedDict()
    for row in rows:
        if row[verdict_column] == "fail":
            text = TIME_IN_LINE.sub("", row[first_column])
            groups.setdefault(text, []).append(str(row[key_column]))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/reset_states")
    parser.add_argument("--starts", type=int, default=2000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--steps", default="states,entry,random")
    arguments = parser.parse_args()

    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = design["bench"]["plusargs"]
    jobs = min(arguments.jobs, 4)
    steps = arguments.steps.split(",")

    hashes = build(design, out, jobs)
    binary = out / "obj" / "reset_states"
    summary = [f"tb/rcal_tb.sv sha256 {hashes['tb/rcal_tb.sv']}",
               f"binary {binary}", ""]
    failed = 0

    if "states" in steps:
        rows = states_step(binary, out, period, jobs)
        misses = [row for row in rows if row[2] == "fail"]
        failed += len(misses)
        summary.append(f"power-up states: {len(rows)} runs ({len(STATES)} states, {len(BACKGROUNDS)} backgrounds), "
                       f"{len(misses)} failed")
        for row in misses:
            summary.append(f"  {row[0]} ({row[1]}): {row[3]}")

    if "entry" in steps:
        rows = entry_step(binary, out, period, jobs, plusargs)
        misses = [row for row in rows if row[7] == "fail"]
        failed += len(misses)
        totals = [sum(int(row[column]) for row in rows) for column in range(2, 7)]
        summary.append(f"reset entry: {len(rows)} runs, {totals[0]} reset entries, exact for the slot strobe "
                       f"{totals[1]}, for the tap port {totals[2]}, {len(misses)} failed")
        summary.append(f"  entries with a strobe high from edge 2: {totals[3]}, "
                       f"with a beat valid from edge h + 4: {totals[4]}")
        for row in misses:
            summary.append(f"  {row[0]} ({row[1]}): {row[8]}")

    if "random" in steps:
        rows = random_step(binary, out, period, jobs, plusargs, arguments.starts)
        misses = [row for row in rows if row[2] == "fail"]
        failed += len(misses)
        summary.append(f"random starts: {len(rows)} seeds, {len(misses)} failed")
        for text, seeds in failure_groups(rows, 0, 2, 3).items():
            shown = ", ".join(seeds[:12]) + (" ..." if len(seeds) > 12 else "")
            summary.append(f"  {len(seeds)} x {text} (seeds {shown})")
        if misses:
            summary.append(f"  repeat: cd {ROOT} && {misses[0][4]}")

    summary.append("")
    summary.append("RESET STATES PASS" if failed == 0 else f"RESET STATES FAIL ({failed} runs)")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
