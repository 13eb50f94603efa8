source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

save_image -resolution 1.0 $::env(FLOW_IMAGE)
