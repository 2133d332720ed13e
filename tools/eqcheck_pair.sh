#!/bin/sh
# Equivalence of two flat netlists, register by register: eqcheck_pair.sh GOLDEN CANDIDATE WORK_DIR
set -e
golden=$1
candidate=$2
work=$3
tools=$(cd "$(dirname "$0")" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQ_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Clock-gate copies of a layout netlist joined back to the golden's gates, as for the RTL proof
liberty=$(sed -n "s|^  - '@LIB@\(.*\)'$|$lib\1|p" "$tools/eqcheck_pair_job.yaml")
python3 "$tools/../scripts/join_gate_copies.py" "$golden" "$candidate" "$work/joined.v" $liberty \
    > "$work/join.log" 2>&1 || { cat "$work/join.log"; exit 1; }
cat "$work/join.log"

# Scan outputs are left to the chain tests
python3 "$tools/eq_strip_scan_out.py" "$golden" "$work/in/golden.v"
python3 "$tools/eq_strip_scan_out.py" "$work/joined.v" "$work/in/net.v"
sed -e "s|@LIB@|$lib|g" -e "s|@THREADS@|$threads|" "$tools/eqcheck_pair_job.yaml" > "$work/job.yaml"

# Only exit 0 is a pass
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -h "Verdict" eqcheck.log run.log 2>/dev/null | tail -1)
if [ -n "$verdict" ]; then echo "$verdict"; else tail -20 run.log; fi
exit $status
