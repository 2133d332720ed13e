#!/bin/sh
# Checks of every landing: scripts/ci.sh, from the project's root
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    name=$1
    shift
    log=build/ci/$name.log
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-5s %-16s %5ss  %s\n' "$result" "$name" "$(($(date +%s) - start))" "$*"
    [ "$result" = PASS ] || tail -n 15 "$log" | sed 's/^/      /'
}

# A sign-off run passes here only when its verdict line says so
signoff_partial() {
    signoff run signoff/remosaic.toml "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}
signoff_bypass_partial() {
    signoff run signoff/remosaic_bypass.toml "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# Reference model and generated cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
step counter-cases python3 model/gen_counter_cases.py --check

# The SRAM macros' sign-off models, which the sign-off configurations name
step macro-models make macro-models macro-models-selftest

# Design, bench and mutants on the RTL
step signoff-rtl signoff_partial --only lock,design,bench,mutants --out build/ci/signoff_rtl
step xcheck scripts/xcheck

# Flow at full size to the final layout, its router markers and slack against the pending
# list, then the floorplan targets, early sign-off and equivalence. The stages run one after the
# other; two jobs let the GDS merge, the extraction and the clock reports at the end overlap.
step flow make -j 2 final gds
step route python3 scripts/check_route.py
step connections make check-connections
step scan-shift make scan-shift
step figures make layout-figures
step floorplan make check-floorplan
step signoff-early signoff_partial --early build/flow/8_place.def
step equivalence make equivalence LAST_DB=build/flow/14_final.odb

# Kit-update ECO on the final layout, with its banned and changed instance counts
step kit-eco make kit-update kit-eco
step eco-figures make kit-eco-figures

# Bypass mode of release 1.1: the patched copy's design and bench, the clock-gate check of the
# released and the patched RTL with the mutant check's self-test, the four-state reset check,
# the ECO on the ECO'd layout with its counts and timing, and the own proof of the bypass
# netlist against the patched RTL with its failing copy. Sign-off's equiv and rtl checks of that
# netlist (9 minutes) run in its whole run alone, since the own proof now covers it in CI.
step bypass-src make bypass-src bypass-synth
step bypass-rtl signoff_bypass_partial --only design,bench --out build/ci/signoff_bypass
step gating make gating-check gating-check-bypass mutant-check-selftest
step bypass-xcheck make bypass-xcheck
step bypass-eco make bypass-eco
step bypass-figures make bypass-figures bypass-timing
step bypass-equivalence make bypass-equivalence bypass-equivalence-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
