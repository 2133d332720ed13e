#!/bin/sh
# Verdict of one bench log, with the clock-gate check's counts when asked:
#   scripts/bench_verdict.sh LOG [gating]    exit 0 pass, 1 fail, 2 no verdict
log=$1
gating=${2:-}
[ -f "$log" ] || { echo "no log $log"; exit 2; }

awk -v gating="$gating" '
    /^BENCH (PASS|FAIL)/ { bench = $2; bench_line = $0 }
    /^%Error/ { simulator_errors++ }
    /^GATING ERROR/ { gating_errors++; if (first == "") first = $0 }
    /^gating: instance / { instances++ }
    /^gating: gate / {
        gates++
        reset += $5; load += $7; idle += $9; errors += $13
        if ($5 == 0 || $9 == 0) uncovered = uncovered " " $3
    }
    END {
        if (bench == "") { print "no bench verdict"; exit 2 }
        summary = "bench " bench
        if (gating != "") {
            summary = sprintf("%s, gates %d of %d, cycles checked: reset %d, load %d, idle %d, gate errors %d",
                              summary, gates, instances, reset, load, idle, errors)
            if (instances == 0 || gates != instances) { print summary ", not every gate is checked"; exit 2 }
            if (bench == "PASS" && gating_errors == 0 && errors == 0 && uncovered != "") {
                print summary ", never checked in reset or idle:" uncovered; exit 2
            }
        }
        print summary
        if (bench != "PASS") print bench_line
        if (first != "") print first
        if (bench != "PASS" || simulator_errors > 0 || gating_errors > 0 || errors > 0) exit 1
        exit 0
    }' "$log"
