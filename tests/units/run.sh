#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

seed=1
units=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    *) units+=("$1"); shift ;;
  esac
done
[ ${#units[@]} -eq 0 ] && units=(corr_lane deriv skew_corr fusion gain_track stream_align reg_port control_smoke)

failed=0

# Build one testbench in its own folder, run it, and look for its PASS line
run_bench() {
  local name=$1 dir=$2 top=$3
  shift 3
  mkdir -p "$dir"
  if ! verilator --binary --timing -O2 -j 4 -Wno-fatal \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
      --top-module "$top" -Mdir "$dir" "$@" > "$dir/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir/build.log"
    failed=1
    return
  fi
  if ! timeout 120 "$dir/V$top" "+verilator+seed+$seed" > "$dir/run.log" 2>&1; then
    echo "FAIL $name: simulation did not finish, see $dir/run.log"
    failed=1
    return
  fi
  if grep -q "^PASS" "$dir/run.log" && ! grep -q "^FAIL\|^ERROR\|%Error" "$dir/run.log"; then
    grep "^PASS" "$dir/run.log"
  else
    grep "^FAIL\|^ERROR\|%Error" "$dir/run.log" | head -5
    echo "FAIL $name: see $dir/run.log"
    failed=1
  fi
}

for unit in "${units[@]}"; do
  case "$unit" in
    corr_lane)
      run_bench corr_lane build/units/corr_lane corr_lane_tb tests/units/corr_lane_tb.sv \
        rtl/corr_lane.sv rtl/prefix_adder.sv rtl/table_ram.sv rtl/models/fakeram7_64x28.sv ;;
    deriv|skew_corr)
      for taps in 5 7 9 11; do
        run_bench "$unit DIFF_TAPS=$taps" "build/units/$unit/taps_$taps" "${unit}_tb" -GDIFF_TAPS=$taps \
          "tests/units/${unit}_tb.sv" "rtl/$unit.sv" rtl/prefix_adder.sv
      done ;;
    fusion)
      run_bench fusion build/units/fusion fusion_tb tests/units/fusion_tb.sv rtl/fusion.sv rtl/gain_track.sv \
        rtl/prefix_adder.sv ;;
    gain_track)
      run_bench gain_track build/units/gain_track gain_track_tb tests/units/gain_track_tb.sv rtl/gain_track.sv \
        rtl/prefix_adder.sv ;;
    stream_align)
      run_bench stream_align build/units/stream_align stream_align_tb tests/units/stream_align_tb.sv \
        rtl/stream_align.sv rtl/sync_bit.sv ;;
    reg_port)
      run_bench reg_port build/units/reg_port reg_port_tb tests/units/reg_port_tb.sv rtl/reg_port.sv rtl/sync_bit.sv \
        rtl/reset_sync.sv ;;
    control_smoke)
      run_bench control_smoke build/units/control_smoke control_smoke_tb tests/units/control_smoke_tb.sv \
        -f rtl/sim_files.f ;;
    *)
      echo "FAIL $unit: no such unit"
      failed=1 ;;
  esac
done

exit $failed
