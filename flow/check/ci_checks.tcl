source flow/lib/common.tcl
source flow/check/checks.tcl

read_libraries
read_db $::env(FLOW_DB)

# CONSTRAINTS
# Every object query of the SDC must find something, so each pattern is tried on its own.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[string index [lindex $patterns 0] 0] ne "-" && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::original_QUERY -quiet {*}$options $pattern]]} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        ::original_QUERY {*}$args
    }]
}
set ::unmatched {}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ""
    rename ::original_$query $query
}
check sdc_matches [expr {![llength $::unmatched]}] $::unmatched

estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks > [report_file ci_check_setup.rpt]
set text [string trim [read [open [report_file ci_check_setup.rpt]]]]

# Spare flops have their clock tied low and count as unclocked. Their pins are taken out of the
# report, and the warning goes with them when no other pin is left in it.
set kept {}
set unclocked {}
set spare_clocks 0
set in_unclocked 0
foreach line [split $text \n] {
    if {[regexp {^Warning: There are \d+ unclocked} $line]} {
        set in_unclocked 1
        continue
    }
    if {$in_unclocked && [regexp {^\s+(\S+)$} $line - pin]} {
        if {[is_spare [lindex [split $pin /] 0]]} { incr spare_clocks } else { lappend unclocked $line }
        continue
    }
    set in_unclocked 0
    lappend kept $line
}
if {[llength $unclocked]} {
    set kept [concat [list "Warning: There are [llength $unclocked] unclocked register/latch pins."] $unclocked $kept]
}
set text [string trim [join $kept \n]]
puts "check_setup: $spare_clocks spare flop clock pins left out"
check constraints_complete [expr {$text eq ""}] [string range $text 0 400]

# MACROS
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set all [macros]
foreach inst $all {
    set box [$inst getBBox]
    set name [$inst getName]
    check macro_inside_core:$name [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] [box_microns $box]
    check macro_on_grid:$name [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    check macro_fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    foreach other $all {
        if {$other eq $inst || [$other getName] < $name} continue
        check macro_apart:$name:[$other getName] [expr {![boxes_overlap $box [$other getBBox]]}]
    }
}

# SUPPLIES
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
check supply_pins_on_nets [expr {![llength $unconnected]}] [lrange $unconnected 0 9]

# Each SRAM supply pin must carry a via of its net's grid.
foreach inst $all {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set vias {}
        if {[$iterm getNet] eq "NULL"} continue
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} { lappend vias $wire }
            }
        }
        set shapes 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                incr shapes
                set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $shape
                foreach via $vias {
                    if {[boxes_overlap $shape [$via getBox]]} { incr reached; break }
                }
            }
        }
        check grid_reaches:[$inst getName]/[$mterm getName] [expr {$reached > 0}] "$reached of $shapes shapes"
    }
}

foreach net {VDD VSS} {
    check power_grid:$net [expr {![catch {check_power_grid -net $net -floorplanning}]}]
}

finish_checks ci-flow
