set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set sdc      $::env(SYNTH_SDC)
set out_dir  $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# LIBRARIES
# The slow corner first, since the first library gives the units, and the SRAMs last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) { read_lef -library $lef }

# The platform's list, and the scan flops, which only the scan swap places.
set_dont_use [concat $::env(SYNTH_DONT_USE) {sg13g2_sdf*}]

# DESIGN RULES
# Registers keep their names and polarity, so that the equivalence proof and the sign-off RTL check
# pair them one to one, and constant or equal registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# BUILD
# High effort, since at 7.14 ns the engines' sum stage and the SRAM read paths miss by under 1%
# at medium (FLOW-044).
file mkdir $out_dir/reports
synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/reports/results.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_design_area > $out_dir/reports/area.rpt
report_checks -path_count 20 > $out_dir/reports/paths.rpt
report_wns > $out_dir/reports/wns.rpt
report_tns > $out_dir/reports/tns.rpt

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
