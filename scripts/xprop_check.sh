#!/usr/bin/env bash
# Four-state Icarus runs of the RTL: control outputs known after reset, scan_out tied low
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/xprop_check
patch_file=

usage() {
  echo "usage: $0 [-r rtl_dir] [-p patch] [-w work_dir]" >&2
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
[ $# -eq 0 ] || usage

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

echo "xprop check: RTL in $rtl_dir"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
  "$rtl_dir"/*.sv
)

# Both benches run whatever the other gives: hsd_xprop_tb (control outputs after reset, bus and macro pins) and
# hsd_tie_tb (scan_out tied low)
failed=0
for bench in hsd_xprop_tb hsd_tie_tb; do
  if ! iverilog -g2012 -DFUNCTIONAL -s "$bench" -o "$work/$bench.vvp" "$root/tb/$bench.sv" "${sources[@]}" \
    2> "$work/$bench.compile.log"; then
    cat "$work/$bench.compile.log"
    echo "XPROP FAIL: $bench did not compile"
    failed=1
    continue
  fi
  status=0
  vvp -n "$work/$bench.vvp" | tee "$work/$bench.log" || status=$?
  if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$work/$bench.log"; then
    echo "XPROP FAIL: $bench"
    failed=1
  fi
done
exit $failed
