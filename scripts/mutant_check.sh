#!/bin/sh
# A mutant of the bypass sources against the check that should catch it:
#   scripts/mutant_check.sh PATCH gating|bench "PLUSARGS"
#   scripts/mutant_check.sh --table tests/cases/mutants/checks.tsv
# Passes only when the check passes on a copy of build/bypass/src and fails on a copy with PATCH applied.
set -u
cd "$(dirname "$0")/.."

source=build/bypass/src
root=${MUTANT_DIR:-build/mutants}
BENCH_THREADS=${BENCH_THREADS:-4}
RUN_SECONDS=${RUN_SECONDS:-300}
export BENCH_THREADS

# Every patch beside the table needs a row, and every row a patch
if [ "${1:-}" = --table ]; then
    table=$2
    folder=$(dirname "$table")
    [ -f "$table" ] || { echo "mutant check: no table $table"; exit 1; }
    status=0
    for patch in "$folder"/*.patch; do
        [ -f "$patch" ] || continue
        grep -q "^$(basename "$patch")	" "$table" || { echo "mutant check: $patch has no row in $table"; status=1; }
    done
    mkdir -p "$root/logs"
    rows=0
    caught=0
    elsewhere=0
    while IFS='	' read -r patch check plusargs; do
        case "$patch" in ''|'#'*) continue ;; esac

        # Proofs, other benches and open survivors are judged elsewhere and only listed here
        case "$check" in
            gating|bench) ;;
            proof|make|bench-four-state|open)
                elsewhere=$((elsewhere + 1))
                echo "$(basename "$patch" .patch): $check $plusargs, not run by this script"
                continue ;;
        esac
        rows=$((rows + 1))
        log=$root/logs/$(basename "$patch" .patch).log
        if "$0" "$folder/$patch" "$check" "$plusargs" > "$log" 2>&1; then
            caught=$((caught + 1))
        else
            status=1
        fi
        tail -n 1 "$log"
    done < "$table"
    echo "mutant check: $caught of $rows mutants caught, $elsewhere listed for other checks"
    [ "$rows" -gt 0 ] || status=1
    exit $status
fi

patch_file=$1
check=$2
plusargs=$3
name=$(basename "$patch_file" .patch)
case "$check" in
    gating) extra=tb/gating_check.sv ;;
    bench) extra= ;;
    *) echo "$name: unknown check '$check'"; exit 1 ;;
esac
[ -f "$patch_file" ] || { echo "$name: no patch $patch_file"; exit 1; }
[ -f "$source/patched" ] || { echo "$name: no patched sources in $source (make bypass-src)"; exit 1; }
period=$(python3 -c 'import json; print(json.load(open("eco/bypass/design.json"))["clocks"][0]["period_ns"])') || exit 1

# Unmutated copy, kept while the sources stay the same; mutated copy, made anew
clean=$root/clean
if ! diff -r -q "$source/rtl" "$clean/src/rtl" > /dev/null 2>&1 || ! diff -r -q "$source/tb" "$clean/src/tb" > /dev/null 2>&1; then
    rm -rf "$clean/src"
    mkdir -p "$clean/src"
    cp -r "$source/rtl" "$source/tb" "$clean/src/"
fi
mutant=$root/$name
rm -rf "$mutant"
mkdir -p "$mutant/src"
cp -r "$source/rtl" "$source/tb" "$mutant/src/"
if ! patch -p1 -s -d "$mutant/src" --dry-run < "$patch_file" > "$mutant/patch.log" 2>&1 \
   || ! patch -p1 -s -d "$mutant/src" --no-backup-if-mismatch < "$patch_file" >> "$mutant/patch.log" 2>&1; then
    cat "$mutant/patch.log"
    echo "$name: the patch does not apply to $source"
    exit 1
fi

# Build and run one copy; the verdict's exit code is 0 pass, 1 fail, 2 none
run_copy() {
    copy=$1
    BENCH_DIR=$copy/$check
    mkdir -p "$BENCH_DIR/verilator"
    BENCH_RTL=$(ls "$copy"/src/rtl/*.v | tr '\n' ' ')
    BENCH_TB="$copy/src/tb/remosaic_tb.sv $extra"
    export BENCH_DIR BENCH_RTL BENCH_TB
    if ! make -s -f tools/bench.mk bench-verilator > "$BENCH_DIR/build.log" 2>&1; then
        tail -n 5 "$BENCH_DIR/build.log"
        echo "build failed"
        return 2
    fi
    timeout "$RUN_SECONDS" make -s -f tools/bench.mk bench-verilator-run PLUSARGS="$plusargs +period_ns=$period" > "$BENCH_DIR/run.log" 2>&1
    scripts/bench_verdict.sh "$BENCH_DIR/run.log" $([ "$check" = gating ] && echo gating)
}

clean_verdict=$(run_copy "$clean")
clean_status=$?
mutant_verdict=$(run_copy "$mutant")
mutant_status=$?
echo "unmutated: $clean_verdict" | head -n 2
echo "mutant:    $mutant_verdict" | head -n 4

if [ "$clean_status" -ne 0 ]; then
    echo "$name: NOT JUDGED, the $check check does not pass on the unmutated copy"
    exit 1
fi
case $mutant_status in
    1) echo "$name: CAUGHT by the $check check ($plusargs)"; exit 0 ;;
    0) echo "$name: NOT CAUGHT by the $check check ($plusargs)"; exit 1 ;;
    *) echo "$name: NOT JUDGED, the $check check gave no verdict on the mutant"; exit 1 ;;
esac
