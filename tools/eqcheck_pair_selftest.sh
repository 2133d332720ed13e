#!/bin/sh
# A layout netlist with one gate of the bypass patch swapped, which the pair proof must fail:
# eqcheck_pair_selftest.sh GOLDEN CANDIDATE WORK_DIR
set -u
golden=$1
candidate=$2
work=$3
tools=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

# The OR of the status bit into m_axis_tdata[11] becomes an AND
sed 's/^\( *\)OR2x2_ASAP7_75t_L bypass_data_bit /\1AND2x2_ASAP7_75t_L bypass_data_bit /' "$candidate" > "$work/swapped.v"
if [ "$(grep -c '^ *AND2x2_ASAP7_75t_L bypass_data_bit ' "$work/swapped.v")" != 1 ]; then
    echo "FAIL bypass_data_bit was not swapped in $work/swapped.v"
    exit 1
fi

# Only a verdict that names that register is the failure sought; a crash is not
status=0
"$tools/eqcheck_pair.sh" "$golden" "$work/swapped.v" "$work/swapped" > "$work/swapped.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] && grep -q "Verdict: .*m_axis_tdata\[11\]" "$work/swapped.log"; then
    echo "PASS swapped gate: exit $status, $(grep -o 'Verdict: [A-Z]*' "$work/swapped.log")"
    exit 0
fi
echo "FAIL swapped gate: exit $status"
tail -5 "$work/swapped.log"
exit 1
