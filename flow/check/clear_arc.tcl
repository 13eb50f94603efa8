source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
source flow/check/checks.tcl
set ::clock_tree_built 1
load_scenes $::env(FLOW_STAGE)
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# CLEAR ARC
# The specification lets each FIFO's core side stop reading at the first clk_core edge 4 ns or
# more after rst_rx_n falls at the pin. That time runs through the clear of u_rx_reset_sync and
# the flops' clear-to-output arc into core_active, an arc that timing leaves out by default. It is
# timed here once, from the pin itself, against a bound of 4 ns that includes the setup time.
set limit_ns [expr {[info exists ::env(FLOW_CLEAR_LIMIT_NS)] ? $::env(FLOW_CLEAR_LIMIT_NS) : 4.0}]
set sta_preset_clear_arcs_enabled 1
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

foreach corner {slow fast} {
    set_mode func_$corner
    set_input_delay -clock clk_rx 0.0 [get_ports rst_rx_n]
    foreach fifo {u_fifo0 u_fifo1} {
        set clear [get_pins -quiet $fifo.u_rx_reset_sync.stage*/RESET_B]
        set target [get_pins -quiet $fifo.core_active*/D]
        check ${fifo}_${corner}_pins [expr {[llength $clear] == 2 && [llength $target] == 1}] \
            "[llength $clear] cleared synchronizer stages, [llength $target] core_active D pin"
        if {[llength $clear] != 2 || [llength $target] != 1} continue

        set_max_delay $limit_ns -ignore_clock_latency -from [get_ports rst_rx_n] -through $clear -to $target
        set paths [find_timing_paths -path_delay max -from [get_ports rst_rx_n] -through $clear -to $target \
            -group_path_count 1 -endpoint_path_count 1 -scenes func_$corner]
        if {![llength $paths]} {
            check ${fifo}_${corner}_path 0 "no timed path from rst_rx_n through the clear to core_active"
            continue
        }
        set path [lindex $paths 0]
        report_checks -path_delay max -scenes func_$corner -from [get_ports rst_rx_n] -through $clear -to $target \
            -format full_clock_expanded
        set slack [$path slack]
        check ${fifo}_${corner}_path [expr {$slack >= 0}] \
            "arrival [ns [$path data_arrival_time]] ns, required [ns [$path data_required_time]] ns, slack [ns $slack] ns"
    }
}

# TREADY ARC
# rst_core_n clears each FIFO's rx-side synchronizer of the core reset on assertion, and tready is
# gated by that synchronizer's output. The delay from the pin through the clear and the
# clear-to-output arc to the tready port is timed here against the specification's bound, with
# neither port's external delay.
set tready_limit_ns [expr {[info exists ::env(FLOW_TREADY_LIMIT_NS)] ? $::env(FLOW_TREADY_LIMIT_NS) : 3.0}]
foreach corner {slow fast} {
    set_mode func_$corner
    set_input_delay -clock clk_rx 0.0 [get_ports rst_core_n]
    set_output_delay -clock clk_rx 0.0 [get_ports {rx0_tready rx1_tready}]
    foreach {fifo port} {u_fifo0 rx0_tready u_fifo1 rx1_tready} {
        set clear [get_pins -quiet $fifo.u_core_reset_sync.stage*/RESET_B]
        set target [get_ports -quiet $port]
        check ${fifo}_${corner}_tready_pins [expr {[llength $clear] == 2 && [llength $target] == 1}] \
            "[llength $clear] cleared synchronizer stages, [llength $target] $port port"
        if {[llength $clear] != 2 || [llength $target] != 1} continue

        set_max_delay $tready_limit_ns -ignore_clock_latency -from [get_ports rst_core_n] -through $clear -to $target
        set paths [find_timing_paths -path_delay max -from [get_ports rst_core_n] -through $clear -to $target \
            -group_path_count 1 -endpoint_path_count 1 -scenes func_$corner]
        if {![llength $paths]} {
            check ${fifo}_${corner}_tready_path 0 "no timed path from rst_core_n through the clear to $port"
            continue
        }
        set path [lindex $paths 0]
        report_checks -path_delay max -scenes func_$corner -from [get_ports rst_core_n] -through $clear -to $target \
            -format full_clock_expanded
        set slack [$path slack]
        check ${fifo}_${corner}_tready_path [expr {$slack >= 0}] \
            "arrival [ns [$path data_arrival_time]] ns, required [ns [$path data_required_time]] ns, slack [ns $slack] ns"
    }
}

# RESOLUTION SLACK
# core_active is a one-flop synchronizer of the rx reset's assertion, so the setup slack of every
# path from it is the time left for the flop to resolve. The specification's failure rate rests on
# keeping 3.3 ns of it at both corners.
set resolution_ns [expr {[info exists ::env(FLOW_RESOLUTION_SLACK_NS)] ? $::env(FLOW_RESOLUTION_SLACK_NS) : 3.3}]
set sta_preset_clear_arcs_enabled 0
foreach corner {slow fast} {
    # The constraints bound these paths below the period, and resolution counts against the period.
    set_mode func_$corner
    unset_path_exceptions -from [get_cells {u_fifo0.core_active* u_fifo1.core_active*}]
    foreach fifo {u_fifo0 u_fifo1} {
        set flop [get_cells -quiet $fifo.core_active*]
        if {[llength $flop] != 1} {
            check ${fifo}_${corner}_resolution 0 "[llength $flop] core_active flops"
            continue
        }
        set paths [find_timing_paths -path_delay max -from $flop -scenes func_$corner -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            check ${fifo}_${corner}_resolution 0 "no timed path from [get_full_name $flop]"
            continue
        }
        set path [lindex $paths 0]
        check ${fifo}_${corner}_resolution [expr {[$path slack] >= $resolution_ns * 1e-9}] \
            "worst slack [ns [$path slack]] ns to [get_full_name [$path pin]], at least $resolution_ns ns"
    }
}

finish_checks "rst_rx_n through the FIFO clears to core_active, bound $limit_ns ns; rst_core_n through the clears to tready, bound $tready_limit_ns ns; core_active's slack"
