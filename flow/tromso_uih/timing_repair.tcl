source flow/lib/timing_repair.tcl

# LONG PORT NETS
# The port buffers put back after repair are the smallest, and those of the APB requests then drive
# the whole centre channel, past the slew and capacitance limits. The design rules are repaired again.
# Sign-off reads the wires at 1.12 times their nominal capacitance, and a result writer flop drove
# 305.8 fF against its 300 fF limit (run r26), so the capacitance limits are kept with 20% to spare.
estimate_parasitics -placement
repair_design -cap_margin 20

# INGRESS CELLS
# The ingress ports face their partition's pins across the side margin. Repair placed their buffers
# and hold cells in the spine, and every such net then ran along the margin and back, which
# overflowed the margins. The cells between port and partition pin move beside the port, and the
# legalizer spreads them along the margin rows.
set block [ord::get_db_block]
proc chain_cell {net direction} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" && ![$iterm isInputSignal]} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        lappend found [$iterm getInst]
    }
    if {[llength $found] != 1} { return NULL }
    set inst [lindex $found 0]
    if {[[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4} { return NULL }
    return $inst
}
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match rx* [$bterm getName]]} continue
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] - x y
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set x [expr {$x < [[$block getDieArea] xCenter] ? [dbu $edge_margin] / 2 : [[$block getDieArea] xMax] - [dbu $edge_margin] / 2}]
    while {[set inst [chain_cell $net $direction]] ne "NULL"} {
        $inst setLocation [expr {int($x)}] $y
        incr moved
        set next NULL
        foreach iterm [$inst getITerms] {
            if {($direction eq "in" && [$iterm isOutputSignal]) || ($direction eq "out" && [$iterm isInputSignal])} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL" || $next eq $net} break
        set net $next
    }
}
puts "ingress cells moved to the margins: $moved"
detailed_placement

# PARTITION INPUT BUFFERS
# The layout tool's antenna check passed a long spine wire into a partition's config_address[3] that
# sign-off's check put at a ratio of 296 against 200 (run r20). Every input of a partition that the
# spine drives gets a buffer beside its pin, so that the long wire ends on a cell gate that both
# checks see. Clocks keep their tree, and the ingress comes straight from its port.
set buffered 0
foreach pair [get_cells -filter "ref_name == $partition"] {
    set inst [[ord::get_db_block] findInst [get_full_name $pair]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set name [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match clk_* $name] || [string match rx* $name]} continue
        set box [$iterm getBBox]
        set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/$name]]
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_2 \
            -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
            -buffer_name partition_input -net_name partition_input_net
        incr buffered
    }
}
puts "partition input buffers: $buffered"
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# PARTITION DIODES
# The partition's abstract has no antenna areas, so the router cannot see the gates behind its pins
# and repair_antennas misses the nets that cross its edge. Every such net gets a diode beside the
# partition pin that it enters and beside each top gate that a partition pin drives.
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode partition_diode_$::diodes]
    incr ::diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach pair [get_cells -filter "ref_name == $partition"] {
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $pair]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xCenter] [$box yCenter]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "partition diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose -report_file_name [report_file timing_repair_check.rpt]

estimate_parasitics -placement
report_stage timing_repair
report_scene_timing timing_repair
save_stage timing_repair
