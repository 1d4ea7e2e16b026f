#!/usr/bin/env bash
# Builds the testbench with Verilator and runs every entry of tb/runs.txt.
set -euo pipefail
# BENCH_ROOT selects a patched copy of rtl/ and tb/, such as an ECO's.
cd "${BENCH_ROOT:-$(dirname "$0")/..}"

files=${SIM_FILES:-rtl/sim_files.f}
period_ns=0.888
build=build/bench
mkdir -p "$build/logs"

verilator --binary --timing -O3 -CFLAGS -O2 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sogamoso_dfe_tb -Mdir "$build/obj" -o sogamoso_dfe_tb \
  -f "$files" tb/*.sv > "$build/logs/build.log" 2>&1 || {
  tail -40 "$build/logs/build.log"
  exit 1
}

status=0
total=0
while read -r entry; do
  [ -z "$entry" ] && continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/sogamoso_dfe_tb" $entry +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  printf '%-24s %6.1f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done < tb/runs.txt
printf '%-24s %6.1f s\n' "total" "$total"
exit $status
