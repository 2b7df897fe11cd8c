#!/bin/bash
# Four-state check of the control outputs after reset
set -euo pipefail

# Take the options: NETLIST runs a gate netlist instead of the RTL of design.json, XCHECK_RTL names a
# folder that replaces rtl/, XCHECK_OUT the build folder and XCHECK_CYCLES the core cycles after release
cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/verify/xcheck}
cycles=${XCHECK_CYCLES:-600}

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

# Check the tools, the kit and the inputs
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7/verilog
for file in tests/xcheck_tb.sv design.json "$kit/fakeram7_256x256.v" "$kit/fakeram7_256x32.v"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# Copy the macro models without their specify blocks, which Icarus cannot parse, and with a
# plain write in place of the kit's OR of the new word into the old one
for macro in fakeram7_256x256 fakeram7_256x32; do
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/$macro.v" > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= wd_in;" "$out/$macro.v" || fail "write of $macro.v not found in the kit model"
done

# Collect the kit's cell models; the RTL uses its clock-gate cell too
cells=$kit/stdcell
for file in asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
            asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
  [ -f "$cells/$file" ] || fail "$cells/$file is missing"
done
cat "$cells"/asap7sc7p5t_{SIMPLE,INVBUF,AO,OA}_RVT_TT_201020.v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" \
  > "$out/cells_R.v"

if [ -n "${NETLIST:-}" ]; then
  [ -f "$NETLIST" ] || fail "netlist $NETLIST is missing"
  label=$(basename "$NETLIST" .v)

  # Give the LVT and SLVT cells copies of the RVT models, the only ones the kit has
  echo "xcheck: writing cell models for LVT and SLVT"
  for flavour in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$out/cells_R.v" |
      sed -e "s/^\(module [A-Za-z0-9_]*_ASAP7_75t_\)R\b/\1$flavour/" > "$out/cells_$flavour.v"
  done
  sources=("$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" "$NETLIST")
else
  label=rtl
  rtl=${XCHECK_RTL:-rtl}
  mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  if [ "$rtl" != "rtl" ]; then
    sources=("${sources[@]/#rtl\//$rtl/}")
  fi
  for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
  done
  sources=("$out/cells_R.v" "${sources[@]}")
fi

# Compile
echo "xcheck: compiling $label"
start=$(date +%s)
iverilog -g2012 -o "$out/$label.vvp" -s xcheck_tb "$out/fakeram7_256x256.v" "$out/fakeram7_256x32.v" "${sources[@]}" \
  tests/xcheck_tb.sv > "$out/$label.compile.log" 2>&1 || {
  grep -v "^.*sorry: ifnone with an edge-sensitive path" "$out/$label.compile.log" | head -20
  fail "iverilog could not compile $label (see $out/$label.compile.log)"
}
# An Icarus that leaves the delayed signals of the kit's timing checks undriven stops every clock gate
if grep -q "will not be driven" "$out/$label.compile.log"; then
  fail "$(iverilog -V 2>&1 | head -1) leaves the cell models' delayed signals undriven; Icarus 13 or later is needed"
fi
echo "xcheck: compiled in $(( $(date +%s) - start )) s"

# Simulate and require the last verdict line to be a pass
echo "xcheck: simulating $label for $cycles core cycles after release"
start=$(date +%s)
status=0
vvp -n "$out/$label.vvp" "+core_cycles=$cycles" > "$out/$label.log" 2>&1 || status=$?
grep "^xcheck\|^XCHECK" "$out/$label.log" || true
echo "xcheck: simulated in $(( $(date +%s) - start )) s"
verdict=$(grep "^XCHECK " "$out/$label.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "XCHECK PASS" ] || grep -q "^XCHECK FAIL" "$out/$label.log"; then
  fail "$label: unknown control outputs or an incomplete run (exit $status, see $out/$label.log)"
fi
echo "XCHECK PASS $label"
