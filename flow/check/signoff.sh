#!/bin/sh
# Called by make signoff with the optional --record flag for both sign-off runs.
cd "$(dirname "$0")/../.." || exit 2
record=$1

passed=0
failed=0
failures=""
log_dir=build/signoff_logs
mkdir -p "$log_dir"

step() {
    name=$1
    shift
    echo "=== $name"
    start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -30 "$log_dir/$name.log"
        echo "--- $name: FAILED after $(( $(date +%s) - start )) s"
    fi
}

# LAYOUT
# The partition and the top from their sources.
step partition_layout make final views
step top_layout make top-final

# SIGN-OFF RUNS
# Only SIGNOFF PASS passes here, whatever the command's exit status.
signoff_level() {
    signoff run "signoff/$1.toml" $record --out "build/signoff/$1.full" | tee "$log_dir/$1.out"
    grep -q '^SIGNOFF PASS' "$log_dir/$1.out"
}
step signoff_partition signoff_level remote_pair
grep -h '^SIGNOFF' "$log_dir/remote_pair.out"
step signoff_top signoff_level tromso_uih
grep -h '^SIGNOFF' "$log_dir/tromso_uih.out"

# OWN CHECKS
step partition_outline make check-outline
step top_outline make top-check-outline
step partition_spares make check-spares
step partition_clear_arc make clear-arc
step top_spares make top-check-spares
step partition_scan_shift make scan-shift SCAN_STAGE=fill
step top_scan_shift make top-scan-shift TOP_SCAN_STAGE=fill
step unit_benches make unit-benches
step unit_compare make unit-compare
step rx_reset make rx-reset rx-reset-top
step unit_equivalence make equiv-units
step reset_rtl make reset-simulation
step bench_four_state make bench-four-state
step reset_netlist make reset-simulation-netlist
step hold_area make hold-area
step power_gates make power-gates
step flat_timing make -j4 flat-timing
step flat_timing_kit_liberty make -j4 flat-timing-kit-liberty
step flat_clock make -j4 flat-clock
step flat_offset_paths make -j4 flat-offset-paths
step handoff make -j3 handoff
step handoff_readback make -j4 handoff-readback

echo "$passed passed, $failed failed"
test $failed -eq 0 || { echo "failed:$failures"; exit 1; }
