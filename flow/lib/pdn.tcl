source flow/lib/common.tcl
load_stage scan_swap

# SUPPLY NETS
# Cells have VDD and VSS; the SRAMs have VDD!, VDDARRAY! and VSS!, all on the one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join vertical TopMetal1 straps, which carry the supply pins that the top's TopMetal2
# grid lands on. Metal5 runs east to west like the rails, and its straps over the logic would only
# block the vias down to them, so Metal5 is used over the SRAMs alone.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The stock grid does not reach the SRAMs, whose supply pins run upright on Metal4. Metal5 straps
# cross every one of them and join the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells $macro_names -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset [expr {$sram_metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Every supply pin must sit on its net and every net must be one connected grid.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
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
