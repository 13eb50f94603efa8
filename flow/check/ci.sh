#!/bin/sh
# Runs the CI steps in order, keeps going after a failure, and prints the tally.
cd "$(dirname "$0")/../.." || exit 2

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    name=$1
    shift
    echo "=== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        tail -3 "$log_dir/$name.log"
        echo "--- $name: passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -40 "$log_dir/$name.log"
        echo "--- $name: FAILED"
    fi
}

# A sign-off run passes here when it ends PARTIAL or OPEN: open items are listed in the pending files.
signoff_step() {
    name=$1
    shift
    step "$name" sh -c 'signoff run "$@"; status=$?; test $status -eq 0' signoff "$@"
}

# Coverage runs from the RTL freeze on; both levels run their mutants.
signoff_step signoff_partition_bench signoff/remote_pair.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_remote_pair
signoff_step signoff_top_bench signoff/tromso_uih.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tromso_uih
step reset_simulation make reset-simulation
step bench_four_state make bench-four-state
step unit_benches make unit-benches
step unit_compare make unit-compare
step rx_reset make rx-reset rx-reset-top
step unit_equivalence make equiv-units
step partition_flow make ci-flow
step partition_scan_shift make scan-shift
step partition_targets make check-floorplan
step partition_early make early
step top_early make top-early-synth

echo "$passed passed, $failed failed"
test $failed -eq 0 || { echo "failed:$failures"; exit 1; }
