#!/bin/sh
# Run the bench's runs from design.json: scripts/run_bench.sh [verilator|sim|both] [NAME_PART]
# DESIGN names another design description and BENCH_DIR another build folder, for example
#   DESIGN=eco/bypass/design.json EXTRA=signoff/remosaic_bypass.toml BENCH_DIR=build/bypass/bench scripts/run_bench.sh
set -u
cd "$(dirname "$0")/.."

simulators=${1:-verilator}
[ "$simulators" = both ] && simulators="verilator sim"
filter=${2:-}
design=${DESIGN:-design.json}
BENCH_DIR=${BENCH_DIR:-build/bench}
export BENCH_DIR
logs=$BENCH_DIR/logs
mkdir -p "$logs"

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || exit 1
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") || exit 1

# EXTRA names a sign-off configuration whose extra benches of the same top and files add their runs
if [ -n "${EXTRA:-}" ]; then
    extra=$(python3 - "$design" "$EXTRA" <<'PYTHON'
import json, sys, tomllib
bench = json.load(open(sys.argv[1]))["bench"]
entries = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", [])
if not entries:
    sys.exit(f"no extra bench in {sys.argv[2]}")
for entry in entries:
    if entry["top"] != bench["top"] or entry["files"] != bench["files"]:
        sys.exit(f"an extra bench in {sys.argv[2]} has another top or other files")
    print("\n".join(entry["plusargs"]))
PYTHON
    ) || { echo "$extra"; exit 1; }
    runs=$(printf '%s\n%s' "$runs" "$extra")
fi

# The bench builds from the files that the design description names
BENCH_RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
BENCH_TB=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
export BENCH_RTL BENCH_TB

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
