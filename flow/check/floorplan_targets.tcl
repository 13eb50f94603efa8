source flow/lib/common.tcl
source flow/check/checks.tcl

read_libraries
read_db $::env(FLOW_DB)
read_constraints

set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set die [$db_block getDieArea]

# UTILIZATION
# The placed design must leave room for the tree and repairs and still reach the target once they
# are in, so it lies between the target less the largest growth and the target.
set placed [utilization]
set lowest [expr {$target_utilization / 1.20}]
check utilization [expr {$placed >= $lowest - 0.005 && $placed <= $target_utilization + 0.005}] \
    [format "%.1f%% placed, window %.1f%% to %.1f%%" [expr {100 * $placed}] [expr {100 * $lowest}] \
    [expr {100 * $target_utilization}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
check aspect_ratio [expr {$aspect >= 1.0 && $aspect <= 1.6}] [format %.2f $aspect]

# MACROS
set expected {
    u_average.u_macro  {MX south 0}
    u_peak.u_macro     {MX south 1}
    u_mask.u_macro     {R0 north 0}
    u_snapshot.u_macro {R0 north 1}
}
set rows {}
dict for {name placement} $expected {
    lassign $placement orient row order
    set inst [find_instance $name]
    set box [$inst getBBox]
    check orientation:$name [expr {[$inst getOrient] eq $orient}] [$inst getOrient]
    if {$row eq "south"} {
        set gap [microns [expr {[$box yMin] - [$core yMin]}]]
    } else {
        set gap [microns [expr {[$core yMax] - [$box yMax]}]]
    }
    check flush_$row:$name [expr {$gap >= 0 && $gap < 0.42}] [format "%.2f um from the edge" $gap]
    dict lappend rows $row [list $order [$box xMin] [$box xMax] $name]
}
dict for {row members} $rows {
    set members [lsort -integer -index 0 $members]
    set west_to_east [lsort -integer -index 1 $members]
    check order_$row [expr {$members eq $west_to_east}] [lmap member $west_to_east { lindex $member 3 }]
}
set snapshot_east [microns [[[find_instance u_snapshot.u_macro] getBBox] xMax]]
set strip [expr {[microns [$core xMax]] - $snapshot_east}]
check north_pin_strip [expr {$strip >= 0.9 * $north_pin_strip}] [format "%.1f um" $strip]

# KEEP-OUTS
# Every macro carries a blockage over its halo, no row enters the halo, and no cell stands in it.
set blockages [$db_block getBlockages]
foreach inst [macros] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set grown [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set covered 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$area xMin] <= max([$grown xMin], [$core xMin]) && [$area yMin] <= max([$grown yMin], [$core yMin])
            && [$area xMax] >= min([$grown xMax], [$core xMax]) && [$area yMax] >= min([$grown yMax], [$core yMax])} {
            set covered 1
        }
    }
    check halo_blockage:[$inst getName] $covered
    set rows_inside 0
    foreach row [$db_block getRows] {
        if {[boxes_overlap [$row getBBox] $grown]} { incr rows_inside }
    }
    check halo_rows:[$inst getName] [expr {$rows_inside == 0}] "$rows_inside rows"
    set cells_inside 0
    foreach cell [$db_block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        if {[boxes_overlap [$cell getBBox] $grown]} { incr cells_inside }
    }
    check halo_cells:[$inst getName] [expr {$cells_inside == 0}] "$cells_inside cells"
}

# PINS
set band_low [expr {max([[[find_instance u_average.u_macro] getBBox] yMax], [[[find_instance u_peak.u_macro] getBBox] yMax])}]
set band_high [expr {min([[[find_instance u_mask.u_macro] getBBox] yMin], [[[find_instance u_snapshot.u_macro] getBBox] yMin])}]
set west_ports [ports_matching {rx0_* rx1_* clk_rx rst_rx_n}]
set north_ports [ports_matching {snapshot_* capture_* config_* event_* scan_* clk_core rst_core_n}]
set wrong {}
set high_layers {}
foreach term [$db_block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 5} { lappend high_layers $name }
            if {$name in $west_ports} {
                set ok [expr {[$shape xMin] == [$die xMin] && [$shape yMin] >= $band_low && [$shape yMax] <= $band_high}]
            } elseif {$name in $north_ports} {
                set ok [expr {[$shape yMax] == [$die yMax] && [$shape xMin] >= [dbu $snapshot_east]}]
            } else {
                set ok 0
            }
            if {!$ok} { lappend wrong $name }
        }
    }
}
check pin_sides [expr {![llength $wrong]}] [lrange [lsort -unique $wrong] 0 9]
check pin_layers [expr {![llength $high_layers]}] [lrange [lsort -unique $high_layers] 0 9]

# ROUTING LAYERS
check signal_layers [expr {[lindex $signal_layers 1] eq "Metal5"}] $signal_layers
set high_wires {}
foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} { lappend high_wires [$net getName]; break }
    }
}
check signal_wires [expr {![llength $high_wires]}] "[llength $high_wires] nets above Metal5"
foreach net {VDD VSS} {
    set layers {}
    foreach pin [[$db_block findBTerm $net] getBPins] {
        foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    check supply_pins:$net [expr {[lsort -unique $layers] eq "TopMetal1"}] [lsort -unique $layers]
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through the repair's buffers and inverter pairs and the
# SCD pins to its scan_out port.
proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} { return {X 0} }
    if {[string match sg13g2_inv_* $master]} { return {Y 1} }
    return ""
}

proc scan_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[set through [passes_through $inst]] ne ""} {
            lassign $through pin flips
            set out [[$inst findITerm $pin] getNet]
            if {$out ne "NULL"} { lappend found {*}[scan_loads $out [expr {$inverted ^ $flips}]] }
        }
    }
    return $found
}

proc reaches_port {net port {inverted 0}} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return [expr {!$inverted}] } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [set through [passes_through $inst]] ne ""} {
            lassign $through pin flips
            set out [[$inst findITerm $pin] getNet]
            if {$out ne "NULL" && [reaches_port $out $port [expr {$inverted ^ $flips}]]} { return 1 }
        }
    }
    return 0
}

set domain {}
foreach clock [dict keys $scan_chains] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set domain [[$db_block findInst [get_full_name $cell]] getName] $clock
    }
}

set chained {}
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set net [[$db_block findBTerm scan_in\[$index\]] getNet]
        set length 0
        set clocks {}
        set last ""
        set broken ""
        while {1} {
            if {[reaches_port $net scan_out\[$index\]]} break
            set next [scan_loads $net]
            set after [expr {$last eq "" ? "scan_in" : [$last getName]}]
            if {[llength $next] != 1} { set broken "[llength $next] scan loads after $after"; break }
            lassign [lindex $next 0] last inverted
            if {$inverted} { set broken "inverted after $after"; break }
            set name [$last getName]
            if {[dict exists $chained $name]} { set broken "loop at $name"; break }
            dict set chained $name $index
            incr length
            lappend clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
            set net [[$last findITerm Q] getNet]
            if {$net eq "NULL"} { set broken "open after $name"; break }
        }
        check chain_connected:$index [expr {$broken eq "" && $length > 0}] "$length flops $broken"
        set others [lsearch -all -inline -not -exact [lsort -unique $clocks] $clock]
        check chain_domain:$index [expr {![llength $others]}] "$clock [lrange $others 0 3]"
        set ends_on_first 0
        if {$last ne ""} {
            foreach pattern $synchronizer_first { if {[string match $pattern [$last getName]]} { set ends_on_first 1 } }
        }
        check chain_end:$index [expr {!$ends_on_first}] [expr {$last eq "" ? "" : [$last getName]}]
    }
}

set unchained {}
set synchronizers_in_chains {}
foreach inst [$db_block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [is_spare [$inst getName]]} continue
    if {![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
}
dict for {name index} $chained {
    if {[is_synchronizer $name]} { lappend synchronizers_in_chains $name }
}
set enable_loads [llength [[[$db_block findBTerm scan_en] getNet] getITerms]]
check scan_enable_buffered [expr {$enable_loads > 0 && $enable_loads <= 8}] "$enable_loads loads on the port net"
check chains_count [expr {[llength [concat {*}[dict values $scan_chains]]] == 6}] [dict values $scan_chains]
check every_scan_flop_chained [expr {![llength $unchained]}] "[llength $unchained] left out"
check no_synchronizer_in_chains [expr {![llength $synchronizers_in_chains]}] [lrange $synchronizers_in_chains 0 3]

finish_checks floorplan_targets
