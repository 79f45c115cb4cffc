#!/bin/bash
# ============================================================================
# cell_models.sh : functional models of the LVT and SLVT cells
# ============================================================================
# Usage: scripts/cell_models.sh OUTPUT_FOLDER (writes OUTPUT_FOLDER/cells.v)
set -euo pipefail

out=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# Models at SS, the corner of the flow. read_liberty leaves out the clock
# gates, so ICGx2 comes from tests/xprop/icg_model.v.
read_commands=""
count=0
for vt in LVT SLVT; do
  for library in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*; do
    [ -f "$library" ] || { echo "no Liberty file $library"; exit 1; }
    case $library in
      *.gz) unpacked=$out/lib/$(basename "$library" .gz)
            gunzip -c "$library" > "$unpacked" ;;
      *)    unpacked=$library ;;
    esac
    read_commands+="read_liberty -ignore_miss_func $unpacked; "
    count=$((count + 1))
  done
done
[ "$count" -eq 10 ] || { echo "expected 10 Liberty files, found $count"; exit 1; }
yosys -q -l "$out/cells.log" -p "$read_commands opt -full; opt_clean -purge; write_verilog -noattr $out/cells.v"
[ -s "$out/cells.v" ] || { echo "no cell models written"; exit 1; }
