#!/bin/sh
set -e
work=$1
reference_top=$2
reference_file=$3
top=$4
file=$5
shared=$6
unmatched=$7
depth=$8
cycles=$9
wall=${EQUIV_UNITS_WALL_S:-1200}

rm -rf "$work"
mkdir -p "$work"
for name in $unmatched; do echo "$name"; done > "$work/unmatched.txt"

# Each side is read with the clock gate as a box, its memories mapped to registers without
# merging read registers, and written out. tools/clock_gate_model.py then turns every register
# behind a gate into one with the gate's enable on the free clock, as the latch-based gate loads
# it, so both sides pair register by register.
box=$(dirname "$0")/clock_gate_box.sv
model=$(dirname "$0")/clock_gate_model.py
for side in reference unit; do
    if [ $side = reference ]; then side_top=$reference_top; side_file=$reference_file; else side_top=$top; side_file=$file; fi
    {
        echo "read_slang --ignore-assertions --top $side_top $side_file $shared $box"
        echo "hierarchy -top $side_top"
        echo "proc"
        echo "memory -nordff"
        echo "opt_clean"
        echo "write_json $work/$side.json"
    } > "$work/$side.ys"
    yosys -q -l "$work/$side.log" "$work/$side.ys" > /dev/null 2>&1 || { tail -20 "$work/$side.log"; echo "equivalence of $top with $reference_top: FAIL (reading $side)"; exit 1; }
    python3 "$model" "$work/$side.json" "$work/${side}_model.json" || { echo "equivalence of $top with $reference_top: FAIL (gate model of $side)"; exit 1; }
done

# Async resets become a mux on each register output, so a reset in any cycle is part of the proof.
prepare="hierarchy -top %s
proc
flatten
memory -nordff
opt_clean
async2sync"

{
    echo "read_json $work/reference_model.json"
    printf "$prepare\n" "$reference_top"
    echo "rename $reference_top gold"
    echo "design -stash reference"
    echo
    echo "read_json $work/unit_model.json"
    printf "$prepare\n" "$top"
    echo "rename $top gate"
    echo "design -copy-from reference -as gold gold"
    echo "design -save both"
    echo
    # Induction step: registers and wires of one name are paired, the others are unrolled
    echo "equiv_make -blacklist $work/unmatched.txt gold gate equiv"
    echo "hierarchy -top equiv"
    echo "equiv_simple -seq $depth"
    echo "equiv_induct -seq $depth"
    echo "equiv_status -assert"
    echo
    # Base: the ports from reset, every register unknown at the start
    echo "design -load both"
    echo "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter"
    echo "hierarchy -top miter"
    echo "sat -verify -prove-asserts -set-init-undef -enable_undef -set-def-inputs -seq $cycles -set-at 1 in_reset_n 0 miter"
} > "$work/proof.ys"

status=0
: > "$work/proof.log"
timeout "$wall" yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1 || status=$?

# The tool's own exit code decides; the log is read only for the summary and for an empty pairing.
paired=$(sed -n 's/^Found \([0-9]*\) \$equiv cells in equiv:$/\1/p' "$work/proof.log" | tail -1)
proven=$(sed -n 's/^  Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven\.$/\1 \2/p' "$work/proof.log" | tail -1)
base=fail
grep -q '^SAT proof finished - no model found: SUCCESS!$' "$work/proof.log" && base=pass
grep -q '^SAT proof finished' "$work/proof.log" || base="not run"

echo "$top against $reference_top: ${paired:-0} points paired, proven and unproven: ${proven:-none}, depth $depth"
echo "$top against $reference_top: ports from reset for $cycles cycles: $base"

if [ "$status" -ne 0 ] || [ "${paired:-0}" -eq 0 ] || [ "$base" != pass ]; then
    grep -E '^ERROR|Unproven|failed|FAIL' "$work/proof.log" | head -20
    echo "equivalence of $top with $reference_top: FAIL (exit $status, log $work/proof.log)"
    exit 1
fi
echo "equivalence of $top with $reference_top: PASS"
