# ECO EDITS
# The release 1.1 patch on the routed and filled 1.0 top. Every 1.0 cell keeps its place and size:
# the patch adds and removes cells, repairs add buffers only, and detailed placement moves new
# cells alone.
source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
set ::clock_tree_built 1
load_scenes start

set block_db [ord::get_db_block]
set patch_file $::env(FLOW_ECO_PATCH)
set start_chains $::env(FLOW_ECO_CHAINS)
set leaf_fanout 8
set leaf_reach 150               ;# um, largest distance of a new flop from the first flop of its leaf
set eco_setup_margin 0.5          ;# new paths get back the margin of the 1.0 clk_core paths

# NAMES
# The patch names nets and cells as the netlist writes them; the database escapes the brackets of
# names that are not bus bits.
proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block_db findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    return NULL
}

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block_db findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "no instance $name in the start database"
}

proc net_for {name} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name] && ![string match u_register_file.event_source* $name]} {
            error "the patch names $name, which the start database lacks"
        }
        set net [odb::dbNet_create $::block_db [string map {[ \\[ ] \\]} $name]]
    }
    dict set ::touched_nets [$net getName] $net
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] $net
}

# START STATE
# Fill goes first, so the new cells find free sites. What every remaining cell was is kept for the
# placement lock and the checks at the end.
remove_fillers
set start_cells [dict create]
foreach inst [$block_db getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set touched_nets [dict create]

global_route -start_incremental

# PATCH
set patch_lines {}
set in [open $patch_file]
while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend patch_lines $line
}
close $in

# Removed gates first, so that their output nets are free before the new cells connect.
set removed {}
foreach line $patch_lines {
    if {[lindex $line 0] ne "remove"} continue
    set inst [find_inst [lindex $line 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            dict set touched_nets [$net getName] $net
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}

# New registers and gates. A register's clock and scan pins are left for later.
set added {}
set new_registers {}
foreach line $patch_lines {
    lassign $line kind name master anchor pins
    if {$kind ni {register cell}} continue
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "no master $master" }
    set inst [odb::dbInst_create $block_db $lib_master [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    dict for {pin net_name} $pins {
        if {$pin eq "CLK"} continue
        connect_pin $inst $pin [net_for $net_name]
    }
    if {$kind eq "register"} { lappend new_registers [list $inst [find_inst $anchor]] }
}

foreach line $patch_lines {
    lassign $line kind name pin net_name
    if {$kind ne "reconnect"} continue
    connect_pin [find_inst $name] $pin [net_for $net_name]
}

# Nets that lost every pin with the removed gates go too.
dict for {name net} $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# SCAN
# A new flop goes into the chain of the read-data flop that reads it, right after that flop: it takes
# the scan input of the flop's successor and drives that input itself.
proc scan_successor {inst} {
    set found {}
    set nets [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]] ||
                      [string match sg13g2_dlygate* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    if {[llength $found] != 1} { error "[$inst getName] has [llength $found] scan successors" }
    return [lindex $found 0]
}

proc chain_of {inst} {
    # Back along the scan inputs to the chain's scan_in port.
    set steps 0
    set iterm [$inst findITerm SCD]
    while {[incr steps] < 100000} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] - index]} { return $index }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { error "scan input net [$net getName] has no driver" }
        set source [$driver getInst]
        set iterm NULL
        foreach pin {SCD A D} {
            if {$iterm eq "NULL"} { set iterm [$source findITerm $pin] }
        }
        if {$iterm eq "NULL"} { error "scan path through [$source getName] has no input" }
    }
    error "no scan_in port behind [$inst getName]"
}

set chain_growth [dict create]
foreach entry $new_registers {
    lassign $entry inst anchor
    set successor [scan_successor $anchor]
    set into [$successor getNet]
    connect_pin $inst SCD $into
    connect_pin $inst SCE [[$anchor findITerm SCE] getNet]
    $successor disconnect
    $successor connect [[$inst findITerm Q] getNet]
    dict incr chain_growth [chain_of $anchor]
}

# PLACEMENT
# A new flop starts on its read-data flop, so that the new flops stay together on one clock leaf.
# Each new gate starts at the centre of the placed cells that it connects to, with the register that
# it serves counted twice, three rounds over, so that chains of new gates settle between their ends
# and lean towards the register.
proc centre_of {inst anchor} {
    lassign [$anchor getLocation] anchor_x anchor_y
    set xs [list $anchor_x $anchor_x]
    set ys [list $anchor_y $anchor_y]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

foreach entry $new_registers {
    lassign $entry inst anchor
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}
set gate_anchors {}
foreach line $patch_lines {
    lassign $line kind name master anchor
    if {$kind eq "cell"} { lappend gate_anchors [list [find_inst $name] [find_inst $anchor]] }
}
for {set round 0} {$round < 3} {incr round} {
    foreach entry $gate_anchors {
        lassign $entry inst anchor
        set centre [centre_of $inst $anchor]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}

# CLOCK
# Every leaf near the read-data flops already drives the fanout limit, so the new flops get copies
# of their read-data flops' leaf buffers, on the same parent nets. A flop joins a copy within
# $leaf_reach um that has room, and each copy then sits at the centre of its flops.
proc leaf_driver {inst} {
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    error "clock leaf [$leaf getName] has no driver"
}

set clock_copies {}
foreach entry $new_registers {
    lassign $entry inst anchor
    lassign [$inst getLocation] x y
    set chosen {}
    foreach copy $clock_copies {
        lassign $copy copy_inst copy_net sinks
        lassign [lindex $sinks 0] sink_x sink_y
        if {[llength $sinks] < $leaf_fanout && abs($sink_x - $x) + abs($sink_y - $y) < $leaf_reach * 1000} {
            set chosen $copy
            break
        }
    }
    if {![llength $chosen]} {
        set driver [leaf_driver $anchor]
        set index [llength $clock_copies]
        set copy_inst [odb::dbInst_create $block_db [$driver getMaster] eco_clock_leaf_$index]
        set copy_net [odb::dbNet_create $block_db eco_clock_leaf_net_$index]
        $copy_net setSigType CLOCK
        connect_pin $copy_inst A [[$driver findITerm A] getNet]
        connect_pin $copy_inst X $copy_net
        lappend added $copy_inst
        set chosen [list $copy_inst $copy_net {}]
        lappend clock_copies $chosen
    }
    set position [lsearch -exact $clock_copies $chosen]
    lassign $chosen copy_inst copy_net sinks
    connect_pin $inst CLK $copy_net
    lappend sinks [list $x $y]
    lset clock_copies $position [list $copy_inst $copy_net $sinks]
}
foreach copy $clock_copies {
    lassign $copy copy_inst copy_net sinks
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    $copy_inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy_inst setPlacementStatus PLACED
}
set clock_copies [lmap copy $clock_copies { [lindex $copy 0] getName }]
global_connect

# LEGALIZE
# Only new cells move: every start cell stays locked from here to the fill, since the repairs also
# shift neighbours of the buffers that they insert.
proc lock_start_cells {status} {
    foreach inst [$::block_db getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name]} continue
        $inst setPlacementStatus [expr {$status eq "LOCKED" ? "LOCKED" : [lindex [dict get $::start_cells $name] 0]}]
    }
}
lock_start_cells LOCKED
detailed_placement

# GLOBAL ROUTE OF THE CHANGED NETS
proc clear_wires {nets} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

proc nets_of_new_cells {} {
    set nets [dict create]
    foreach inst [$::block_db getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
    }
    return $nets
}

clear_wires $touched_nets
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# REPAIRS
# Setup, hold and electrical limits on the global routes of the changed nets. Start cells are
# untouchable, so repairs add buffers only.
# The 1.0 flow's own dont_touch marks come back before the fill. Supply nets stay free, since a
# dont_touch supply net takes no global connections.
set start_dont_touch [dict create]
foreach inst [$block_db getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_dont_touch inst [$inst getName] [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}
foreach net [$block_db getNets] {
    dict set start_dont_touch net [$net getName] [$net isDoNotTouch]
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched_nets [dict merge $touched_nets [nets_of_new_cells]]
clear_wires [nets_of_new_cells]
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
clear_wires [nets_of_new_cells]

# DETAILED ROUTE
set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]
set route_options [list -bottom_routing_layer Metal2 -top_routing_layer [lindex $signal_layers 1]]
detailed_route -output_drc [report_file eco_drc.rpt] {*}$route_options
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# Setup and hold on extracted wires, with only the repaired nets routed again.
set worst_setup [tcl::mathfunc::min {*}[lmap scene [scene_names] { sta::worst_slack -max -scene $scene }]]
set worst_hold [tcl::mathfunc::min {*}[lmap scene [scene_names] { sta::worst_slack -min -scene $scene }]]
if {$worst_setup < $eco_setup_margin || $worst_hold < 0} {
    puts [format "setup %.3f ns, hold %.3f ns on extracted wires: repairing" $worst_setup $worst_hold]
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    clear_wires [nets_of_new_cells]
    global_route -end_incremental
    detailed_route -output_drc [report_file eco_drc.rpt] {*}$route_options
}
check_antennas -report_file [report_file eco_antennas.rpt]

# FILL
lock_start_cells START
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    $inst setDoNotTouch [expr {[dict exists $start_dont_touch inst $name] && [dict get $start_dont_touch inst $name]}]
}
foreach net [$block_db getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {[dict exists $start_dont_touch net $name] && [dict get $start_dont_touch net $name]}]
}
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name [report_file eco_check.rpt]

# CHANGES
# Cells added, removed and resized against the start, and the chain lengths for the scan shift
# simulation.
set resized 0
set moved 0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $start_cells $name] 1]} { incr resized }
}
set fill_pattern {sg13g2_fill_*}
set new_cells [lmap inst [$block_db getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [string match $fill_pattern [[$inst getMaster] getName]]} continue
    set inst
}]
set out [open [report_file eco_changes.rpt] w]
puts $out "cells_added [llength $new_cells]"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized $resized"
puts $out "nets_touched [dict size $touched_nets]"
puts $out "clock_leaf_copies [llength $clock_copies]"
dict for {chain growth} $chain_growth { puts $out "chain $chain +$growth" }
foreach inst $new_cells { puts $out "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $out "removed $name" }
close $out

set in [open $start_chains]
set lines [split [string trim [read $in]] \n]
close $in
set out [open [report_file scan_chains.rpt] w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    lassign $line chain clock length first last
    if {[dict exists $chain_growth $chain]} { set length [expr {$length + [dict get $chain_growth $chain]}] }
    puts $out [join [list $chain $clock $length $first $last] " "]
}
close $out

# SAVE
save_stage fill
set final_dir $build_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_db $final_dir/$design.odb

# REPORTS
extract_parasitics -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_electrical.rpt]
report_clock_arrivals eco
report_stage eco
report_scene_timing eco
