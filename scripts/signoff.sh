#!/usr/bin/env bash
# Sign-off of one level on its final database: the signoff command, and after the top the project's own checks
# Usage: scripts/signoff.sh hsd_lane | hsd
set -u
level=${1:?usage: $0 hsd_lane|hsd}
cd "$(dirname "$0")/.."

out=build/own
mkdir -p "$out"
lane=build/hsd_lane/results
top=build/hsd/results
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s): $(tail -n 1 "$out/$name.log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s): $(tail -n 1 "$out/$name.log")"
  fi
}

# Only SIGNOFF PASS is signed off; OPEN still counts as a miss here.
signoff_level() {
  local log=$out/verdict_$1.txt
  signoff run "signoff/$1.toml" -j "${SIGNOFF_JOBS:-8}" --record | tee "$log"
  grep -q "^SIGNOFF PASS" "$log"
}

step "signoff_$level" signoff_level "$level"
if [ "$level" = hsd_lane ]; then
  [ "$failed" -eq 0 ]
  exit
fi

# Own checks on the final layout
step flat_timing scripts/flat_timing.sh -w "$out/flat" timing "$top/6_final.odb" "$top/6_final.spef" "$lane/6_final.odb" "$lane/6_final.spef"
step clocks scripts/flat_timing.sh -w "$out/clocks" clocks "$top/6_final.odb" "$top/6_final.spef" "$lane/6_final.odb" "$lane/6_final.spef"
step utilization openroad -no_init -no_splash -python -exit scripts/utilization.py "$lane/3_place.odb" "$top/6_final.odb" --final "$lane/6_final.odb"
step scan_hsd_lane scripts/scan_check.sh -w "$out/scan_hsd_lane" "$lane/scan_chains.txt" "$lane/6_final.odb"
step scan_hsd scripts/scan_check.sh -w "$out/scan_hsd" "$top/scan_chains.txt" "$top/6_final.odb" "$lane/6_final.odb"
step phase_netlist scripts/phase_check.sh -w "$out/phase" "$top/6_final.v" "$lane/6_final.v"
step registers_netlist scripts/registers_check.sh -w "$out/registers" "$top/6_final.v" "$lane/6_final.v"
step xprop scripts/xprop_check.sh -w "$out/xprop"

[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
