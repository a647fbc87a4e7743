#!/usr/bin/env bash
# Divider phase bench on the RTL, or on the gate-level netlists given as arguments
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/phase_check
patch_file=

usage() {
  echo "usage: $0 [-r rtl_dir] [-p patch] [-w work_dir] [netlist.v ...]" >&2
  exit 2
}

while getopts "r:p:w:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    p) patch_file=$(realpath "$OPTARG") ;;
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Patched copy of the RTL
if [ -n "$patch_file" ]; then
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  cp -r "$rtl_dir" "$work/patched/rtl"
  patch -s -p1 -d "$work/patched" < "$patch_file"
  rtl_dir=$work/patched/rtl
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$root/tb/hsd_phase_tb.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
)
defines=(-DFUNCTIONAL)

if [ $# -eq 0 ]; then
  echo "phase check: RTL in $rtl_dir"
  sources+=("$rtl_dir"/*.sv)
else
  echo "phase check: netlist $*"
  sources+=("$@")

  # The kit's cell models are zero-delay primitives, so a flop behind more clock
  # buffers captures its neighbour's new Q. Cell models built from the Liberty
  # functions update Q with nonblocking assignments, which keeps the order.
  cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/sg13g2_cells.v"
  sources+=("$work/sg13g2_cells.v")

  if grep -qF '\u_clocks.u_gate_half.u_cell' "$@"; then
    defines+=(-DNETLIST_FLAT)
  fi
fi

if ! iverilog -g2012 "${defines[@]}" -s hsd_phase_tb -o "$work/phase.vvp" "${sources[@]}" \
  2> "$work/compile.log"; then
  cat "$work/compile.log"
  echo "PHASE FAIL: the bench did not compile"
  exit 1
fi

status=0
vvp -n "$work/phase.vvp" | tee "$work/phase.log" || status=$?
if [ $status -ne 0 ] || ! grep -q "^PHASE PASS" "$work/phase.log"; then
  exit 1
fi
