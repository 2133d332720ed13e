#!/bin/sh
# Clock-gate check over the bench runs of a design description: scripts/gating_check.sh [DESIGN] [NAME_PART]
# SIMULATOR=sim runs it in the four-state simulator instead of Verilator
set -u
cd "$(dirname "$0")/.."

design=${1:-design.json}
filter=${2:-}
BENCH_DIR=${BENCH_DIR:-build/gating/rtl}
SIMULATOR=${SIMULATOR:-verilator}
BENCH_THREADS=${BENCH_THREADS:-4}
RUN_SECONDS=${RUN_SECONDS:-300}
export BENCH_DIR BENCH_THREADS
logs=$BENCH_DIR/logs
mkdir -p "$logs" "$BENCH_DIR/verilator"

field() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
period=$(field 'd["clocks"][0]["period_ns"]') || exit 1
runs=$(field '"\n".join(d["bench"]["plusargs"])') || exit 1
BENCH_RTL=$(field '" ".join(d["files"])') || exit 1
BENCH_TB="$(field '" ".join(d["bench"]["files"])') tb/gating_check.sv" || exit 1
export BENCH_RTL BENCH_TB

# The bench with the gate checks bound into the design's units
case "$SIMULATOR" in
    verilator|sim) ;;
    *) echo "gating check: SIMULATOR is verilator or sim"; exit 1 ;;
esac
if [ "$SIMULATOR" = verilator ] && ! make -s -f tools/bench.mk bench-verilator > "$logs/build.log" 2>&1; then
    tail -n 20 "$logs/build.log"
    echo "gating check: build failed"
    exit 1
fi

printf '%-50s %-6s %s\n' run result counts
echo "$runs" | while read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    case "$name" in *"$filter"*) ;; *) continue ;; esac
    log="$logs/${SIMULATOR}_$name.log"
    timeout "$RUN_SECONDS" make -s -f tools/bench.mk "bench-$SIMULATOR-run" PLUSARGS="$plusargs +period_ns=$period" > "$log" 2>&1
    verdict=$(scripts/bench_verdict.sh "$log" gating)
    case $? in
        0) result=PASS ;;
        1) result=FAIL ;;
        *) result=ERROR ;;
    esac
    printf '%-50s %-6s %s\n' "$name" "$result" "$(echo "$verdict" | head -n 1)"
    [ "$result" = PASS ] || { echo "$verdict" | tail -n +2 | sed 's/^/    /'; grep -m 3 '^ERROR\|^GATING ERROR\|%Error' "$log" | sed 's/^/    /'; }
done | tee "$logs/${SIMULATOR}_summary.txt"

# Count the runs' own lines, which start in the first column, and not the indented details of a failed run
total=$(grep -c '^[^ ][^ ]* \+\(PASS\|FAIL\|ERROR\) ' "$logs/${SIMULATOR}_summary.txt")
passed=$(grep -c '^[^ ][^ ]* \+PASS ' "$logs/${SIMULATOR}_summary.txt")
echo "gating check: $passed of $total runs pass"
[ "$total" -gt 0 ] && [ "$passed" -eq "$total" ]
