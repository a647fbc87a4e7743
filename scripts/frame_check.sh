#!/usr/bin/env bash
# Frame testbench on the RTL: misplaced and dropped frames, and the frame settings taken at enable
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/frame_check
patch_file=
jobs=${NUM_CORES:-3}
run_limit=600
only=

usage() {
  echo "usage: $0 [-r rtl_dir] [-p patch] [-w work_dir] [-j jobs] [-t test]" >&2
  exit 2
}

while getopts "r:p:w:j:t:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    p) patch_file=$(realpath "$OPTARG") ;;
    w) work=$OPTARG ;;
    j) jobs=$OPTARG ;;
    t) only=$OPTARG ;;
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
echo "frame check: RTL in $rtl_dir"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
)

# name:top:parameters:plusargs
benches=(
  "top:hsd_frame_tb::"
)
if [ -f "$root/tb/hsd_lane_frame_tb.sv" ]; then
  for count in 2 3 4; do
    benches+=("lane_n$count:hsd_lane_frame_tb:-GINTERPOLATORS=$count:")
  done
fi

build() {
  local name=$1 top=$2 parameters=$3
  rm -rf "$work/obj_$name"
  # shellcheck disable=SC2086
  verilator --cc --exe --main --build -j "$jobs" --timing --timescale 1ns/1ps \
    --top-module "$top" $parameters -o bench --Mdir "$work/obj_$name" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique -DFUNCTIONAL \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "$root/tb/$top.sv" "${models[@]}" "$rtl_dir"/*.sv > "$work/build_$name.log" 2>&1
}

# One run; a missing bench, a crash or a time-out is a failure
run() {
  local label=$1 bench=$2
  shift 2
  local log=$work/run.$label.log start=$SECONDS verdict
  if [ ! -x "$bench" ]; then
    echo "run $label: FAIL, the bench did not build"
    return 1
  fi
  (cd "$root" && timeout "$run_limit" "$bench" "$@") > "$log" 2>&1 || true
  verdict=$(grep -v -e "^- " -e "^$" "$log" | tail -n 1)
  if grep -q "BENCH FAIL" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "run $label: FAIL ($((SECONDS - start)) s)"
    grep -m 8 "BENCH FAIL" "$log" || echo "last line: $verdict"
    grep -m 1 "^SUMMARY" "$log" || true
    return 1
  fi
  echo "run $label: PASS ($((SECONDS - start)) s), $(grep -m 1 "^SUMMARY" "$log")"
}

failed=0
total=0
for entry in "${benches[@]}"; do
  IFS=: read -r name top parameters _ <<< "$entry"
  if ! build "$name" "$top" "$parameters"; then
    grep -m 5 "%Error" "$work/build_$name.log" || tail -n 5 "$work/build_$name.log"
    echo "bench $name did not build"
  fi
  if [ "$top" = hsd_frame_tb ]; then
    tests=(ring_sof stale_strips settings_enable enable_clear strip_zero_sof enable_quick)
  else
    tests=(ring_sof)
  fi
  for test in "${tests[@]}"; do
    if [ -n "$only" ] && [ "$test" != "$only" ]; then
      continue
    fi
    total=$((total + 1))
    run "$name.$test" "$work/obj_$name/bench" "+test=$test" || failed=$((failed + 1))
  done
done

if [ "$total" -eq 0 ]; then
  echo "FRAME FAIL: no run matches $only"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FRAME FAIL: $failed of $total runs"
  exit 1
fi
echo "FRAME PASS: $total runs"
