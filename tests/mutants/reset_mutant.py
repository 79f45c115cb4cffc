#!/usr/bin/env python3
# ============================================================================
# reset_mutant.py : slow clk_quarter reset synchronizer against the reset runs
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

RESET_RUNS = ["+test=reset_start", "+test=reset_phases", "+test=reset_traffic", "+test=reset_entry"]
RUN_SECONDS = 120

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique", "-j", "4",
]

# The cell and macro models that the sign-off command would otherwise supply
MODELS = ["tests/xprop/icg_model.v", "sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]

INSTANCE = "reset_sync u_rst_quarter ("


def stage_copy(stages):
    lines = ["", "module reset_sync_quarter (", "  input  logic clk,", "  input  logic rst_n_in,",
             "  output logic rst", ");", "",
             "  logic [%d:0] stage_n;" % (stages - 1), "",
             "  always_ff @(posedge clk)",
             "    stage_n <= {stage_n[%d:0], rst_n_in};" % (stages - 2), "",
             "  assign rst = ~stage_n[%d];" % (stages - 1), "", "endmodule", ""]
    return "\n".join(lines)


def fail(message):
    print("RESET MUTANT FAIL: " + message)
    sys.exit(1)


def mutate(rtl, stages):
    top = os.path.join(rtl, "rcal.sv")
    with open(top) as handle:
        text = handle.read()
    if text.count(INSTANCE) != 1:
        fail("patch does not apply: '%s' found %d times in rtl/rcal.sv" % (INSTANCE, text.count(INSTANCE)))
    text = text.replace(INSTANCE, "reset_sync_quarter u_rst_quarter (")
    with open(top, "w") as handle:
        handle.write(text)
    with open(os.path.join(rtl, "reset_sync.sv"), "a") as handle:
        handle.write(stage_copy(stages))


def build(design, rtl, folder):
    sources = [os.path.join(rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    models = [os.path.join(ROOT, path) for path in MODELS]
    command = ["verilator"] + VERILATOR_FLAGS + [
        "--Mdir", os.path.join(folder, "obj"), "--top-module", design["bench"]["top"], "-o", "bench",
        "-I" + rtl, "-I" + os.path.join(ROOT, "tb")] + models + sources + bench
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.exists(binary):
        fail("build failed in %s, see %s" % (folder, log))
    return binary


def passed(binary, plusargs, period, log):
    command = [binary] + plusargs.split() + ["+period_ns=%s" % period]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write("timed out after %d s\n" % RUN_SECONDS)
        return False, "timed out"
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    good = (result.returncode == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
            and "BENCH FAIL" not in output and "%Error" not in output)
    first = next((line for line in output.splitlines() if line.startswith(("MISMATCH", "%Error"))), "")
    return good, first


def run_all(binary, design, folder, label):
    period = design["clocks"][0]["period_ns"]
    results = {}
    for plusargs in RESET_RUNS:
        name = plusargs.lstrip("+").replace(" +", ",")
        good, first = passed(binary, plusargs, period, os.path.join(folder, "run.%s.log" % name))
        results[name] = good
        print("%-8s %-20s %s%s" % (label, name, "pass" if good else "FAIL", "" if good else "  " + first))
    return results


def main():
    parser = argparse.ArgumentParser(description="Three-stage clk_quarter reset synchronizer mutant.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_mutant"))
    parser.add_argument("--stages", type=int, default=3,
                        help="synchronizer stages of the mutant (2 leaves the design unchanged)")
    args = parser.parse_args()
    if args.stages < 2:
        fail("a synchronizer has at least two stages")

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    missing = [plusargs for plusargs in RESET_RUNS if plusargs not in design["bench"]["plusargs"]]
    if missing:
        fail("runs not in design.json: " + " ".join(missing))

    # original design, which must pass
    original = os.path.join(args.out, "original")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(original)
    binary = build(design, os.path.join(ROOT, "rtl"), original)
    results = run_all(binary, design, original, "original")
    if not all(results.values()):
        fail("the reset runs fail on the original design, so the mutant proves nothing")

    # mutant
    mutant = os.path.join(args.out, "mutant")
    rtl = os.path.join(mutant, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    mutate(rtl, args.stages)
    binary = build(design, rtl, mutant)
    results = run_all(binary, design, mutant, "mutant")

    killed = [name for name, good in results.items() if not good]
    if not killed:
        fail("%d-stage clk_quarter reset synchronizer not killed by %s" % (args.stages, ", ".join(results)))
    print("RESET MUTANT PASS: %d-stage clk_quarter reset synchronizer killed by %s"
          % (args.stages, ", ".join(killed)))


if __name__ == "__main__":
    main()
