#!/bin/sh
# Self-test of the views read-back: each damaged copy must fail it with the expected miss
# usage: scripts/check_views.sh VIEWS DEF TEST_FOLDER
set -u
views=$1
def=$2
test_folder=$3
status=0

# A case folder links every view and replaces one file with a damaged copy
case_folder() {
    folder=$test_folder/$1
    rm -rf "$folder"
    mkdir -p "$folder"
    for file in "$views"/remosaic*; do
        ln -s "$(realpath "$file")" "$folder/$(basename "$file")"
    done
    mkdir -p "$folder/work"
    for file in "$views"/work/slack_*.txt; do
        ln -s "$(realpath "$file")" "$folder/work/$(basename "$file")"
    done
}

damage() {
    rm "$folder/$1"
}

run_case() {
    name=$1
    expected=$2
    CHECK_VIEWS=$folder CHECK_DEF=$def openroad -exit -no_init -no_splash scripts/check_views.tcl > "$folder/check.log" 2>&1
    result=$?
    if [ "$result" -eq 1 ] && grep -q "^MISS .*$expected" "$folder/check.log"; then
        echo "PASS $name: the check fails with '$(grep -m1 "^MISS .*$expected" "$folder/check.log")'"
    else
        echo "FAIL $name: the check ended with $result and no miss on '$expected'"
        status=1
    fi
}

# Intact views pass
case_folder intact
CHECK_VIEWS=$folder CHECK_DEF=$def openroad -exit -no_init -no_splash scripts/check_views.tcl > "$folder/check.log" 2>&1
if [ $? -eq 0 ] && tail -1 "$folder/check.log" | grep -q "^PASS views"; then
    echo "PASS intact: the check passes on the views as built"
else
    echo "FAIL intact: the check fails on the views as built"
    status=1
fi

# Liberty without a port
case_folder liberty_port
damage remosaic_func_SS.lib
awk '/^    pin\("m_axis_tvalid"\)/ { skip = 1 } !skip { print } skip && /^    }/ { skip = 0 }' \
    "$views/remosaic_func_SS.lib" > "$folder/remosaic_func_SS.lib"
run_case liberty_port "remosaic_func_SS: no port m_axis_tvalid"

# Liberty with an input turned into an output
case_folder liberty_direction
damage remosaic_shift_FF.lib
awk '/^    pin\("scan_in\[3\]"\)/ { turn = 1 } turn && /direction : input/ { sub(/input/, "output"); turn = 0 } { print }' \
    "$views/remosaic_shift_FF.lib" > "$folder/remosaic_shift_FF.lib"
run_case liberty_direction "remosaic_shift_FF: scan_in\[3\] is output"

# Liberty whose input lost its hold arc
case_folder liberty_arc
damage remosaic_func_TT.lib
awk '/^    pin\("m_axis_tready"\)/ { inside = 1 } inside && /timing_type : hold_rising/ { sub(/hold_rising/, "setup_rising"); inside = 0 } { print }' \
    "$views/remosaic_func_TT.lib" > "$folder/remosaic_func_TT.lib"
run_case liberty_arc "remosaic_func_TT: m_axis_tready has timing"

# Pin order row on the wrong edge
case_folder pin_edge
damage remosaic_pins.csv
sed 's/^core_clk,input,south,/core_clk,input,north,/' "$views/remosaic_pins.csv" > "$folder/remosaic_pins.csv"
run_case pin_edge "pin order: core_clk has edge north"

# Abstract with a pin on the wrong layer
case_folder lef_layer
damage remosaic.lef
awk '/^  PIN s_axis_tvalid$/ { move = 1 } move && /LAYER M[0-9]/ { sub(/LAYER M[0-9]/, "LAYER M3"); move = 0 } { print }' \
    "$views/remosaic.lef" > "$folder/remosaic.lef"
run_case lef_layer "abstract: s_axis_tvalid has no shape"

# Hand-off SDC that sources the sign-off script again
case_folder sdc_source
damage remosaic_shift_TT.sdc
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/remosaic_shift_TT.sdc"; } > "$folder/remosaic_shift_TT.sdc"
run_case sdc_source "remosaic_shift_TT.sdc sources a file at line 1"

# Hand-off SDC with every input budget 40 ps late, timed again in a plain timer
case_folder sdc_budget
damage remosaic_func_SS.sdc
awk '/set_input_delay .* -max 290 / { sub(/-max 290 /, "-max 330 ") } { print }' \
    "$views/remosaic_func_SS.sdc" > "$folder/remosaic_func_SS.sdc"
rm "$folder/work/slack_handoff_func_SS.txt"
SLACK_VIEWS=$folder SLACK_MODE=func SLACK_CORNER=SS SLACK_OUT=$folder/work/slack_handoff_func_SS.txt \
    sta -no_init -no_splash -exit scripts/views_sdc_slack.tcl > "$folder/slack.log" 2>&1
run_case sdc_budget "remosaic_func_SS.sdc: setup_from_inputs"

[ "$status" -eq 0 ] && echo "PASS views self-test" || echo "FAIL views self-test"
exit $status
