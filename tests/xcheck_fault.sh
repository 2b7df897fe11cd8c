#!/bin/bash
# Four-state check on a bad input: a copy of the RTL whose PM engine loses one reset must fail
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/verify/xcheck_fault
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL and plant the lost reset
cp -r rtl "$out/rtl"
if ! patch -s -d "$out" -p1 < tests/cases/xcheck_lost_reset.patch; then
  echo "XCHECK FAULT ERROR the patch did not apply"
  exit 1
fi
echo "xcheck fault: pm_exit_req has no reset in $out/rtl"

# The check must fail and name the output
XCHECK_RTL=$out/rtl XCHECK_OUT=$out scripts/xcheck.sh > "$out/xcheck.log" 2>&1
status=$?
cat "$out/xcheck.log"
if [ "$status" -ne 0 ] && grep -q "^XCHECK FAIL .* pm_exit_req is" "$out/xcheck.log"; then
  echo "XCHECK FAULT CAUGHT"
  exit 0
fi
echo "XCHECK FAULT MISSED (exit $status)"
exit 1
