#!/bin/bash
# ============================================================================
# run.sh : four-state simulation of rcal in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xprop
mkdir -p "$out"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xprop.vvp" -s rcal_xprop_tb \
  tests/xprop/icg_model.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v \
  "${sources[@]}" tests/xprop/rcal_xprop_tb.sv
vvp -n "$out/xprop.vvp" | tee "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
