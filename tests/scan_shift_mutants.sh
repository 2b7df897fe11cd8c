#!/bin/bash
# Scan shift simulation on damaged netlists

# Makes a cut, a shortened and a reordered chain, and a chain that leaves a synchronizer stage for
# another flop, in copies of a placed netlist, and runs scripts/scan_shift.py on each. Every copy must
# fail, on the damaged chain alone.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${SCAN_BUILD:-build/scan}
netlist=${SCAN_NETLIST:-$build/place.v}
chains=${SCAN_CHAINS:-$build/reports/scan_chains.txt}
chain=${SCAN_MUTANT_CHAIN:-5}
position=${SCAN_MUTANT_POSITION:-500}
status=0

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "scan_shift_mutants: $file is missing"; exit 1; }
done

for mode in cut skip swap synchronizer; do
  mutant=$build/mutant_$mode
  mkdir -p "$mutant"
  echo "scan_shift_mutants: making the $mode mutant"
  python3 tests/scan_cut_chain.py --netlist "$netlist" --chains "$chains" --out "$mutant/netlist.v" \
    --mode "$mode" --chain "$chain" --position "$position" > "$mutant/cut.log" || { cat "$mutant/cut.log"; status=1; continue; }
  cat "$mutant/cut.log"
  damaged=$(sed -n -E 's/^scan_cut_chain: chain ([0-9]+) .*/\1/p' "$mutant/cut.log" | head -n 1)

  # Run the check and keep its verdict
  python3 scripts/scan_shift.py --netlist "$mutant/netlist.v" --chains "$chains" --work "$mutant/work" \
    > "$mutant/scan_shift.log" 2>&1
  verdict=$?
  grep -E "trace: chain|FAIL|PASS$" "$mutant/scan_shift.log" | grep -v " PASS$" | sed "s/^/  /"
  others=$(grep -E "^scan_shift: (trace: )?chain ([0-9]+)" "$mutant/scan_shift.log" | grep -E "FAIL|trace:" \
    | grep -v -E "chain $damaged( |$)" | wc -l)
  wanted="chain $damaged .*FAIL|trace: chain $damaged "
  if [ "$mode" = synchronizer ]; then
    wanted="trace: chain $damaged runs from stage"
  fi
  if [ "$verdict" -ne 0 ] && [ "$others" -eq 0 ] && grep -q -E "$wanted" "$mutant/scan_shift.log"; then
    echo "scan_shift_mutants: $mode mutant caught on chain $damaged"
  else
    echo "scan_shift_mutants: $mode mutant MISSED (exit $verdict, $others findings on other chains), see $mutant/scan_shift.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "scan_shift_mutants: PASS, every mutant caught"
else
  echo "scan_shift_mutants: FAIL"
fi
exit $status
