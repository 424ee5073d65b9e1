#!/bin/sh
# usage: scripts/aim_sweep.sh DIR BENCH SEEDS JOBS
# runs the tests in AIM_TESTS at each clk_hs period in AIM_PERIODS (ns) over seeds 1 to SEEDS, from one compile
set -u
dir=$1
bench=$2
seeds=$3
jobs=$4
tests=${AIM_TESTS:-}
periods=${AIM_PERIODS:-}
rows_runner=${SIMULATE_ROWS:-}
rtl_list=${SWEEP_RTL_LIST:-rtl/files.f}
model=${SWEEP_MODEL:-tb/rcb_model_pkg.sv}
plusargs=${AIM_PLUSARGS:-}
top=cymbal_rcb_tb

case $seeds in
    '' | *[!0-9]* | 0) echo "aim-sweep: the seed count must be a positive number, not '$seeds'"; exit 1 ;;
esac
[ -n "$tests" ] || { echo "aim-sweep: AIM_TESTS names no test"; exit 1; }
[ -n "$periods" ] || { echo "aim-sweep: AIM_PERIODS names no period"; exit 1; }
[ -n "$rows_runner" ] || { echo "aim-sweep: SIMULATE_ROWS is not set"; exit 1; }
for file in "$bench" "$rtl_list" "$model"; do
    [ -f "$file" ] || { echo "aim-sweep: no file at $file"; exit 1; }
done

rm -rf "$dir/runs"
mkdir -p "$dir/runs"
printf -- '-f %s\n-f models/files.f\n%s\n%s\n' "$rtl_list" "$model" "$bench" > "$dir/bench.f"

# one line a run: period, test and seed
for period in $periods; do
    for test in $tests; do
        seq 1 "$seeds" | sed "s/^/$period $test /"
    done
done > "$dir/runs.txt"
total=$(wc -l < "$dir/runs.txt")
awk -v more="$plusargs" '{ print "--seed " $3 " +test=" $2 " +seed=" $3 " +period_ns=" $1 (more == "" ? "" : " " more) }' \
    "$dir/runs.txt" > "$dir/rows.txt"

start=$(date +%s)
SIM_JOBS=$jobs $rows_runner "$dir/runs" "$top" "$dir/bench.f" "$dir/rows.txt"
seconds=$(( $(date +%s) - start ))

# a run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL
run=0
while read -r period test seed; do
    run=$((run + 1))
    log=$dir/runs/$run.log
    code=$(awk -v run=$run '$1 == run { print $2 }' "$dir/runs/status" 2>/dev/null)
    if [ ! -f "$log" ]; then
        echo "$period $test $seed FAIL no log"
    elif [ "$code" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
        echo "$period $test $seed PASS"
    else
        first=$(grep -m 1 -E "^(ERROR|FATAL|%Error|%Fatal)|time-out|timeout" "$log")
        [ -n "$first" ] || first="no verdict, exit ${code:-unknown}, last line: $(tail -n 1 "$log")"
        echo "$period $test $seed FAIL $run $first"
    fi
done < "$dir/runs.txt" > "$dir/results.txt"

# pass counts per period and test
{
    printf '%-8s %-10s %6s %6s\n' period test passed runs
    for period in $periods; do
        for test in $tests; do
            printf '%-8s %-10s %6d %6d\n' "$period" "$test" \
                "$(grep -c "^$period $test [0-9]* PASS$" "$dir/results.txt")" \
                "$(grep -c "^$period $test " "$dir/results.txt")"
        done
    done
    printf '%-19s %6d %6d\n' all "$(grep -c " PASS$" "$dir/results.txt")" "$total"
    echo "seeds 1 to $seeds, $jobs jobs, $seconds s, bench $bench"
} > "$dir/summary.txt"

cat "$dir/summary.txt"
grep " FAIL " "$dir/results.txt" | head -20
[ "$(grep -c " PASS$" "$dir/results.txt")" -eq "$total" ] && [ "$total" -gt 0 ]
