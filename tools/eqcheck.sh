#!/bin/sh
# Equivalence of a flat netlist with the RTL: eqcheck.sh NETLIST WORK_DIR SYNTH_DIR CANDIDATES RTL_FILES..
set -e
netlist=$1
work=$2
synth=$3
candidates=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQ_THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference
gatesyn ref --top remosaic -G CANDIDATES="$candidates" \
    --lib "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" \
    --lib "$lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
    --lib "$lib/fakeram_256x128.lib" --lib "$lib/fakeram7_256x256.lib" \
    --blackbox fakeram_256x128 --blackbox fakeram7_256x256 \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# The copies of clock gates that the clock tree builder makes have no partner in the RTL,
# and with free registers eqcheck then finds no relation at all. Each copy is joined back to
# the gate that it was made from, over the libraries of the job.
liberty=$(sed -n "s|^  - '@LIB@\(.*\)'$|$lib\1|p" "$tools/eqcheck_job.yaml")
python3 "$tools/../scripts/join_gate_copies.py" "$synth/remosaic.v" "$netlist" "$work/joined.v" $liberty \
    > "$work/join.log" 2>&1 || { cat "$work/join.log"; exit 1; }
cat "$work/join.log"

# Netlist and hints
python3 "$tools/eq_strip_scan_out.py" "$work/joined.v" "$work/in/net.v"
cp -r "$(realpath "$synth/stages")" "$work/in/stages"
sed -e "s|@LIB@|$lib|g" -e "s|@THREADS@|$threads|" "$tools/eqcheck_job.yaml" > "$work/job.yaml"

# Only exit 0 is a pass; 2 (no answer) fails like a difference
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -h "Verdict" eqcheck.log run.log 2>/dev/null | tail -1)
if [ -n "$verdict" ]; then echo "$verdict"; else tail -20 run.log; fi
exit $status
