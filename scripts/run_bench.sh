#!/bin/sh
# Run the bench's runs from design.json: scripts/run_bench.sh [verilator|sim|both] [NAME_PART]
set -u
cd "$(dirname "$0")/.."

simulators=${1:-verilator}
[ "$simulators" = both ] && simulators="verilator sim"
filter=${2:-}
logs=build/bench/logs
mkdir -p "$logs"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') || exit 1

status=0
for simulator in $simulators; do
    if [ "$simulator" = verilator ]; then
        if ! make -s -f tools/bench.mk bench-verilator > "$logs/verilator_build.log" 2>&1; then
            tail -n 20 "$logs/verilator_build.log"
            echo "verilator build failed"
            exit 1
        fi
    fi
    printf '%-9s %-50s %-6s %9s %8s\n' simulator run result cycles seconds
    echo "$runs" | while read -r plusargs; do
        [ -z "$plusargs" ] && continue
        name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        case "$name" in *"$filter"*) ;; *) continue ;; esac
        log="$logs/${simulator}_$name.log"
        start=$(date +%s.%N)
        make -s -f tools/bench.mk "bench-$simulator-run" PLUSARGS="$plusargs +period_ns=$period" > "$log" 2>&1
        end=$(date +%s.%N)
        # Verilator's own closing lines start with "- "
        last=$(grep -v '^- ' "$log" | grep -v '^make' | tail -n 1)
        cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
        result=FAIL
        [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" && result=PASS
        printf '%-9s %-50s %-6s %9s %8.1f\n' "$simulator" "$name" "$result" "${cycles:--}" "$(echo "$end - $start" | bc)"
        [ "$result" = PASS ] || grep -m 3 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
    done
done | tee "$logs/summary.txt"

grep -q ' FAIL ' "$logs/summary.txt" && status=1
awk '$1 == "verilator" { total += $5 } END { if (total > 0) printf "verilator runs together: %.1f s\n", total }' "$logs/summary.txt"
exit $status
