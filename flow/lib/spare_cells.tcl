# GROUP MIX
# Kind, master and count of the cells in each group, with their tie cells added. Every input is tied
# low but the flop's reset, and every output stays open. A group is named by its grid tile, west to
# east and south to north (x0y0 in the south-west), so that its cells are spare_x0y0_nand2_0 and so on.
set spare_mix {
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    a21oi sg13g2_a21oi_1   1
    o21ai sg13g2_o21ai_1   1
    inv   sg13g2_inv_2     1
    buf   sg13g2_buf_2     1
    mux2  sg13g2_mux2_1    1
    flop  sg13g2_sdfrbpq_1 1
    gate  sg13g2_slgcp_1   1
}
set spare_high_pins  {RESET_B}
set spare_tie_fanout 8            ;# the constraints' fanout limit, which tie nets count against too
set spare_group_rows 2
set spare_clearance  2.4          ;# um kept from blockages and other groups along a row

proc spare_name {group kind index} { return spare_${group}_${kind}_$index }

proc spare_group_of {name} {
    if {![regexp {^spare_([^_]+)_} $name - group]} { return "" }
    return $group
}

# Input pins of a master, by the value that they are tied to.
proc spare_inputs {master value} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set high [expr {[$mterm getName] in $::spare_high_pins}]
        if {$high == ($value eq "hi")} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Every cell of a group as kind, index and master, tie cells included: one tie cell for each
# spare_tie_fanout inputs of its value.
proc spare_group_cells {} {
    set cells {}
    set loads {lo 0 hi 0}
    foreach {kind master_name count} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "no master $master_name for the spare cells" }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $index $master]
            foreach value {lo hi} { dict incr loads $value [llength [spare_inputs $master $value]] }
        }
    }
    foreach value {lo hi} {
        set master [[ord::get_db] findMaster sg13g2_tie$value]
        set ties [expr {([dict get $loads $value] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        for {set index 0} {$index < $ties} {incr index} { lappend cells [list tie$value $index $master] }
    }
    return $cells
}

# FREE ROWS
# Sites of each row height left after the blockages, hard and soft, and the placed instances, as x
# intervals in DBU keyed by the row's lower y.
proc spare_cut {intervals low high} {
    set kept {}
    foreach interval $intervals {
        lassign $interval start end
        if {$low > $start} { lappend kept [list $start [expr {min($end, $low)}]] }
        if {$high < $end} { lappend kept [list [expr {max($start, $high)}] $end] }
    }
    lmap interval $kept { if {[lindex $interval 1] <= [lindex $interval 0]} continue; set interval }
}

proc spare_free_rows {} {
    set block [ord::get_db_block]
    set clearance [dbu $::spare_clearance]
    set obstacles {}
    foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} { lappend obstacles [$inst getBBox] }
    }
    set free [dict create]
    set orients [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set intervals [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            if {[$obstacle yMin] >= [$box yMax] || [$obstacle yMax] <= [$box yMin]} continue
            set intervals [spare_cut $intervals [expr {[$obstacle xMin] - $clearance}] [expr {[$obstacle xMax] + $clearance}]]
        }
        dict lappend free [$box yMin] {*}$intervals
        dict set orients [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }
    list $free $orients
}

proc spare_common_intervals {a b} {
    set common {}
    foreach first $a {
        foreach second $b {
            set low [expr {max([lindex $first 0], [lindex $second 0])}]
            set high [expr {min([lindex $first 1], [lindex $second 1])}]
            if {$high > $low} { lappend common [list $low $high] }
        }
    }
    return $common
}

# PACKING
# The group's cells go largest first into the shortest of its rows, and the group's width is that of
# its longest row.
proc spare_pack {cells} {
    set rows [lrepeat $::spare_group_rows {}]
    set widths [lrepeat $::spare_group_rows 0]
    foreach cell [lsort -decreasing -command {apply {{a b} {
            expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells] {
        set shortest 0
        for {set row 1} {$row < $::spare_group_rows} {incr row} {
            if {[lindex $widths $row] < [lindex $widths $shortest]} { set shortest $row }
        }
        lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $cell 2] getWidth]}]
    }
    list $rows [tcl::mathfunc::max {*}$widths]
}

# INSERTION
# One group goes into each tile of a grid of the given pitch (x and y, um), centred on the free rows,
# at the free spot nearest the tile's centre. A tile without room for a group within half a pitch of
# its centre has none. The cells are FIRM, so that no later placement moves them, and they and
# their nets are dont_touch, so that no repair sizes, buffers or removes them.
proc insert_spare_cells {pitch} {
    set block [ord::get_db_block]
    lassign $pitch pitch_x pitch_y
    lassign [spare_free_rows] free orients
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set cells [spare_group_cells]
    lassign [spare_pack $cells] packed width

    # Grid over the free rows
    set x_low 1e18
    set x_high -1e18
    set ys {}
    dict for {y intervals} $free {
        if {![llength $intervals]} continue
        lappend ys $y
        foreach interval $intervals {
            set x_low [expr {min($x_low, [lindex $interval 0])}]
            set x_high [expr {max($x_high, [lindex $interval 1])}]
        }
    }
    if {![llength $ys]} { error "no free rows for spare cells" }
    set ys [lsort -integer $ys]
    set y_low [lindex $ys 0]
    set y_high [expr {[lindex $ys end] + $row_height}]
    set columns [expr {max(1, round(($x_high - $x_low) / double([dbu $pitch_x])))}]
    set grid_rows [expr {max(1, round(($y_high - $y_low) / double([dbu $pitch_y])))}]
    set group_height [expr {$::spare_group_rows * $row_height}]

    set groups {}
    set skipped {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {($x_low + $x_high) / 2.0 + ($column - ($columns - 1) / 2.0) * [dbu $pitch_x]}]
            set centre_y [expr {($y_low + $y_high) / 2.0 + ($row - ($grid_rows - 1) / 2.0) * [dbu $pitch_y]}]
            set target_x [expr {$centre_x - $width / 2.0}]
            set target_y [expr {$centre_y - $group_height / 2.0}]

            # Nearest spot: for each first row, the x nearest the target in the intervals that all
            # of the group's rows share.
            set best {}
            foreach y $ys {
                set dy [expr {abs($y - $target_y)}]
                if {$dy > [dbu $pitch_y] / 2.0} continue
                set common [dict get $free $y]
                for {set step 1} {$step < $::spare_group_rows} {incr step} {
                    set above [expr {$y + $step * $row_height}]
                    set common [expr {[dict exists $free $above] ? [spare_common_intervals $common [dict get $free $above]] : {}}]
                }
                lassign [dict get $orients $y] - site_width origin_x
                foreach interval $common {
                    lassign $interval low high
                    set low [expr {$origin_x + int(ceil(($low - $origin_x) / double($site_width))) * $site_width}]
                    set high [expr {$high - $width}]
                    if {$high < $low} continue
                    set x [expr {min(max($target_x, $low), $high)}]
                    set x [expr {$origin_x + int(floor(($x - $origin_x) / double($site_width))) * $site_width}]
                    set dx [expr {abs($x - $target_x)}]
                    if {$dx > [dbu $pitch_x] / 2.0} continue
                    set distance [expr {hypot($dx, $dy)}]
                    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
                }
            }
            set group x${column}y$row
            if {![llength $best]} {
                lappend skipped $group
                continue
            }
            lassign $best - group_x group_y

            # Place and tie
            set nets [dict create]
            set loads {lo 0 hi 0}
            set step 0
            foreach row_cells $packed {
                set y [expr {$group_y + $step * $row_height}]
                set x $group_x
                foreach cell $row_cells {
                    lassign $cell kind index master
                    set inst [odb::dbInst_create $block $master [spare_name $group $kind $index]]
                    $inst setOrient [lindex [dict get $orients $y] 0]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    incr x [$master getWidth]
                }
                incr step
            }
            foreach cell $cells {
                lassign $cell kind index master
                if {$kind in {tielo tiehi}} {
                    set value [string range $kind 3 end]
                    set net [odb::dbNet_create $block spare_${group}_tie_${value}_$index]
                    set pin [expr {$value eq "lo" ? "L_LO" : "L_HI"}]
                    [[$block findInst [spare_name $group $kind $index]] findITerm $pin] connect $net
                    dict set nets $value $index $net
                }
            }
            foreach cell $cells {
                lassign $cell kind index master
                if {$kind in {tielo tiehi}} continue
                set inst [$block findInst [spare_name $group $kind $index]]
                foreach value {lo hi} {
                    foreach pin [spare_inputs $master $value] {
                        set tie [expr {[dict get $loads $value] / $::spare_tie_fanout}]
                        [$inst findITerm $pin] connect [dict get $nets $value $tie]
                        dict incr loads $value
                    }
                }
            }
            # Kept from repairs once connected, since a dont_touch cell or net takes no new connection.
            # An ECO that uses a spare clears both marks before it rewires the cell.
            foreach cell $cells {
                lassign $cell kind index
                [$block findInst [spare_name $group $kind $index]] setDoNotTouch 1
            }
            dict for {value ties} $nets { dict for {index net} $ties { $net setDoNotTouch 1 } }

            # The group's rows are taken, with the clearance on either side.
            for {set step 0} {$step < $::spare_group_rows} {incr step} {
                set y [expr {$group_y + $step * $row_height}]
                dict set free $y [spare_cut [dict get $free $y] [expr {$group_x - [dbu $::spare_clearance]}] \
                    [expr {$group_x + $width + [dbu $::spare_clearance]}]]
            }
            lappend groups [list $group [microns $group_x] [microns $group_y]]
        }
    }
    list $groups $skipped [llength $cells] [microns $width] $columns $grid_rows
}
