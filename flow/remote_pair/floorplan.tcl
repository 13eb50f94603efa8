# OUTLINE
# The core holds the macros, the scan netlist grown by the tree and repairs, and the spare cells, at
# the target utilization of the area left beside the macros.
lassign [netlist_areas] scan_cell_area macro_area
set core_area [expr {$macro_area + $scan_cell_area * ($cell_growth + $spare_share) / $target_utilization}]

set average  [find_instance u_average.u_macro]
set peak     [find_instance u_peak.u_macro]
set mask     [find_instance u_mask.u_macro]
set snapshot [find_instance u_snapshot.u_macro]

lassign [macro_size $average] average_width average_height
lassign [macro_size $peak] peak_width peak_height
lassign [macro_size $mask] mask_width mask_height
lassign [macro_size $snapshot] snapshot_width snapshot_height

set south_width [expr {$average_width + $macro_channel + $peak_width}]
set north_width [expr {$mask_width + $macro_channel + $snapshot_width + $north_pin_strip}]
set core_width  [expr {max(sqrt($core_area * $aspect_ratio), $south_width, $north_width)}]
set core_width  [snap $core_width 0.48]
set core_height [snap [expr {$core_area / $core_width}] 3.78]
if {[llength $frozen_core]} { lassign $frozen_core core_width core_height }

lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch [dict get $track_pitch x] -y_offset 0 -y_pitch [dict get $track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-[lindex $signal_layers 1] -clock Metal2-[lindex $signal_layers 1]

puts [format "outline: scan cell area %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.3f mm2), aspect %.2f" \
    $scan_cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
    [expr {$core_width / $core_height}]]

# SOUTH ROW
# The Welch loops sit over the average and peak pins, so both face north into the logic band.
set average_box [place_macro_at $average $core_x0 $core_y0 MX]
set peak_box [place_macro_at $peak [expr {[lindex $average_box 2] + $macro_channel}] $core_y0 MX]

# NORTH ROW
# Mask then snapshot from the west, pins on the LEF's bottom edge facing south. The mask sits over
# the Welch stage at the west end, and the snapshot ends at the strip for the north pins, so that
# capture and the read channels stay next to those pins.
set mask_box [place_macro_at $mask $core_x0 [expr {$core_y1 - $mask_height}] R0]
set snapshot_box [place_macro_at $snapshot [expr {$core_x1 - $north_pin_strip - $snapshot_width - 0.48}] \
    [expr {$core_y1 - $snapshot_height}] R0]
if {[lindex $snapshot_box 0] < [lindex $mask_box 2] + $macro_channel} {
    error "the north row does not fit beside the strip for the north pins"
}

# HALOS
foreach macro [list $average $peak $mask $snapshot] { block_halo $macro $macro_halo }
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Ingress enters on the west edge between the rows, where the FIFOs sit. Everything the top's spine
# reaches leaves on the north edge above the free strip.
set band_low [expr {max([lindex $average_box 3], [lindex $peak_box 3]) + $macro_halo}]
set band_high [expr {min([lindex $mask_box 1], [lindex $snapshot_box 1]) - $macro_halo}]
set west_ports [ports_matching {rx0_* rx1_* clk_rx rst_rx_n}]
set north_ports [ports_matching {snapshot_* capture_* config_* event_* scan_* clk_core rst_core_n}]

set_io_pin_constraint -pin_names $west_ports -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $north_ports \
    -region top:[expr {[lindex $snapshot_box 2] + $macro_halo}]-$core_x1
place_pins -hor_layers $west_pin_layer -ver_layers $north_pin_layers

set unplaced [ports_matching *]
foreach name [concat $west_ports $north_ports] { set unplaced [lsearch -all -inline -not -exact $unplaced $name] }
if {[llength $unplaced]} { error "ports without a side: $unplaced" }
