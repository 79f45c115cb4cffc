#!/bin/bash
# ============================================================================
# run.sh : scan shift simulation through every chain
# ============================================================================
# Usage: tests/scan/run.sh [database.odb | netlist.v]
set -euo pipefail
cd "$(dirname "$0")/../.."

input=${1:-build/flow/place.odb}
out=build/scan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
margin=64

# A step that cannot run fails the check
fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}
trap 'fail "step failed: $BASH_COMMAND"' ERR

for tool in openroad yosys iverilog vvp python3 gunzip; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -f "$input" ] || fail "no input $input"
mkdir -p "$out/lib"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
case $input in
  *.odb)
    netlist=$out/rcal_scan.v
    SCAN_DB=$input SCAN_NETLIST=$netlist \
      openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl > "$out/netlist.log" 2>&1
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "input must be an .odb database or a .v netlist"
    ;;
esac

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of the LVT and SLVT cells at SS, the corner of the flow.
# read_liberty leaves out the clock gates, so ICGx2 comes from a hand model,
# and the trace step below fails on any other cell without a model.
scripts/cell_models.sh "$out"

models=("$out/cells.v" tests/xprop/icg_model.v sim/fakeram_256x64.v sim/fakeregfile_64x64.v)

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
longest=$(python3 tests/scan/scan_chains.py trace --netlist "$netlist" --models "${models[@]}" \
  --physical "$out/physical_cells.v" --chains "$out/chains.txt")

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "${models[@]}" "$out/physical_cells.v" "$netlist" tests/scan/scan_shift_tb.sv > "$out/compile.log" 2>&1
vvp -n "$out/scan_shift.vvp" +cycles=$((longest + margin)) +margin=$margin > "$out/shift.log"
grep -q '^SHIFT chain' "$out/shift.log" || fail "$(cat "$out/shift.log")"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The report prints the verdict itself and exits with 2 on a failed chain
trap - ERR
status=0
python3 tests/scan/scan_chains.py report --chains "$out/chains.txt" --shift "$out/shift.log" || status=$?
case $status in
  0) exit 0 ;;
  2) exit 1 ;;
  *) fail "report step failed" ;;
esac
