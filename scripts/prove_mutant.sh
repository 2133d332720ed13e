#!/bin/sh
# Proves a mutant of the bypass sources equal to them at one unit's ports:
#   scripts/prove_mutant.sh PATCH UNIT [NAME=VALUE ...]
# PATCH is tests/cases/mutants/NAME.patch, UNIT names tests/proofs/UNIT.ys and UNIT.sby, and each
# NAME=VALUE replaces NAME in the preparation script. Exits 0 only when the proof passes.
set -u
cd "$(dirname "$0")/.."

patch_file=$1
unit=$2
shift 2
name=$(basename "$patch_file" .patch)
source=${BYPASS_SRC:-build/bypass/src}
work=${PROOF_DIR:-build/proofs}/${name}_$unit

[ -f "$source/patched" ] || { echo "prove_mutant: no patched sources in $source (make bypass-src)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
cp -r "$source" "$work/orig"
cp -r "$source" "$work/mutant"
patch -p1 -s -d "$work/mutant" --no-backup-if-mismatch < "$patch_file" || { echo "prove_mutant: $patch_file does not apply"; exit 1; }
if diff -rq "$work/orig/rtl" "$work/mutant/rtl" > /dev/null; then
    echo "prove_mutant: $patch_file changes no RTL"
    exit 1
fi

# Each side flattened into its own module, with the replacements of the command line
for side in orig mutant; do
    script=$(sed "s|SRC|$work/$side|g; s|TOP|unit_$side|g; s|OUT|$work/unit_$side.v|g" "tests/proofs/$unit.ys")
    for pair in "$@"; do
        script=$(echo "$script" | sed "s|${pair%%=*}|${pair#*=}|g")
    done
    echo "$script" > "$work/prepare_$side.ys"
    if ! yosys -q -l "$work/prepare_$side.log" -s "$work/prepare_$side.ys" > /dev/null 2>&1; then
        tail -5 "$work/prepare_$side.log"
        echo "prove_mutant: preparation of the $side side failed"
        exit 1
    fi
done

cp "tests/proofs/$unit.sby" tests/proofs/*_harness.sv "$work/"
(cd "$work" && timeout "${PROOF_SECONDS:-1800}" sby -f -d proof "$unit.sby" > sby.log 2>&1)
status=$(cat "$work/proof/status" 2>/dev/null | head -n 1)
grep -m 3 'summary\|Assert failed\|DONE' "$work/sby.log" | sed 's/^/    /'
echo "$name $unit: ${status:-no answer}"
[ "${status%% *}" = PASS ]
