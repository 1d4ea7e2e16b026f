#!/usr/bin/env bash
# Usage: tests/scan_shift/run.sh [--self-check] NETLIST CHAINS
set -euo pipefail
cd "$(dirname "$0")/../.."

self_check=0
if [ "${1:-}" = --self-check ]; then
  self_check=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: tests/scan_shift/run.sh [--self-check] NETLIST CHAINS" >&2
  exit 2
fi
netlist=$1
chains=$2
work=build/scan_shift
mkdir -p "$work"
for tool in python3 iverilog vvp flock timeout; do
  command -v $tool > /dev/null || { echo "FAIL scan_shift: $tool not found"; exit 1; }
done

# One run at a time, because every run rewrites the same model copies
exec 9> "$work/.lock"
flock 9

# CELL MODELS
# The flop and latch outputs get 10 ps in these copies. The clock tree is zero-delay in
# simulation, so without it a flop behind more buffers sees the new output of the flop
# before it and data runs through two stages on one edge. The netlist stays as written.
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cat "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v \
  | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$work/cells_R.v"
if ! grep -q "buf #0.01 (QN, int_fwire_IQN)" "$work/cells_R.v"; then
  echo "FAIL scan_shift: no flop output delay added to the cell models"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells_R.v" > "$work/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/cells_R.v" > "$work/cells_SL.v"
models=("$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v)

# The trace writes the bench plan (chains.hex, flops.hex, probes.vh) into its folder only
# when the netlist agrees with the chain list.
trace() {
  local dir=$1 design=$2 list=$3
  mkdir -p "$dir"
  rm -f "$dir"/chains.hex "$dir"/flops.hex "$dir"/probes.vh
  local status=0
  python3 tests/scan_shift/trace_chains.py "$design" "$list" "$dir" "${models[@]}" \
    > "$dir/trace.log" 2>&1 || status=1
  cat "$dir/trace.log"
  return $status
}

compile() {
  local dir=$1 design=$2 plan=$3
  mkdir -p "$dir"
  iverilog -g2012 -I "$plan" -o "$dir/sim.vvp" -s scan_shift_tb tests/scan_shift/scan_shift_tb.v \
    "${models[@]}" rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv "$design" \
    > "$dir/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$dir/build.log" | tail -20
    echo "FAIL scan_shift: build of $design failed"
    return 1
  }
}

shift_check() {
  local dir=$1 plan=$2
  timeout 1800 vvp -n "$dir/sim.vvp" +chains="$plan/chains.hex" +flops="$plan/flops.hex" \
    > "$dir/shift.log" 2>&1 || true
  grep "^PASS\|^FAIL" "$dir/shift.log" || true
  if ! grep -q "^SUMMARY" "$dir/shift.log"; then
    tail -5 "$dir/shift.log"
    echo "FAIL scan_shift: no summary in $dir/shift.log"
    return 1
  fi
  grep "^SUMMARY" "$dir/shift.log"
  ! grep -q "^FAIL" "$dir/shift.log" && grep -q "^SUMMARY 16 of 16 " "$dir/shift.log"
}

# GOOD NETLIST
plan=$work/good
failed=0
trace "$plan" "$netlist" "$chains" || failed=1
if [ $failed -eq 0 ]; then
  compile "$plan" "$netlist" "$plan" && shift_check "$plan" "$plan" || failed=1
fi
if [ $failed -ne 0 ]; then
  echo "FAIL scan_shift: $netlist"
  exit 1
fi
echo "scan_shift: every chain of $netlist traces as listed and shifts"
[ $self_check -eq 1 ] || exit 0

# BAD NETLISTS
# Each bad netlist must fail the trace, and must fail exactly its own chain when shifted
# against the plan of the good netlist.
failed=0
bad_netlist() {
  local name=$1 chain=$2 reason=$3 case=$4
  local dir=$work/$name
  mkdir -p "$dir"
  python3 "tests/cases/$case" "$netlist" "$chains" "$dir/netlist.v" || return 1
  if python3 tests/scan_shift/trace_chains.py "$dir/netlist.v" "$chains" "$dir/plan" "${models[@]}" \
      > "$dir/trace.log" 2>&1 || ! grep -q "^FAIL chain trace: chain $chain: $reason" "$dir/trace.log"; then
    cat "$dir/trace.log"
    echo "FAIL scan_shift: the trace did not catch $name in chain $chain"
    return 1
  fi
  grep "^FAIL" "$dir/trace.log"
  compile "$dir" "$dir/netlist.v" "$plan" || return 1
  if shift_check "$dir" "$plan" > "$dir/check.log" \
      || [ "$(grep -c '^FAIL chain [0-9]*:' "$dir/shift.log")" -ne 1 ] \
      || ! grep -q "^FAIL chain $chain:" "$dir/shift.log"; then
    cat "$dir/check.log"
    echo "FAIL scan_shift: the shift did not fail chain $chain alone for $name"
    return 1
  fi
  grep "^FAIL chain" "$dir/shift.log"
  echo "scan_shift: $name fails the trace and the shift of chain $chain, as it must"
}

# A cut link leaves one flop without a successor, a swapped pair breaks the order and an
# added inverter breaks the polarity. The three builds run side by side.
bad_netlist broken_link 0 ".* feeds 2 scan inputs" scan_broken_link.py > "$work/broken_link.log" 2>&1 &
broken_link=$!
bad_netlist swapped_flops 5 "flop" scan_swapped_flops.py > "$work/swapped_flops.log" 2>&1 &
swapped_flops=$!
bad_netlist extra_inverter 10 "1 inverting link off the D path" scan_extra_inverter.py > "$work/extra_inverter.log" 2>&1 &
extra_inverter=$!
for name in broken_link swapped_flops extra_inverter; do
  wait "${!name}" || failed=1
  cat "$work/$name.log"
done

# BAD CHAIN LISTS
# Only the trace runs here, because the shift reads no chain list.
bad_list() {
  local name=$1 pattern=$2 case=$3
  local dir=$work/$name
  mkdir -p "$dir"
  python3 "tests/cases/$case" --list "$chains" "$dir/scan_chains.txt" || return 1
  if python3 tests/scan_shift/trace_chains.py "$netlist" "$dir/scan_chains.txt" "$dir/plan" "${models[@]}" \
      > "$dir/trace.log" 2>&1 || ! grep -q "^$pattern" "$dir/trace.log"; then
    cat "$dir/trace.log"
    echo "FAIL scan_shift: the trace did not catch $name"
    return 1
  fi
  grep "^FAIL" "$dir/trace.log"
  echo "scan_shift: $name fails the trace, as it must"
}
bad_list named_twice "FAIL chain list: 1 named twice" scan_broken_link.py || failed=1
bad_list swapped_list "FAIL chain trace: chain 5: flop" scan_swapped_flops.py || failed=1
bad_list wrong_clock "FAIL chain trace: chain 15: listed on" scan_wrong_clock.py || failed=1

if [ $failed -ne 0 ]; then
  echo "FAIL scan_shift: a bad case passed or could not run"
  exit 1
fi
echo "scan_shift: every bad case fails, as it must"
