#!/usr/bin/env bash
# Scan shift through every chain of stitched databases: the block's, then for hsd the lane's
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/scan_check
fault_file=

usage() {
  echo "usage: $0 [-f fault.tcl] [-w work_dir] chains.txt block.odb [hsd_lane.odb]" >&2
  exit 2
}

while getopts "f:w:" option; do
  case $option in
    f) fault_file=$(realpath "$OPTARG") ;;
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] && [ $# -le 3 ] || usage

chains=$(realpath "$1")
shift
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Netlists from the databases
# The fault, if any, edits the block's database before its netlist is written.
netlists=()
first=1
index=0
for database in "$@"; do
  netlist=$work/netlist_$index.v
  index=$((index + 1))
  {
    echo "read_db $(realpath "$database")"
    if [ $first -eq 1 ] && [ -n "$fault_file" ]; then
      echo "set ::env(HSD_SCAN_CHAINS) $chains"
      echo "source $fault_file"
    fi
    echo "write_verilog $netlist"
  } > "$work/netlist.tcl"
  if ! openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1; then
    cat "$work/netlist.log"
    echo "SCAN FAIL: no netlist from $database"
    exit 1
  fi
  netlists+=("$netlist")
  first=0
done

defines=()
if grep -q "^module hsd_lane" "${netlists[0]}"; then
  defines+=(-DSCAN_LANE)
fi

awk '{ print $1, $2 }' "$chains" > "$work/lengths.txt"

# Cell models
# As in phase_check.sh: models from the Liberty functions update Q with nonblocking assignments, so a flop behind more
# clock buffers than its neighbour still shifts in order.
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/sg13g2_cells.v"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$root/tb/hsd_scan_tb.sv"
  "${netlists[@]}"
  "$work/sg13g2_cells.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s hsd_scan_tb -o "$work/scan.vvp" "${sources[@]}" \
  2> "$work/compile.log"; then
  cat "$work/compile.log"
  echo "SCAN FAIL: the bench did not compile"
  exit 1
fi

status=0
vvp -n "$work/scan.vvp" +lengths="$work/lengths.txt" | tee "$work/scan.log" || status=$?
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$work/scan.log"; then
  exit 1
fi
