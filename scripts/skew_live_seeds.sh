#!/usr/bin/env bash
# Runs test=skew_live of the bench for both converters over a range of seeds and counts the passes.
# Usage: scripts/skew_live_seeds.sh BENCH_ROOT FIRST LAST
set -euo pipefail
root=$(cd "$1" && pwd)
first=$2
last=$3
binary=$root/build/bench/obj/sogamoso_dfe_tb
logs=$root/build/bench/seeds
[ -x "$binary" ] || { echo "skew_live_seeds: no bench binary in $root, run tests/run_bench.sh there first"; exit 1; }
mkdir -p "$logs"

for converter in b a; do
    for seed in $(seq "$first" "$last"); do
        echo "$converter $seed"
    done
done | xargs -P 6 -n 2 sh -c "\"$binary\" +test=skew_live +skew_converter=\$0 +seed=\$1 +period_ns=0.888 > \"$logs/\$0_\$1.log\" 2>&1 || true"

status=0
for converter in b a; do
    passed=0
    failed=""
    for seed in $(seq "$first" "$last"); do
        log=$logs/${converter}_$seed.log
        if [ "$(grep -v '^- \|^$' "$log" | tail -1)" = "BENCH PASS" ]; then
            passed=$((passed + 1))
        elif grep -q "BENCH FAIL" "$log"; then
            failed="$failed $seed"
        else
            echo "skew_live_seeds: $log has no verdict"
            status=1
        fi
    done
    echo "converter $converter: $passed of $((last - first + 1)) seeds pass; failing seeds:${failed:- none}"
done
exit $status
