#!/bin/sh
# Equivalence of a flat netlist with the RTL: eqcheck.sh NETLIST WORK_DIR STAGES_DIR CANDIDATES RTL_FILES..
set -e
netlist=$1
work=$2
stages=$3
candidates=$4
shift 4
tools=$(cd "$(dirname "$0")" && pwd)
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference, netlist and hints
gatesyn ref --top remosaic -G CANDIDATES="$candidates" \
    --lib "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz" \
    --lib "$lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
    --lib "$lib/fakeram_256x128.lib" --lib "$lib/fakeram7_256x256.lib" \
    --blackbox fakeram_256x128 --blackbox fakeram7_256x256 \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 "$tools/eq_strip_scan_out.py" "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"
sed "s|@LIB@|$lib|g" "$tools/eqcheck_job.yaml" > "$work/job.yaml"

# Only exit 0 is a pass; 2 (no answer) fails like a difference
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1 || tail -20 run.log
exit $status
