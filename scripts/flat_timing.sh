#!/usr/bin/env bash
# Flat timing or clock figures of hsd with its four lanes, in one sta session a corner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flat
fault_file=
threads=3

usage() {
  echo "usage: $0 [-f fault.tcl] [-w work_dir] timing|clocks hsd.odb hsd.spef hsd_lane.odb hsd_lane.spef" >&2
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
[ $# -eq 5 ] || usage

check=$1
case $check in
  timing) modes="func shift" script=$root/scripts/flat_timing.tcl verdict=FLAT ;;
  clocks) modes="func" script=$root/scripts/clock_check.tcl verdict=CLOCKS ;;
  *) usage ;;
esac

# Inputs
# A missing or empty file fails here rather than in sta, whose messages would be lost among its warnings.
missing=()
for file in "${@:2}"; do
  [ -s "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "$verdict FAIL: missing ${missing[*]}"
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Netlists
# The flow's 6_final.v leaves the antenna diodes out as physical cells, but the extracted nets run through the diodes'
# pins, so a net read against it falls apart between driver and load. Each netlist is written again from its database
# with the diodes in, and only fillers and decaps left out.
for level in hsd:$2 hsd_lane:$4; do
  netlist=$work/${level%%:*}.v
  {
    echo "read_db $(realpath "${level#*:}")"
    echo 'set spacers {}'
    echo 'foreach lib [[ord::get_db] getLibs] {'
    echo '  foreach master [$lib getMasters] {'
    echo '    if { [$master getType] eq "CORE_SPACER" } { lappend spacers [$master getName] }'
    echo '  }'
    echo '}'
    echo "write_verilog -remove_cells \$spacers $netlist"
  } > "$work/netlist.tcl"
  rm -f "$netlist"
  if ! openroad -no_init -no_splash -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || [ ! -s "$netlist" ]; then
    tail -n 5 "$work/netlist.log"
    echo "$verdict FAIL: no netlist from ${level#*:}"
    exit 1
  fi
done
export HSD_TOP_NETLIST=$work/hsd.v HSD_TOP_SPEF=$(realpath "$3")
export HSD_LANE_NETLIST=$work/hsd_lane.v HSD_LANE_SPEF=$(realpath "$5")
export HSD_FAULT=$fault_file

# Sessions
entries=()
failed=0
for mode in $modes; do
  for corner in slow fast; do
    log=$work/${check}_${mode}_$corner.log
    HSD_MODE=$mode HSD_CORNER=$corner sta -no_init -no_splash -threads $threads -exit "$script" > "$log" 2>&1
    status=$?
    grep -E "^(slack|edge|edges|merge|clock|gated|crossings) " "$log"
    result=$(sed -n 's/^result //p' "$log")
    over=$(sed -n 's/^over [^:]*: //p' "$log")
    if [ -n "$over" ]; then
      entries+=("$result ($over)")
      failed=1
    elif [ $status -ne 0 ] || [ -z "$result" ]; then
      grep -m 3 "^Error" "$log"
      entries+=("$mode $corner did not run")
      failed=1
    else
      entries+=("$result")
    fi
  done
done

summary=$(printf "; %s" "${entries[@]}")
if [ $failed -ne 0 ]; then
  echo "$verdict FAIL: ${summary#; }"
  echo "logs in $work"
  exit 1
fi
echo "$verdict PASS: ${summary#; }"
