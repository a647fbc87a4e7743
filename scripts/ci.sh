#!/usr/bin/env bash
# Landing checks: function at both levels, the lane through global placement, early constraints, own checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-6}
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step, logging to build/ci/NAME.log
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 20 "$out/$name.log" | sed 's/^/    /'
  fi
}

# A signoff run passes here when its verdict is PARTIAL, OPEN or PASS: a miss counts only if it is listed as pending
signoff_only() {
  local log=$1
  shift
  signoff run "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

for tool in signoff yosys openroad verilator iverilog make python3; do
  command -v "$tool" > /dev/null || { echo "FAIL tools: $tool is not installed"; echo "0 passed, 1 failed"; exit 1; }
done

# The flow and the mutants run side by side on separate cores
( step lane_flow make ci-flow NUM_CORES=4 > "$out/lane_flow.step" ) &
flow_pid=$!

step hsd_function signoff_only "$out/hsd_function.txt" signoff/hsd.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/signoff_hsd"
step hsd_lane_function signoff_only "$out/hsd_lane_function.txt" signoff/hsd_lane.toml --only lock,design,bench -j "$jobs" --out "$out/signoff_hsd_lane"
step phase scripts/phase_check.sh -w "$out/phase"
step phase_catches_late_qtr bash -c "! scripts/phase_check.sh -w $out/phase_fault -p tests/faults/qtr_enable_late.patch > $out/phase_fault.txt 2>&1 && grep '^PHASE FAIL' $out/phase_fault.txt"
step registers scripts/registers_check.sh -j 3 -w "$out/registers"
step registers_catches_shared_gate bash -c "! scripts/registers_check.sh -j 3 -w $out/registers_fault -p tests/faults/dark_shared_gate.patch > $out/registers_fault.txt 2>&1 && grep '^REGISTERS FAIL' $out/registers_fault.txt"
step frame scripts/frame_check.sh -j 3 -w "$out/frame"
step frame_catches_ring_sof bash -c "! scripts/frame_check.sh -j 3 -w $out/frame_fault -p tests/faults/ring_sof_kept.patch > $out/frame_fault.txt 2>&1 && grep '^FRAME FAIL' $out/frame_fault.txt"
step xprop scripts/xprop_check.sh -w "$out/xprop"
step xprop_catches_unreset bash -c "! scripts/xprop_check.sh -w $out/xprop_fault -p tests/faults/out_valid_no_reset.patch > $out/xprop_fault.txt 2>&1 && grep '^XPROP FAIL' $out/xprop_fault.txt"
step xprop_catches_untied_scan bash -c "! scripts/xprop_check.sh -w $out/xprop_tie_fault -p tests/faults/scan_out_untied.patch > $out/xprop_tie_fault.txt 2>&1 && grep '^XPROP FAIL: hsd_tie_tb' $out/xprop_tie_fault.txt"

wait "$flow_pid"
cat "$out/lane_flow.step"
if grep -q '^PASS' "$out/lane_flow.step"; then passed=$((passed + 1)); else failed=$((failed + 1)); failures+=(lane_flow); fi

step floorplan_catches make check-floorplan-catches
step hsd_lane_early signoff_only "$out/hsd_lane_early.txt" signoff/hsd_lane.toml --early build/hsd_lane/results/3_place.odb --out "$out/early_hsd_lane"
step hsd_synth make top-synth NUM_CORES=8 LANE_VIEW_STAGE=4_cts
step hsd_early signoff_only "$out/hsd_early.txt" signoff/hsd.toml --early build/hsd/results/1_synth.v --out "$out/early_hsd"

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
