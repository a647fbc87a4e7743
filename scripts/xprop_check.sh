#!/usr/bin/env bash
# Four-state Icarus run of the RTL: control outputs known after reset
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
if ! iverilog -g2012 -DFUNCTIONAL -s hsd_xprop_tb -o "$work/xprop.vvp" \
  "$root/tb/hsd_xprop_tb.sv" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/cells/sg13g2_slgcp_1.v" \
  "$rtl_dir"/*.sv 2> "$work/compile.log"; then
  cat "$work/compile.log"
  echo "XPROP FAIL: the bench did not compile"
  exit 1
fi

status=0
vvp -n "$work/xprop.vvp" | tee "$work/xprop.log" || status=$?
if [ $status -ne 0 ] || ! grep -q "^XPROP PASS" "$work/xprop.log"; then
  exit 1
fi
