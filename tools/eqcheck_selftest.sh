#!/bin/sh
# Damaged layout netlists that the equivalence step must fail: eqcheck_selftest.sh NETLIST WORK_DIR SYNTH_DIR CANDIDATES RTL_FILES..
set -u
netlist=$1
work=$2
synth=$3
candidates=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"
failed=0

# A copy of the output FIFO's gate, and the enable of the snapshot gate beside it
copy=$(sed -n 's/^ ICG[^ ]* \(clone_[0-9]*_u_axis_out_u_gate_fifo_u_icg\) .*/\1/p' "$netlist" | head -1)
snap_enable=$(sed -n 's/^ ICG[^ ]* \\u_axis_out\.u_gate_snap\.u_icg  (\.ENA(\(.*\)),$/\1/p' "$netlist")
if [ -z "$copy" ] || [ -z "$snap_enable" ]; then
    echo "FAIL no copy of u_axis_out.u_gate_fifo.u_icg or no enable of u_axis_out.u_gate_snap.u_icg in $netlist"
    exit 1
fi

rewire() {
    replacement=$(printf '%s' "$1" | sed 's/[\\&/]/\\&/g')
    sed "s/^\( ICG[^ ]* $copy (\.ENA(\)[^)]*\(),\)$/\1$replacement\2/" "$netlist" > "$2"
    if [ "$(grep -F -c " $copy (.ENA($1)," "$2")" != 1 ]; then
        echo "FAIL the enable of $copy was not rewired in $2"
        exit 1
    fi
}

# Enable on a net that no gate uses: the join must refuse the copy by name
rewire s_axis_tvalid "$work/foreign_enable.v"
liberty=$(sed -n "s|^  - '@LIB@\(.*\)'$|$lib\1|p" "$tools/eqcheck_job.yaml")
if python3 "$tools/../scripts/join_gate_copies.py" "$synth/remosaic.v" "$work/foreign_enable.v" \
        "$work/foreign_enable_joined.v" $liberty > "$work/foreign_enable.log" 2>&1; then
    echo "FAIL foreign enable: the join took $copy"
    failed=1
elif grep -q "^refused $copy: " "$work/foreign_enable.log"; then
    echo "PASS foreign enable: $(grep "^refused $copy: " "$work/foreign_enable.log")"
else
    echo "FAIL foreign enable: the join stopped without naming $copy"
    tail -5 "$work/foreign_enable.log"
    failed=1
fi

# Enable of the snapshot gate: the join takes the copy to that gate, and the proof must fail
rewire "$snap_enable" "$work/wrong_gate.v"
status=0
"$tools/eqcheck.sh" "$work/wrong_gate.v" "$work/wrong_gate" "$synth" "$candidates" "$@" > "$work/wrong_gate.log" 2>&1 || status=$?
if ! grep -q "^joined: " "$work/wrong_gate.log" || [ ! -s "$work/wrong_gate/run.log" ]; then
    echo "FAIL wrong gate: the proof did not run"
    tail -5 "$work/wrong_gate.log"
    failed=1
elif [ "$status" -eq 0 ]; then
    echo "FAIL wrong gate: the proof passed with $copy on the snapshot gate"
    failed=1
else
    echo "PASS wrong gate: exit $status, $(tail -1 "$work/wrong_gate.log")"
fi

exit $failed
