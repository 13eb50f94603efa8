source flow/lib/common.tcl

set db_file    $::env(FLOW_DB)
set report_dir $::env(FLOW_REPORTS)
set limit      $::env(FLOW_HOLD_AREA_LIMIT)
file mkdir $report_dir
if {![file readable $db_file]} {
    puts "FAIL missing input $db_file"
    exit 1
}
read_db $db_file

# HOLD CELLS
# Hold repair names its buffers and delay cells hold1, hold2 and so on, and the ingress inputs' delay
# chains are input_padding1 and so on. Only those exact forms count, so that no other instance
# whose name starts alike is taken for one.
set count 0
set padding 0
set area 0.0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^input_padding[0-9]+$} $name]} {
        incr padding
    } elseif {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [master_area $master]}]
    dict incr masters [$master getName]
}

set cell_area [standard_cell_area]
set share [expr {$cell_area > 0 ? 100 * $area / $cell_area : 0}]
set out [open $report_dir/figures.txt w]
puts $out "design $design"
puts $out "database $db_file"
puts $out "hold_cells $count"
puts $out "input_padding_cells $padding"
dict for {name number} $masters { puts $out "hold_cells_$name $number" }
puts $out [format "hold_cell_area_um2 %.1f" $area]
puts $out [format "standard_cell_area_um2 %.1f" $cell_area]
puts $out [format "hold_cell_area_pct %.2f" $share]
puts $out "hold_cell_area_limit_pct $limit"
close $out
puts [read [open $report_dir/figures.txt]]

if {$count == 0} {
    puts "FAIL no hold cells named hold<N> in $db_file"
    exit 1
}
if {$share >= $limit} {
    puts [format "FAIL hold cells take %.2f%% of the standard-cell area, limit %s%%" $share $limit]
    exit 1
}
