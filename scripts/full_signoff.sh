#!/bin/sh
# Whole sign-off of the final layout: scripts/full_signoff.sh [signoff run options], from the project's root
set -u
cd "$(dirname "$0")/.."
mkdir -p build/full
passed=0
failed=0

step() {
    name=$1
    shift
    log=build/full/$name.log
    start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-5s %-16s %5ss  %s\n' "$result" "$name" "$(($(date +%s) - start))" "$*"
    tail -n 3 "$log" | sed 's/^/      /'
}

# The feed points in the sign-off configuration must be those of this layout's straps
power_sources_current() {
    python3 scripts/power_sources.py build/flow/14_final.def build/full/power_sources.toml &&
        cmp build/full/power_sources.toml signoff/power_sources.toml
}

# Layout from the committed sources, then the project's own checks on it
step flow make final gds
step route python3 scripts/check_route.py
step connections make check-connections
step floorplan make check-floorplan
step figures make layout-figures
step power-sources power_sources_current
step xcheck scripts/xcheck
step scan-shift make scan-shift
step equivalence make equivalence LAST_DB=build/flow/14_final.odb

# The kit-update ECO on the frozen final layout, the own checks on the ECO'd layout, and the
# hand-off views of both blocks with their read-back and its self-test
eco_connections() {
    CONNECTIONS_DEF=build/eco/kit_eco.def openroad -exit -no_splash scripts/check_connections.tcl
}
step kit-eco make kit-update kit-eco kit-eco-gds
step eco-figures make kit-eco-figures
step eco-clock make kit-eco-clock
step eco-connections eco_connections
step eco-scan-shift make kit-eco-scan-shift
step eco-equivalence make equivalence LAST_DB=build/eco/kit_eco.odb EQ_DIR=build/eqcheck_eco
step views make -j 4 views
step views-eco make -j 4 views-eco
step views-selftest make views-selftest
step views-eco-selftest make views-eco-selftest

# Bypass mode of release 1.1: the patched copy's bench, its ECO on the ECO'd layout, the own
# checks on that layout with the proof of its netlist against the patched RTL, and its views
bypass_connections() {
    CONNECTIONS_DEF=build/bypass/eco/bypass_eco.def openroad -exit -no_splash scripts/check_connections.tcl
}
step bypass-bench make bypass-bench bypass-xcheck
step bypass-eco make bypass-eco bypass-gds bypass-synth
step bypass-timing make bypass-timing
step bypass-figures make bypass-figures
step bypass-clock make bypass-clock
step bypass-connections bypass_connections
step bypass-scan-shift make bypass-scan-shift
step bypass-equivalence make bypass-equivalence bypass-equivalence-selftest
step views-bypass make -j 4 views-bypass
step views-bypass-selftest make views-bypass-selftest

# The SRAM macros' sign-off models, with the specification's power alone
step macro-models make macro-models macro-models-selftest

# Every check of the sign-off command on both blocks, in both modes and at every corner; the ECO'd
# block is judged against the frozen one. The runs go one after the other: side by side, the
# kernel stopped the ECO'd block's run for want of memory near its routing check, its process then
# holding 17.4 GB (runs/release_1_0_1.rst).
signoff run signoff/remosaic.toml "$@" > build/full/signoff.log 2>&1
signoff run signoff/remosaic_eco.toml "$@" > build/full/signoff_eco.log 2>&1
signoff run signoff/remosaic_bypass.toml "$@" > build/full/signoff_bypass.log 2>&1
tail -n 40 build/full/signoff.log
tail -n 40 build/full/signoff_eco.log
tail -n 40 build/full/signoff_bypass.log
verdict=$(tail -n 1 build/full/signoff.log)
verdict_eco=$(tail -n 1 build/full/signoff_eco.log)
verdict_bypass=$(tail -n 1 build/full/signoff_bypass.log)

echo "own checks: $passed passed, $failed failed; sign-off: $verdict; ECO sign-off: $verdict_eco; bypass sign-off: $verdict_bypass"
signed() {
    case $1 in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) true ;; *) false ;; esac
}
[ "$failed" -eq 0 ] && signed "$verdict" && signed "$verdict_eco" && signed "$verdict_bypass"
