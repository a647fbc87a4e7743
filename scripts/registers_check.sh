#!/usr/bin/env bash
# Register testbench on the RTL, or on the gate-level netlists given as arguments
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
work=$root/build/registers_check
patch_file=
jobs=${NUM_CORES:-3}

usage() {
  echo "usage: $0 [-r rtl_dir] [-p patch] [-w work_dir] [-j jobs] [netlist.v ...]" >&2
  exit 2
}

while getopts "r:p:w:j:" option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    p) patch_file=$(realpath "$OPTARG") ;;
    w) work=$OPTARG ;;
    j) jobs=$OPTARG ;;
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
  "$root/tb/hsd_registers_tb.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/cells/sg13g2_slgcp_1.v"
)

if [ $# -eq 0 ]; then
  echo "registers check: RTL in $rtl_dir"
  sources+=("$rtl_dir"/*.sv)
else
  echo "registers check: netlist $*"
  sources+=("$@")

  # Cell models from the Liberty functions, whose flip-flops update with nonblocking assignments
  cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/sg13g2_cells.v"
  sources+=("$work/sg13g2_cells.v")
fi

rm -rf "$work/obj"
if ! verilator --cc --exe --main --build -j "$jobs" --timing --timescale 1ns/1ps \
  --top-module hsd_registers_tb -o bench --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -m 5 "%Error" "$work/build.log" || tail -n 5 "$work/build.log"
  echo "REGISTERS FAIL: the bench did not build"
  exit 1
fi

# From zeros, from a random start and from all ones
starts=(
  "zeros:+verilator+rand+reset+0"
  "random:+verilator+rand+reset+2 +verilator+seed+7"
  "ones:+verilator+rand+reset+1"
)
failed=0
for entry in "${starts[@]}"; do
  name=${entry%%:*}
  log=$work/run.$name.log
  start=$SECONDS
  # shellcheck disable=SC2086
  (cd "$root" && "$work/obj/bench" ${entry#*:}) > "$log" 2>&1 || true
  verdict=$(grep -v -e "^- " -e "^$" "$log" | tail -n 1)
  if grep -q "BENCH FAIL" "$log" || [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    echo "run $name: FAIL ($((SECONDS - start)) s)"
    grep -m 5 "BENCH FAIL" "$log" || echo "last line: $verdict"
  else
    echo "run $name: PASS ($((SECONDS - start)) s), $(grep -m 1 "words taken" "$log")"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "REGISTERS FAIL: $failed of ${#starts[@]} runs"
  exit 1
fi
echo "REGISTERS PASS: ${#starts[@]} runs"
