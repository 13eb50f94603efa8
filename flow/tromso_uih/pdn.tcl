source flow/lib/common.tcl
load_stage scan_swap

# SUPPLY NETS
# Cells and partitions have VDD and VSS; the SRAM has VDD!, VDDARRAY! and VSS!, all on the one core
# supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The partitions cut the rows of the side margins and of the centre channel off from the spine, so a
# TopMetal1 strap pair must land in each. The grid keeps straps two spacings clear of a partition,
# and the pair is centred in what is left of each margin. The pitch is the largest that divides the
# distance from the west margin to the channel, which by symmetry also reaches the east margin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set keepout [expr {2 * [microns [[[ord::get_db_tech] findLayer TopMetal1] getSpacing]]}]
set south_west [[find_instance u_pair0] getBBox]
set south_east [[find_instance u_pair2] getBBox]
set west_margin [expr {($core_x0 + [microns [$south_west xMin]] - $keepout) / 2}]
set channel     [expr {([microns [$south_west xMax]] + [microns [$south_east xMin]]) / 2}]
set east_margin [expr {([microns [$south_east xMax]] + $keepout + $core_x1) / 2}]

set span [expr {$channel - $west_margin}]
set strap_pitch [expr {round($span / ceil($span / $topmetal1_pitch) / 0.01) * 0.01}]
set east_steps [expr {($east_margin - $west_margin) / $strap_pitch}]
if {abs($east_steps - round($east_steps)) * $strap_pitch > 0.5} {
    error [format "TopMetal1 pitch %.3f um misses the east margin by %.2f um" $strap_pitch \
        [expr {abs($east_steps - round($east_steps)) * $strap_pitch}]]
}
# The offset places the first strap's centre line, so the pair's centre lies half a pair further on.
set strap_offset [expr {round(($west_margin - $core_x0 - ($topmetal1_width + $topmetal1_spacing) / 2) / 0.01) * 0.01}]
puts [format "TopMetal1 strap pairs every %.3f um, centred at %.2f, %.2f and %.2f um" $strap_pitch \
    $west_margin $channel $east_margin]

# CORE GRID
# Rails on Metal1 join TopMetal1 straps, and TopMetal2 runs east to west over everything. TopMetal2
# carries the supply pins and nothing else, so signals stay on TopMetal1 and below.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset [expr {$topmetal2_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# Each partition brings its supply pins on TopMetal1; TopMetal2 lands on them and needs no straps of
# its own here.
define_pdn_grid -macro -name partitions -cells $partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The stock grid does not reach the SRAM, whose supply pins run upright on Metal4. Metal5 straps
# cross every one of them and join the TopMetal1 straps above. They are centred on the SRAM's
# height, since the SRAM sits a partition halo below the north partitions and an offset of half a
# pitch cut the last strap to a sliver there.
set sram_height [lindex [macro_size [find_instance u_result.u_macro]] 1]
define_pdn_grid -macro -name sram -cells $macro_names -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {fmod($sram_height, $sram_metal5_pitch) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Every supply pin must sit on its net and every net must be one connected grid.
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
if {[llength $unconnected]} { error "supply pins without a net: [lrange $unconnected 0 9]" }
check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
save_stage pdn
