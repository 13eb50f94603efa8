source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

proc shown {name} {
    if {![info exists ::env($name)]} { return 1 }
    if {![string is boolean -strict $::env($name)]} { error "$name must be 0 or 1, not '$::env($name)'" }
    return [string is true $::env($name)]
}

# DISPLAY
# The detailed view draws cells even where they are smaller than a pixel, as in the top at 800 pixels.
set display {{{Misc/Detailed view} true}}
if {![shown FLOW_PICTURE_SUPPLY]} { lappend display {Nets/Power false} {Nets/Ground false} }
if {![shown FLOW_PICTURE_SIGNALS]} { lappend display {Nets/Signal false} }
set options {}
foreach option $display { lappend options -display_option $option }

# SIZE
# A width in pixels, or microns a pixel (1 by default).
if {[info exists ::env(FLOW_WIDTH)]} {
    set size [list -width $::env(FLOW_WIDTH)]
} else {
    set size [list -resolution [expr {[info exists ::env(FLOW_RESOLUTION)] ? $::env(FLOW_RESOLUTION) : 1.0}]]
}

save_image {*}$size {*}$options $::env(FLOW_IMAGE)
