proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc microns {units} { expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# The scan twin of a plain flop: its name with an s before df.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^sg13g2_df} $name {sg13g2_sdf} twin]} { return "" }
    return [[ord::get_db] findMaster $twin]
}

# Spare cells (flow/lib/spare_cells.tcl) stay out of the scan chains and the clock trees.
proc is_spare {name} { string match spare_* $name }

proc is_synchronizer {name} {
    foreach pattern $::synchronizer_flops { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Standard-cell area of the netlist once its flops are scan flops, and its macro area.
proc netlist_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
            continue
        }
        set twin [scan_twin $master]
        if {$twin ne "" && ![is_synchronizer [$inst getName]]} { set master $twin }
        set cells [expr {$cells + [master_area $master]}]
    }
    return [list $cells $macros]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Place a macro with its lower-left corner at x, y (um), moved east and down onto the site grid so
# that a north row stays inside the core, and fix it.
proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu [snap $x 0.48]] [dbu [snap_down $y 0.42]]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# A hard placement blockage around a macro keeps cells out of its halo, clipped to the core.
proc block_halo {inst halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - [dbu $halo], [$core xMin])}]
    set y0 [expr {max([$box yMin] - [dbu $halo], [$core yMin])}]
    set x1 [expr {min([$box xMax] + [dbu $halo], [$core xMax])}]
    set y1 [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

proc ports_matching {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}
