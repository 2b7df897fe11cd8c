#!/bin/bash
# Placement with scan stitching in a scratch folder

# Runs a copy of flow/place.tcl on SCAN_BUILD/floorplan.odb, with flow/scan_chains.tcl sourced right
# after global placement, and writes the placed database, its netlist and the chain list there.
set -euo pipefail
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan}
threads=${SCAN_THREADS:-4}
floorplan=$build/floorplan.odb
script=$build/place_scan.tcl

for tool in openroad /usr/bin/time; do
  command -v "$tool" >/dev/null || { echo "scan_place: $tool is not installed"; exit 1; }
done
[ -f "$floorplan" ] || { echo "scan_place: $floorplan is missing"; exit 1; }
[ -f flow/scan_chains.tcl ] || { echo "scan_place: flow/scan_chains.tcl is missing"; exit 1; }

# Point the placement copy at the scratch folder
echo "scan_place: writing $script from flow/place.tcl"
mkdir -p "$build/reports"
awk -v build="$build" -v threads="$threads" '
  /^source flow\/scan_chains.tcl$/ { next }
  { print }
  /^source flow\/setup.tcl$/ {
    print "set build_dir " build
    print "set report_dir $build_dir/reports"
    print "set thread_count " threads
  }
  /^global_placement / {
    print "source flow/scan_chains.tcl"
  }
  END {
    print "write_verilog $build_dir/place.v"
  }
' flow/place.tcl > "$script"
grep -q '^source flow/scan_chains.tcl$' "$script" || { echo "scan_place: no global_placement line in flow/place.tcl"; exit 1; }

# Place and stitch
echo "scan_place: running openroad with $threads threads, log in $build/place_scan.log"
/usr/bin/time -f "scan_place: %e s, %M kB" -o "$build/place_scan.time" \
  openroad -no_init -no_splash -exit -threads "$threads" "$script" > "$build/place_scan.log" 2>&1 || {
  tail -n 20 "$build/place_scan.log"
  echo "scan_place: FAIL, see $build/place_scan.log"
  exit 1
}
cat "$build/place_scan.time"
grep '^Scan:' "$build/place_scan.log"
for file in place.odb place.v reports/scan_chains.txt; do
  [ -s "$build/$file" ] || { echo "scan_place: FAIL, $build/$file was not written"; exit 1; }
done
echo "scan_place: PASS, $build/place.v and $build/reports/scan_chains.txt written"
