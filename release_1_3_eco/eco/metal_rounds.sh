#!/bin/bash
# Rounds of the metal-only ECO stage

# Each round maps the fix onto the spares, wires them on a copy of the start database and routes
# the changed nets alone. A route that ends with violations writes no database, and the spares
# that the violations touch are left out of the next round's choice. The avoided spares are kept
# in METAL_AVOID, which the stage's report lists.
set -u
rounds=${METAL_ROUNDS:-3}
: > "$METAL_AVOID"
for round in $(seq 1 "$rounds"); do
  echo "Metal round $round of at most $rounds"

  # Map the fix
  python3 eco/metal_patch.py $METAL_PATCH_ARGUMENTS --avoid "$METAL_AVOID" > "$METAL_LOGS/metal_patch_$round.log" 2>&1 || {
    tail -n 5 "$METAL_LOGS/metal_patch_$round.log"; echo "FAIL round $round: the fix could not be mapped"; exit 1; }
  grep -E "^(PASS|Spare choice|Free spare)" "$METAL_LOGS/metal_patch_$round.log"

  # Wire the spares
  env ECO_STEP=edit $OPENROAD $OPENROAD_ARGS flow/eco_metal.tcl > "$METAL_LOGS/metal_edit_$round.log" 2>&1 || {
    tail -n 5 "$METAL_LOGS/metal_edit_$round.log"; echo "FAIL round $round: the edit step stopped"; exit 1; }
  grep "^ECO:" "$METAL_LOGS/metal_edit_$round.log"

  # Route the changed nets
  if $OPENROAD $OPENROAD_ARGS flow/eco_route_changed.tcl > "$METAL_LOGS/metal_route_$round.log" 2>&1; then
    grep "^eco_route:" "$METAL_LOGS/metal_route_$round.log"
    echo "Metal round $round routed the changed nets clean"
    echo "$round" > "$METAL_ROUND_FILE"
    exit 0
  fi
  grep "^eco_route:" "$METAL_LOGS/metal_route_$round.log"
  test -s "$ECO_ROUTE_WORK/route_drc.rpt" || { tail -n 5 "$METAL_LOGS/metal_route_$round.log"; echo "FAIL round $round: the route stopped"; exit 1; }
  cp "$ECO_ROUTE_WORK/route_drc.rpt" "$METAL_LOGS/route_drc_$round.rpt"

  # Leave out the spares that the violations touch
  python3 eco/metal_avoid.py --drc "$ECO_ROUTE_WORK/route_drc.rpt" --edit "$ECO_EDIT_SCRIPT" $METAL_AVOID_ARGUMENTS \
    --round "$round" --avoid "$METAL_AVOID" || exit 1
done
echo "FAIL the changed nets did not route clean in $rounds rounds"
exit 1
