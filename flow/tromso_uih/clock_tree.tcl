source flow/lib/common.tcl
source flow/lib/scenes.tcl
source flow/$block/clock.tcl
source flow/lib/clock_offsets.tcl
load_scenes detail_place

# RESET REPEATERS
# The raw resets enter at the west edge and run the whole spine to the east partitions' pins on the
# far die edge, about 3.5 mm, where placement left them on a few small buffers. Each reset wire is
# built again here as strong repeaters along the spine, ahead of timing repair, so that repair works
# on the reset timing that routing will keep.
set block [ord::get_db_block]
set buffer_masters {}
foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer]} { lappend buffer_masters [get_name $cell] }
}

# The spine lies between the partition rows, from the west partitions' west edge to the east ones'
# east edge. Repeaters stand along it and at its corners, clear of the ingress cells, which stay level
# with their partitions in the side margins.
set spine_x0 1e12
set spine_x1 -1e12
set spine_y0 -1e12
set spine_y1 1e12
foreach pair [get_cells -filter "ref_name == $partition"] {
    set box [[$block findInst [get_full_name $pair]] getBBox]
    set spine_x0 [expr {min($spine_x0, [microns [$box xMin]])}]
    set spine_x1 [expr {max($spine_x1, [microns [$box xMax]])}]
    if {[$box yCenter] < [[$block getDieArea] yCenter]} {
        set spine_y0 [expr {max($spine_y0, [microns [$box yMax]])}]
    } else {
        set spine_y1 [expr {min($spine_y1, [microns [$box yMin]])}]
    }
}
set spine_inset 4.0

proc clamp {value low high} { expr {min(max($value, $low), $high)} }

# Returns the new cells of one port's wire.
proc place_reset_repeaters {port} {
    upvar #0 spine_x0 x0 spine_x1 x1 spine_y0 y0 spine_y1 y1 spine_inset inset reset_span span
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set cells {}

    # The buffers that placement put on the wire go, and the port drives their loads.
    set buffers {}
    set leaves {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $::buffer_masters} {
                lappend leaves $iterm
                continue
            }
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    if {[llength $buffers]} { remove_buffers {*}$buffers }

    # The wire starts at a port buffer, enters the spine level with the port or at its nearest edge,
    # and runs along the spine at that height.
    lassign [$bterm getFirstPinLocation] - port_x port_y
    set port_x [microns $port_x]
    set port_y [microns $port_y]
    set core [$block getCoreArea]
    set start [list [clamp $port_x [microns [$core xMin]] [microns [$core xMax]]] \
        [clamp $port_y [microns [$core yMin]] [microns [$core yMax]]]]
    set entry_x [clamp $port_x $x0 $x1]
    set entry_y [clamp $port_y [expr {$y0 + $inset}] [expr {$y1 - $inset}]]

    # Each load taps the spine at its own x. A load beyond the spine's edge, a partition pin, gets a
    # repeater of its own at the edge, so that every wire along the spine drives repeaters and cells
    # of the spine alone.
    set reach {-1 0 1 0}
    set taps {}
    foreach iterm $leaves {
        set box [$iterm getBBox]
        set x [microns [$box xCenter]]
        set y [microns [$box yCenter]]
        set tap_x [clamp $x $x0 $x1]
        set side [expr {$tap_x < $entry_x ? -1 : 1}]
        set distance [expr {abs($tap_x - $entry_x)}]
        dict set reach $side [expr {max([dict get $reach $side], $distance)}]
        set pin [sta::db_to_sta_pin $iterm]
        if {$y < $y0 || $y > $y1 || $x < $x0 || $x > $x1} {
            set edge_y [clamp $y [expr {$y0 + $inset}] [expr {$y1 - $inset}]]
            set cell [insert_buffer -load_pins $pin -buffer_cell $::reset_branch_repeater \
                -location [list $tap_x $edge_y] -buffer_name reset_branch -net_name reset_branch]
            lappend cells $cell
            set pin [get_pins [$cell getName]/A]
        }
        lappend taps [list $side $distance $pin]
    }

    # Spine repeaters one span apart, the farthest first, each driving its taps and the next one out.
    # None goes within a quarter span of the farthest tap.
    set root_loads {}
    foreach side {-1 1} {
        set count [expr {max(0, int(floor(([dict get $reach $side] - $span / 4) / $span)))}]
        set loads {}
        for {set step $count} {$step >= 0} {incr step -1} {
            foreach tap $taps {
                lassign $tap tap_side distance pin
                if {$tap_side == $side && min(int(floor($distance / $span)), $count) == $step} { lappend loads $pin }
            }
            if {$step == 0 || ![llength $loads]} continue
            set cell [insert_buffer -load_pins $loads -buffer_cell $::reset_repeater \
                -location [list [expr {$entry_x + $side * $step * $span}] $entry_y] \
                -buffer_name reset_repeater -net_name reset_repeater]
            lappend cells $cell
            set loads [list [get_pins [$cell getName]/A]]
        }
        lappend root_loads {*}$loads
    }

    # A port away from the spine (rst_apb_n on the south edge) reaches it through the centre channel,
    # which has no rows, so the wire gets a repeater where it enters the spine.
    if {abs($entry_x - $port_x) + abs($entry_y - $port_y) > $span / 4} {
        set cell [insert_buffer -load_pins $root_loads -buffer_cell $::reset_repeater \
            -location [list $entry_x $entry_y] -buffer_name reset_repeater -net_name reset_repeater]
        lappend cells $cell
        set root_loads [list [get_pins [$cell getName]/A]]
    }
    lappend cells [insert_buffer -load_pins $root_loads -buffer_cell $::reset_repeater -location $start \
        -buffer_name reset_port -net_name reset_port]
    return $cells
}

# Repair takes out buffers on paths that meet, for area, puts small buffers on reset wires against
# crosstalk and moves cells along their wires: free repeaters were removed, a buf_1 came to drive a
# spine span and the south port's repeater went up to the spine. The repeaters and the wires that
# they drive along the spine are therefore kept from repair, and the repeaters are fixed once legal.
# The wires from the edge repeaters to the partition pins stay free for the partition input buffers
# and diodes.
set reset_cells {}
foreach port [concat $reset_ports $spine_static_ports] {
    set cells [place_reset_repeaters $port]
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
        set_dont_touch [get_nets [[[$cell findITerm A] getNet] getName]]
    }
    lappend reset_cells {*}$cells
}
detailed_placement
foreach cell $reset_cells { $cell setPlacementStatus FIRM }
set out [open [report_file clock_tree_reset_repeaters.rpt] w]
puts $out "cell master x_um y_um net"
foreach cell $reset_cells {
    lassign [$cell getLocation] x y
    puts $out [format "%s %s %.1f %.1f %s" [$cell getName] [[$cell getMaster] getName] [microns $x] [microns $y] \
        [[[$cell findITerm A] getNet] getName]]
}
close $out
puts [read [open [report_file clock_tree_reset_repeaters.rpt]]]

# CLOCK TREE
# Each tree starts at its clock mux. The partitions' clock pins are sinks whose views carry the
# partition's own latency, so the tree reaches them that much earlier than the top's own flops.
set roots [lmap mux $tree_roots { get_full_name [get_nets -of_objects [get_pins $mux/X]] }]
set tree_options [list -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size $tree_cluster \
    -max_skew $tree_build_skew -max_slew $tree_slew]
estimate_parasitics -placement

# A net behind a clock gate is built only when it is named. Built in the same call as the roots, the
# gated branch came 1.3 ns late, so it is built first and the root trees then count its latency.
# The spare clock gates have their clock tied and no output net.
set gated {}
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    if {[is_spare [get_full_name $gate]]} continue
    lappend gated [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
if {[llength $gated]} { clock_tree_synthesis -clk_nets $gated {*}$tree_options }
clock_tree_synthesis -clk_nets $roots {*}$tree_options
report_cts -out_file [report_file clock_tree_cts.rpt]
apply_clock_offsets clk_core $clock_offsets $offset_buffers $offset_buffer_delay [report_file clock_tree_offsets_applied.rpt]

# SCAN LEG
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_clk]
lassign [$scan_port getFirstPinLocation] - port_x port_y
lassign [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] start_x start_y
set leg_cells [list [insert_buffer -buffer_cell $scan_leg_driver -net scan_clk -location [list $start_x $start_y] \
    -buffer_name scan_leg_port -net_name scan_leg_port]]
foreach mux [concat [lindex $scan_leg_reference 0] [dict keys $scan_leg_trees]] {
    lassign [lmap value [[$block findInst $mux] getLocation] { ord::dbu_to_microns $value }] mux_x mux_y
    set length [expr {abs($mux_x - $start_x) + abs($mux_y - $start_y)}]
    set spans [expr {int(ceil($length / $scan_leg_span))}]
    set load [get_pins $mux/A1]
    for {set step [expr {$spans - 1}]} {$step > 0} {incr step -1} {
        set point [list [expr {$start_x + ($mux_x - $start_x) * $step / $spans}] \
            [expr {$start_y + ($mux_y - $start_y) * $step / $spans}]]
        set repeater [insert_buffer -buffer_cell $scan_leg_driver -load_pins $load -location $point \
            -buffer_name scan_leg_repeater -net_name scan_leg_repeater]
        lappend leg_cells $repeater
        set load [get_pins [$repeater getName]/A]
    }
}
keep_cells $leg_cells
balance_scan_legs clock_tree {estimate_parasitics -placement}
detailed_placement
check_placement -verbose -report_file_name [report_file clock_tree_check.rpt]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals clock_tree
report_clock_skew > [report_file clock_tree_skew.rpt]
report_clock_skew -include_internal_latency >> [report_file clock_tree_skew.rpt]
report_clock_offsets clk_core $clock_offsets [report_file clock_tree_offsets.rpt]
report_partition_clocks clock_tree
report_stage clock_tree
report_scene_timing clock_tree
save_stage clock_tree
