# BLOCKS
set pairs  [lmap index {0 1 2 3} { find_instance u_pair$index }]
set result [find_instance u_result.u_macro]
lassign [macro_size [lindex $pairs 0]] pair_width pair_height
lassign [macro_size $result] result_width result_height

# The extent in microns, along x or y, of an instance's pins that match the patterns.
proc pin_span {inst patterns axis} {
    set low 1e12
    set high -1e12
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
        if {!$hit} continue
        set box [$iterm getBBox]
        if {$axis eq "y"} {
            set low [expr {min($low, [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        } else {
            set low [expr {min($low, [microns [$box xMin]])}]
            set high [expr {max($high, [microns [$box xMax]])}]
        }
    }
    if {$low > $high} { error "[$inst getName] has no pin matching $patterns" }
    list $low $high
}

# OUTLINE
# The width is fixed by the two partitions, the centre channel and the side margins. The spine then
# takes the height that gives the top's scan netlist, grown by the tree and repairs and joined by
# the spare cells, the target utilization of the core left beside the partitions and the result SRAM.
lassign $core_margin margin_x margin_y
set west_x     [snap $edge_margin 0.48]
set east_x     [snap_down [expr {$west_x + $pair_width + $centre_channel}] 0.48]
set die_width  [snap [expr {$east_x + $pair_width + $edge_margin}] 0.48]
set south_y    [expr {$margin_y + [snap [expr {$south_edge_margin - $margin_y}] 0.42]}]

# The south partitions' spine pins lie along their north edge. Where that edge falls high in a gcell
# row, the router sees only the sliver of spine above it and crowds the pins' nets through it, so
# the partitions rise by Metal3 pitches until the edge sits low in its gcell.
set rise 0
while {fmod($south_y + $pair_height, $gcell_size) > $gcell_edge_max} {
    if {[incr rise] > 18} { error "a gcell of rise does not bring the south partitions' north edge low in a gcell" }
    set south_y [expr {$south_y + 0.42}]
}
set core_width [expr {$die_width - 2 * $margin_x}]

lassign [netlist_areas] scan_cell_area macro_area
set cell_core   [expr {$scan_cell_area * ($cell_growth + $spare_share) / $target_utilization}]
set spine_fit   [expr {($cell_core + $macro_area) / $core_width - ($south_y - $margin_y) - 2 * $pair_height}]
set spine_least [expr {$result_height + $partition_halo + $sram_halo + $sram_field_least}]
set spine       [snap [expr {max($spine_fit, $spine_least)}] 3.78]

set spine_y0   [expr {$south_y + $pair_height}]
set north_y    [expr {$spine_y0 + $spine}]
set core_y1    [expr {$north_y + $pair_height}]
set die_height [expr {$core_y1 + $margin_y}]

set aspect [expr {$die_width / $die_height}]
lassign $aspect_limits aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    error [format "outline %.1f x %.1f um has aspect %.2f, outside %s" $die_width $die_height $aspect $aspect_limits]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch [dict get $track_pitch x] -y_offset 0 -y_pitch [dict get $track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]

puts [format "outline: partition %.1f x %.1f um, scan cell area %.0f um2, south margin %.2f um, spine %.1f um (fit %.1f, least %.1f), die %.1f x %.1f um, aspect %.2f" \
    $pair_width $pair_height $scan_cell_area $south_y $spine $spine_fit $spine_least $die_width $die_height $aspect]

# PARTITIONS
# Mirrored two by two so that every north edge faces the spine and every west edge faces the die edge.
set placements [list \
    [list [lindex $pairs 0] $west_x $south_y R0] \
    [list [lindex $pairs 1] $west_x $north_y MX] \
    [list [lindex $pairs 2] $east_x $south_y MY] \
    [list [lindex $pairs 3] $east_x $north_y R180]]
foreach placement $placements {
    lassign $placement inst x y orient
    set box [place_macro_at $inst $x $y $orient]
    if {abs([lindex $box 0] - $x) > 0.01 || abs([lindex $box 1] - $y) > 0.01} {
        error "[$inst getName] landed at [lrange $box 0 1], not at $x $y"
    }
}

# RESULT SRAM
# The SRAM sits at the west end of the spine, against the north partitions, with its pins facing
# south. Its pin field then opens east to the engines and crossbar, and no logic lies behind it.
# Placed further east, it left about 70 um below it for the pin field and for all that the west end
# sends to the centre, and global routing overflowed there.
set result_x $west_x
set result_y [expr {$north_y - $partition_halo - $result_height}]
lassign [place_macro_at $result $result_x $result_y R0] result_x0 result_y0 result_x1 result_y1
set result_field_y [expr {$result_y0 - $sram_halo}]
if {$result_field_y - $spine_y0 < $sram_field_least} {
    error [format "the result SRAM leaves a pin field of %.1f um" [expr {$result_field_y - $spine_y0}]]
}

# HALOS
# The halo stands on the pin edge and the east end. The north side keeps the partition halo, since
# no pin and no cell needs room there.
set block [ord::get_db_block]
odb::dbBlockage_create $block [dbu $result_x0] [dbu $result_field_y] \
    [dbu [expr {$result_x1 + $sram_halo}]] [dbu [expr {$result_y1 + $partition_halo}]]
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo

# CHANNEL AND MARGINS
# The centre channel between the partitions is kept for routing alone, so its rows go. Cells in the
# margins would take the tracks that the ingress and APB nets need, so the placer keeps out of them
# and only port buffers land there.
set channel_x0 [expr {$west_x + $pair_width}]
set channel_x1 $east_x
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [microns [$box yMin]]
    set row_y1 [microns [$box yMax]]
    if {[microns [$box xMin]] < $channel_x0 - 0.01 || [microns [$box xMax]] > $channel_x1 + 0.01} continue
    if {($row_y1 > $south_y && $row_y0 < $spine_y0) || $row_y1 > $north_y} { odb::dbRow_destroy $row }
}
set west_margin [odb::dbBlockage_create $block [dbu $margin_x] [dbu $margin_y] [dbu $west_x] [dbu $core_y1]]
set east_margin [odb::dbBlockage_create $block [dbu [expr {$east_x + $pair_width}]] [dbu $margin_y] \
    [dbu [expr {$die_width - $margin_x}]] [dbu $core_y1]]
set south_margin [odb::dbBlockage_create $block [dbu $west_x] [dbu $margin_y] \
    [dbu [expr {$east_x + $pair_width}]] [dbu $south_y]]
$west_margin setSoft
$east_margin setSoft
$south_margin setSoft

# The APB requests leave the channel at the spine's south edge and fan out there among the
# partitions' spine pins, so the mouth is kept clear of logic.
set mouth [odb::dbBlockage_create $block [dbu [expr {$channel_x0 - $centre_channel}]] [dbu $spine_y0] \
    [dbu [expr {$channel_x1 + $centre_channel}]] [dbu [expr {$spine_y0 + $centre_channel}]]]
$mouth setSoft

# PINS
# Each remote enters level with its partition's ingress pins, on the die edge that the partition's
# west edge faces.
set ingress {rx0_* rx1_*}
set sides {}
foreach index {0 1 2 3} edge {left left right right} {
    set first [expr {2 * $index}]
    set ports [ports_matching [list rx${first}_* rx[expr {$first + 1}]_*]]
    lassign [pin_span [lindex $pairs $index] $ingress y] low high
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
    lappend sides {*}$ports
}

# Clocks, resets and scan reach the spine from the side edges. Partitions 0 and 1 and the first top
# chains take the west, below the result SRAM, the rest the east.
set spine_y1 [expr {$spine_y0 + $spine}]
set west_bits {0 1 2 3 4 5 6 7 8 9 10 11 24 25 26 27}
set east_bits {12 13 14 15 16 17 18 19 20 21 22 23 28 29 30}
set west_scan [lmap bit $west_bits { list scan_in\[$bit\] scan_out\[$bit\] }]
set east_scan [lmap bit $east_bits { list scan_in\[$bit\] scan_out\[$bit\] }]
set west_spine [concat [ports_matching {clk_core clk_rx scan_clk rst_core_n rst_rx_n scan_mode scan_en}] {*}$west_scan]
set east_spine [concat {*}$east_scan]
set_io_pin_constraint -pin_names $west_spine -region left:$spine_y0-$result_field_y
set_io_pin_constraint -pin_names $east_spine -region right:$spine_y0-$spine_y1
lappend sides {*}$west_spine {*}$east_spine

# The APB requests and the interrupt go up the centre channel. The channel has too few tracks for
# the read-back nets as well, so these leave at the ends of the south edge and run up the side
# margins, half on each side.
set centre_x [expr {$die_width / 2}]
set centre_low [expr {$centre_x - $apb_centre_width / 2}]
set centre_high [expr {$centre_x + $apb_centre_width / 2}]
set requests [ports_matching {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* irq clk_apb rst_apb_n}]
set west_readback {apb_pready}
set east_readback {apb_pslverr}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_readback apb_prdata\[$bit\]
    lappend east_readback apb_prdata\[[expr {$bit + 16}]\]
}
set_io_pin_constraint -pin_names $requests -region bottom:$centre_low-$centre_high
set_io_pin_constraint -pin_names $west_readback -region bottom:$margin_x-[expr {$margin_x + $apb_flank_width}]
set_io_pin_constraint -pin_names $east_readback \
    -region bottom:[expr {$die_width - $margin_x - $apb_flank_width}]-[expr {$die_width - $margin_x}]
lappend sides {*}$requests {*}$west_readback {*}$east_readback

set unplaced [ports_matching *]
foreach name $sides { set unplaced [lsearch -all -inline -not -exact $unplaced $name] }
if {[llength $unplaced]} { error "ports without a side: $unplaced" }

place_pins -hor_layers $side_pin_layers -ver_layers $south_pin_layers
