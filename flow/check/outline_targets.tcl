source flow/lib/common.tcl
source flow/check/checks.tcl

read_libraries
read_db $::env(FLOW_DB)

set db_block [ord::get_db_block]
set die [$db_block getDieArea]

# LIMITS
set least_utilization 0.56
set most_utilization  0.57       ;# so that an area gain comes from the cells and not from density
set aspect_range      {1.0 1.6}
set channel_most      25.0

# UTILIZATION
# Standard cells over the core less the macros and partitions, fill and diodes left out.
set measured [utilization]
check utilization [expr {$measured >= $least_utilization && $measured <= $most_utilization}] \
    [format "%.2f%% (standard cells %.0f um2, core less macros %.0f um2), %.0f%% to %.0f%%" [expr {100 * $measured}] \
        [standard_cell_area] [expr {[core_area] - [macro_area]}] [expr {100 * $least_utilization}] \
        [expr {100 * $most_utilization}]]

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
lassign $aspect_range aspect_low aspect_high
check outline_aspect [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%.1f x %.1f um, %.3f" $width $height $aspect]

# CHANNELS
# A gap between two facing partitions that holds no row is a plain channel and must stay within its
# limit. A gap with rows, such as the spine, holds logic and is not a channel.
set partitions {}
foreach inst [macros] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_pair* [$inst getName]]} { lappend partitions $inst }
}
set pairs_seen 0
foreach a $partitions {
    foreach b $partitions {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
        set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        if {$overlap_y > 0} {
            set x0 [expr {min([$box_a xMax], [$box_b xMax])}]
            set x1 [expr {max([$box_a xMin], [$box_b xMin])}]
            set gap [odb::Rect $x0 [expr {max([$box_a yMin], [$box_b yMin])}] $x1 [expr {min([$box_a yMax], [$box_b yMax])}]]
        } elseif {$overlap_x > 0} {
            set y0 [expr {min([$box_a yMax], [$box_b yMax])}]
            set y1 [expr {max([$box_a yMin], [$box_b yMin])}]
            set gap [odb::Rect [expr {max([$box_a xMin], [$box_b xMin])}] $y0 [expr {min([$box_a xMax], [$box_b xMax])}] $y1]
        } else {
            continue
        }
        incr pairs_seen
        set rows 0
        foreach row [$db_block getRows] {
            if {[boxes_overlap [$row getBBox] $gap]} { incr rows }
        }
        set width_um [microns [expr {min([$gap dx], [$gap dy])}]]
        set name channel:[$a getName]-[$b getName]
        if {$rows > 0} {
            check $name 1 [format "%.1f um with %d rows, logic, not a channel" $width_um $rows]
        } else {
            check $name [expr {$width_um <= $channel_most}] [format "%.1f um, at most %.0f" $width_um $channel_most]
        }
    }
}
if {[llength $partitions]} {
    check channels_found [expr {$pairs_seen > 0}] "$pairs_seen facing pairs"
}

finish_checks "outline targets of [$db_block getName]"
