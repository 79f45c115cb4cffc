#!/bin/bash
# ============================================================================
# run.sh : four-state simulation of rcal in Icarus
# ============================================================================
# Icarus does not elaborate every SystemVerilog construct of the RTL, so Yosys
# first writes the RTL as plain Verilog processes (no mapping, no
# optimization beyond removing unused wires), which Icarus then simulates with
# four-state values from power-up.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xprop
mkdir -p "$out"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib tests/xprop/icg_model.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v
  read_slang --ignore-assertions ${sources[*]} --top rcal
  hierarchy -top rcal
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/rcal_processes.v
"

iverilog -g2012 -o "$out/xprop.vvp" -s rcal_xprop_tb \
  tests/xprop/icg_model.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v \
  "$out/rcal_processes.v" tests/xprop/rcal_xprop_tb.sv
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
