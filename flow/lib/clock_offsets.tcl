# SCHEDULED OFFSETS
# The tree builder ignores latencies set on pins, so an early clock pin is taken off its leaf after
# the tree is built and hung on a buffer of its own, driven from the tree level whose arrival plus
# that buffer comes nearest the planned arrival. The buffer sits beside the tap's driver, so the
# tap sees one short wire, and drives the long wire to the macro itself.

proc clock_sink_arrival {pin {pin_name ""}} {
    if {$pin_name ne ""} { set pin [$pin getName]/$pin_name }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} { error "no clock arrival at $pin" }
    return $arrival
}

# Mean late arrival at the clock pins of a clock's flops, SRAMs and clock gates left out.
proc mean_flop_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} { error "no flop of $clock has a clock arrival" }
    return [expr {$sum / $count}]
}

# The tree above a sink: each buffer's output net with the arrival at that buffer's output, from
# the leaf up to the root buffer's own net, or to the net of a clock mux. The port's net is no tap,
# since a load there delays the whole tree.
proc tree_taps {iterm} {
    set taps {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set output [$inst getName]/[[$driver getMTerm] getName]
        set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
        if {![get_property $lib_cell is_buffer]} {
            # The root net, driven by a clock mux
            lappend taps [list $net [clock_sink_arrival $output] $inst]
            break
        }
        lappend taps [list $net [clock_sink_arrival $output] $inst]
        set input NULL
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { set input $candidate }
        }
        set net [$input getNet]
    }
    return $taps
}

# A trunk delay: buffers between the root buffer and the rest of the tree, which every sink of the
# tree sees. An early pin can then tap the root buffer's own net, ahead of the delay. Returns the
# net that stays on the root buffer.
proc delay_clock_trunk {root_net_name cell count} {
    set block [ord::get_db_block]
    set root_net [$block findNet $root_net_name]
    if {$root_net eq "NULL"} { error "no clock net $root_net_name" }
    set root_buffer NULL
    foreach term [$root_net getITerms] {
        if {[$term isInputSignal]} { set root_buffer [$term getInst] }
    }
    if {$root_buffer eq "NULL"} { error "no root buffer on $root_net_name" }
    set root_output NULL
    foreach term [$root_buffer getITerms] {
        if {[$term isOutputSignal]} { set root_output [$term getNet] }
    }
    lassign [lmap value [$root_buffer getLocation] { ord::dbu_to_microns $value }] x y
    set net [$root_output getName]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
            -buffer_name clock_trunk_delay -net_name clock_trunk_delay_net
    }
    return $net
}

# One trial: the pin hung on two new buffers from the tap net, the first beside the tap's driver,
# so that the tap's own sinks see only a short wire more, and the second at the pin, so that the
# long wire between them leaves the macro a sharp edge. Returns the buffers, their nets and the
# pin's new arrival.
proc hang_on_tap {iterm tap_net tap_driver masters name} {
    set block [ord::get_db_block]
    lassign [$tap_driver getLocation] driver_x driver_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} { lassign [[$iterm getInst] getLocation] pin_x pin_y }
    set insts {}
    set nets {}
    set input_net $tap_net
    foreach master $masters location [list [list $driver_x $driver_y] [list $pin_x $pin_y]] suffix {a b} {
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_${suffix}_net]
        $net setSigType CLOCK
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { $term connect $input_net }
            if {[$term isOutputSignal]} { $term connect $net }
            set type [[$term getMTerm] getSigType]
            if {$type eq "POWER"} { $term connect [$block findNet VDD] }
            if {$type eq "GROUND"} { $term connect [$block findNet VSS] }
        }
        lappend insts $inst
        lappend nets $net
        set input_net $net
    }
    $iterm disconnect
    $iterm connect $input_net
    estimate_parasitics -placement
    return [list $insts $nets [clock_sink_arrival [$iterm getInst] [[$iterm getMTerm] getName]]]
}

proc drop_buffers {insts nets} {
    foreach inst $insts { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }
}

proc undo_tap {iterm kept insts nets} {
    $iterm disconnect
    $iterm connect $kept
    drop_buffers $insts $nets
}

# offsets: pairs of SRAM clock pin and planned offset in ns against the mean flop arrival at the
# slow corner, negative when early; 0 brings a pin that the tree left early to the mean. The new
# cells are named after prefix. Each pin tries every tap with every cell at the pin, measured on
# placement estimates in the slow functional scene, and keeps the closest.
proc apply_clock_offsets {clock offsets buffer_cells buffer_delay report {prefix clock_offset}} {
    set block [ord::get_db_block]
    # The first buffer's cell, then the cells that the one at the pin may take, which tune the arrival
    set masters [list [[ord::get_db] findMaster [lindex $buffer_cells 0]] \
        [lmap cell [lindex $buffer_cells 1] { [ord::get_db] findMaster $cell }]]
    set_mode func_slow
    estimate_parasitics -placement
    set mean [mean_flop_arrival $clock]
    set out [open $report w]
    puts $out "clock $clock mean_flop_arrival_ns [format %.3f $mean]"
    puts $out "pin planned_ns before_ns tap tap_ns placed_ns"
    set index 0
    foreach {pin offset} $offsets {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} { error "no clock pin $pin" }
        set before [expr {[clock_sink_arrival $pin] - $mean}]
        set target [expr {$mean + $offset}]

        set taps [tree_taps $iterm]
        if {![llength $taps]} { error "no buffered tree above $pin" }
        set ranked [lsort -real -index 0 [lmap tap $taps {
            list [expr {abs([lindex $tap 1] + $buffer_delay - $target)}] {*}$tap
        }]]

        # The best trial stays connected; a worse one is taken out again.
        set best {}
        set trial 0
        set trials {}
        foreach candidate $ranked {
            foreach second [lindex $masters 1] { lappend trials [list $candidate $second] }
        }
        foreach pair $trials {
            lassign $pair candidate second
            lassign $candidate - tap_net tap_arrival tap_driver
            lassign [hang_on_tap $iterm $tap_net $tap_driver [list [lindex $masters 0] $second] \
                ${prefix}_trial_${index}_[incr trial]] insts nets arrival
            set error [expr {abs($arrival - $target)}]
            if {![llength $best] || $error < [lindex $best 0]} {
                if {[llength $best]} { drop_buffers {*}[lrange $best 1 2] }
                set best [list $error $insts $nets $tap_net $tap_arrival $arrival]
                if {$error < 0.05} break
            } else {
                undo_tap $iterm [lindex [lindex $best 2] end] $insts $nets
            }
            estimate_parasitics -placement
        }
        lassign $best - insts nets tap_net tap_arrival arrival
        foreach inst $insts net $nets suffix {a b} {
            $inst rename ${prefix}_${index}_$suffix
            $net rename ${prefix}_${index}_${suffix}_net
        }
        puts $out [format "%s %.3f %.3f %s %.3f %.3f" $pin $offset $before [$tap_net getName] \
            [expr {$tap_arrival - $mean}] [expr {$arrival - $mean}]]
        incr index
    }
    estimate_parasitics -placement
    close $out
    puts [read [open $report]]
}

# Offsets at the slow corner against the mean flop arrival; flat timing measures every corner.
proc report_clock_offsets {clock offsets report} {
    set_mode func_slow
    set mean [mean_flop_arrival $clock]
    set out [open $report w]
    puts $out "pin planned_ns offset_ns"
    foreach {pin offset} $offsets {
        puts $out [format "%s %.3f %.3f" $pin $offset [expr {[clock_sink_arrival $pin] - $mean}]]
    }
    close $out
    puts [read [open $report]]
}
