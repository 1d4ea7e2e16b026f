#!/usr/bin/env bash
# Usage: tests/reset_x/run.sh NETLIST
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
work=build/reset_x
mkdir -p "$work"

# Run-time copies of the kit's cell models, one per threshold flavour
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$stdcell"/asap7sc7p5t_*.v > "$work/cells_R.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells_R.v" > "$work/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/cells_R.v" > "$work/cells_SL.v"

iverilog -g2012 -o "$work/sim.vvp" -s reset_x_tb tests/reset_x/reset_x_tb.v \
  "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v \
  rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv "$netlist" > "$work/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/build.log" | tail -20
  exit 1
}

vvp -n "$work/sim.vvp" > "$work/reset.log" 2>&1 || true
vvp -n "$work/sim.vvp" +no_reset > "$work/no_reset.log" 2>&1 || true

if ! grep -q "^PASS" "$work/reset.log" || grep -q "^FAIL" "$work/reset.log"; then
  echo "FAIL reset_x: control outputs after reset"
  cat "$work/reset.log"
  exit 1
fi
grep "^PASS" "$work/reset.log"

# Without any reset the same check must fail, or it proves nothing
if ! grep -q "^FAIL" "$work/no_reset.log"; then
  echo "FAIL reset_x: the check passed with no reset applied"
  cat "$work/no_reset.log"
  exit 1
fi
echo "reset_x: fails with no reset applied, as it must"
