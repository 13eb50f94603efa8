source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

# Microns a pixel: 1 by default, about 5 for a 640-pixel picture of the top.
set resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.0}]
save_image -resolution $resolution $::env(FLOW_IMAGE)
