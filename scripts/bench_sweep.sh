#!/bin/sh
# usage: scripts/bench_sweep.sh DIR BENCH SEEDS JOBS
# SIMULATE_ROWS, when set, runs every seed from one compile. Without it SIMULATE is called once a run.
set -u
dir=$1
bench=$2
seeds=$3
jobs=$4
simulate=${SIMULATE:-tools/simulate}
rows_runner=${SIMULATE_ROWS:-}
design=${SWEEP_DESIGN:-design.json}
rtl_list=${SWEEP_RTL_LIST:-rtl/files.f}
model=${SWEEP_MODEL:-tb/rcb_model_pkg.sv}

case $seeds in
    '' | *[!0-9]* | 0) echo "bench-sweep: the seed count must be a positive number, not '$seeds'"; exit 1 ;;
esac
[ -f "$bench" ] || { echo "bench-sweep: no bench at $bench"; exit 1; }
[ -f "$design" ] || { echo "bench-sweep: no design description at $design"; exit 1; }
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || exit 1
tests=$(python3 -c 'import json, sys
for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(args.split()[0].split("=", 1)[1])' "$design") || exit 1
[ -n "$tests" ] || { echo "bench-sweep: design.json names no bench test"; exit 1; }

rm -rf "$dir/runs"
mkdir -p "$dir/runs"
printf -- '-f %s\n-f models/files.f\n%s\n%s\n' "$rtl_list" "$model" "$bench" > "$dir/bench.f"

# one line a run: test and seed
for test in $tests; do
    seq 1 "$seeds" | sed "s/^/$test /"
done > "$dir/runs.txt"
total=$(wc -l < "$dir/runs.txt")

start=$(date +%s)
if [ -n "$rows_runner" ]; then
    awk '{ print "--seed " $2 " +test=" $1 " +seed=" $2 }' "$dir/runs.txt" > "$dir/rows.txt"
    SIM_JOBS=$jobs $rows_runner "$dir/runs" "$top" "$dir/bench.f" "$dir/rows.txt"
else
    # one thread a run, so that the jobs stay within their share of the machine
    export simulate top dir
    awk '{ print NR, $1, $2 }' "$dir/runs.txt" | SIM_THREADS=1 xargs -P "$jobs" -n 3 sh -c '
        $simulate --seed "$2" "$dir/runs/$0.log" "$top" "$dir/bench.f" +test="$1" +seed="$2"
        echo "$0 $?" >> "$dir/runs/status"'
fi
seconds=$(( $(date +%s) - start ))

# a run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
run=0
while read -r test seed; do
    run=$((run + 1))
    log=$dir/runs/$run.log
    code=$(awk -v run=$run '$1 == run { print $2 }' "$dir/runs/status" 2>/dev/null)
    if [ ! -f "$log" ]; then
        echo "$test $seed FAIL no log"
    elif [ "$code" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
        echo "$test $seed PASS"
    else
        first=$(grep -m 1 -E "^(ERROR|FATAL|%Error|%Fatal)|time-out|timeout" "$log")
        if [ -z "$first" ] && ! grep -q "^BENCH " "$log"; then
            first="no verdict, exit ${code:-unknown}, last line: $(tail -n 1 "$log")"
        fi
        [ -n "$first" ] || first="exit ${code:-unknown}, last line: $(tail -n 1 "$log")"
        echo "$test $seed FAIL $first"
    fi
done < "$dir/runs.txt" > "$dir/results.txt"

# pass counts per test
{
    printf '%-14s %6s %6s\n' test passed runs
    for test in $tests; do
        printf '%-14s %6d %6d\n' "$test" "$(grep -c "^$test [0-9]* PASS$" "$dir/results.txt")" \
            "$(grep -c "^$test " "$dir/results.txt")"
    done
    printf '%-14s %6d %6d\n' all "$(grep -c "^[^ ]* [0-9]* PASS$" "$dir/results.txt")" "$total"
    echo "seeds 1 to $seeds, $jobs jobs, $seconds s, bench $bench"
} > "$dir/summary.txt"

cat "$dir/summary.txt"
grep " FAIL " "$dir/results.txt" | head -20
[ "$(grep -c "^[^ ]* [0-9]* PASS$" "$dir/results.txt")" -eq "$total" ] && [ "$total" -gt 0 ]
