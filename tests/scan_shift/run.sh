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

# One run at a time, because every run rewrites the same model copies
exec 9> "$work/.lock"
flock 9

# CELL MODELS
# The flop and latch outputs get 10 ps in these copies. The clock tree is zero-delay in
# simulation, so without it a flop behind more buffers sees the new output of the flop
# before it and data runs through two stages on one edge. The netlist stays as written.
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cat "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v \
  | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$work/cells_R.v"
if ! grep -q "buf #0.01 (QN, int_fwire_IQN)" "$work/cells_R.v"; then
  echo "FAIL scan_shift: no flop output delay added to the cell models"
  exit 1
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells_R.v" > "$work/cells_L.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/cells_R.v" > "$work/cells_SL.v"

compile() {
  local dir=$1 design=$2
  mkdir -p "$dir"
  iverilog -g2012 -o "$dir/sim.vvp" -s scan_shift_tb tests/scan_shift/scan_shift_tb.v \
    "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v \
    rtl/models/fakeram7_64x28.sv rtl/models/fakeram_256x128.sv "$design" > "$dir/build.log" 2>&1 || {
    grep -v "sorry: ifnone" "$dir/build.log" | tail -20
    echo "FAIL scan_shift: build of $design failed"
    return 1
  }
}

list_check() {
  local dir=$1 design=$2 list=$3
  mkdir -p "$dir"
  local status=0
  python3 tests/scan_shift/chain_list.py "$design" "$list" "$dir/lengths.hex" > "$dir/chains.log" 2>&1 || status=1
  cat "$dir/chains.log"
  return $status
}

shift_check() {
  local dir=$1
  vvp -n "$dir/sim.vvp" +lengths="$dir/lengths.hex" > "$dir/shift.log" 2>&1 || true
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
failed=0
list_check "$work/good" "$netlist" "$chains" || failed=1
compile "$work/good" "$netlist"
shift_check "$work/good" || failed=1
if [ $failed -ne 0 ]; then
  echo "FAIL scan_shift: $netlist"
  exit 1
fi
echo "scan_shift: every chain of $netlist shifts"
[ $self_check -eq 1 ] || exit 0

# BROKEN LINK
# One SI moved onto its predecessor's SI net: that chain loses a stage and must fail alone.
bad=$work/broken_link
mkdir -p "$bad"
python3 tests/cases/scan_broken_link.py "$netlist" "$chains" "$bad/netlist.v"
list_check "$bad" "$bad/netlist.v" "$chains" || {
  echo "FAIL scan_shift: the broken netlist no longer matches its chain list"
  exit 1
}
compile "$bad" "$bad/netlist.v"
if shift_check "$bad" || [ "$(grep -c '^FAIL chain [0-9]*:' "$bad/shift.log")" -ne 1 ]; then
  echo "FAIL scan_shift: the broken link did not fail exactly one chain"
  exit 1
fi
echo "scan_shift: the broken link fails its chain, as it must"

# BROKEN CHAIN LIST
# Only the list check runs here, because the shift itself does not read flop names.
python3 tests/cases/scan_broken_link.py --list "$chains" "$bad/scan_chains.txt"
if python3 tests/scan_shift/chain_list.py "$netlist" "$bad/scan_chains.txt" "$bad/list_lengths.hex" \
    > "$bad/list.log" 2>&1 || ! grep -q "^FAIL chain list" "$bad/list.log"; then
  cat "$bad/list.log"
  echo "FAIL scan_shift: the flop named twice in the chain list was not caught"
  exit 1
fi
grep "^FAIL chain list" "$bad/list.log"
echo "scan_shift: the broken chain list fails the list check, as it must"
