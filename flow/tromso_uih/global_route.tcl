# The router writes its congestion report only where some edge is congested, so an old report is
# removed first and a finished route without one has no congested edge.
file delete -force $::env(FLOW_BUILD)/reports/global_route_congestion.rpt
source flow/lib/global_route.tcl
set congestion_file [report_file global_route_congestion.rpt]

# CONGESTION BY REGION
# Each overflowing gcell edge of the report is counted in the region that holds its centre. The
# centre channel and the margins carry the APB and ingress nets and must stay free of overflow.
proc box_of {name} {
    set box [[find_instance $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}
lassign [box_of u_pair0] south_west_x0 south_y0 south_west_x1 south_y1
lassign [box_of u_pair1] - north_y0 - -
lassign [box_of u_pair2] south_east_x0 - south_east_x1 -

proc region_of {x y} {
    upvar #0 south_west_x0 west_x0 south_west_x1 west_x1 south_east_x0 east_x0 south_east_x1 east_x1 \
        south_y0 south_y0 south_y1 south_y1 north_y0 north_y0
    if {$y < $south_y0} { return south_margin }
    if {$x < $west_x0} { return west_margin }
    if {$x > $east_x1} { return east_margin }
    if {$y > $south_y1 && $y < $north_y0} { return spine }
    if {$x > $west_x1 && $x < $east_x0} { return centre_channel }
    return partition_edges
}

set overflow [dict create]
foreach region {centre_channel west_margin east_margin south_margin spine partition_edges} {
    dict set overflow $region {0 0}
}
set text ""
if {[file exists $congestion_file]} {
    set in [open $congestion_file]
    set text [read $in]
    close $in
}
set pattern {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
foreach {- tracks x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lassign [dict get $overflow $region] edges total
    dict set overflow $region [list [incr edges] [expr {$total + $tracks}]]
}
set out [open [report_file global_route_regions.rpt] w]
puts $out "region edges tracks"
dict for {region counts} $overflow { puts $out "$region [join $counts { }]" }
close $out
puts [read [open [report_file global_route_regions.rpt]]]
