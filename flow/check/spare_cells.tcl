source flow/lib/common.tcl
source flow/lib/spare_cells.tcl
source flow/check/checks.tcl

read_libraries
read_db $::env(FLOW_DB)

set db_block [ord::get_db_block]
set expected [spare_group_cells]

proc first_of {items} {
    if {![llength $items]} { return "" }
    set shown [join [lrange $items 0 4] ", "]
    expr {[llength $items] > 5 ? "[llength $items]: $shown, ..." : "[llength $items]: $shown"}
}

# LISTING
set spares [dict create]
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![is_spare $name]} continue
    lassign [$inst getLocation] x y
    dict set spares $name [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set out [open $::env(FLOW_SPARE_LIST) w]
puts $out "name master x_dbu y_dbu orient status"
dict for {name entry} $spares { puts $out "$name [join $entry " "]" }
close $out

# USED SPARES
# An ECO names the spares that it has taken into the logic. They must exist, drive a load and have
# no input left on a tie net. The other checks below then judge only the spares still free.
set used [expr {[info exists ::env(FLOW_SPARE_USED)] ? $::env(FLOW_SPARE_USED) : {}}]
set unknown {}
set unused {}
foreach name $used {
    if {![dict exists $spares $name]} {
        lappend unknown $name
        continue
    }
    set inst [$db_block findInst $name]
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
                    lappend unused $name/[[$iterm getMTerm] getName]
                }
            }
        }
    }
    if {$loads == 0} { lappend unused "$name (no load)" }
}
if {[llength $used]} {
    puts "[llength $used] spares in use: [join $used {, }]"
    check used_found [expr {![llength $unknown]}] [first_of $unknown]
    check used_connected [expr {![llength $unused]}] [first_of $unused]
}

set groups [lsort -unique [lmap name [dict keys $spares] { spare_group_of $name }]]
puts "[dict size $spares] spare cells in [llength $groups] groups of $::env(FLOW_DB), listed in $::env(FLOW_SPARE_LIST)"
check groups_found [expr {[llength $groups] > 0}] "[llength $groups] groups"

# GROUPS
# Each group holds the whole mix and its tie cells, each on its own master.
set incomplete {}
foreach group $groups {
    set missing {}
    foreach cell $expected {
        lassign $cell kind index master
        set name [spare_name $group $kind $index]
        if {![dict exists $spares $name] || [lindex [dict get $spares $name] 0] ne [$master getName]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} { lappend incomplete "$group ([join $missing { }])" }
}
check groups_complete [expr {![llength $incomplete]}] [first_of $incomplete]

# TIES
# Every input of a spare sits on a tie net of its own group and value, and every output is open.
set untied {}
set driven {}
foreach name [dict keys $spares] {
    if {$name in $used} continue
    set inst [$db_block findInst $name]
    set master [$inst getMaster]
    if {[$master getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    foreach value {lo hi} {
        foreach pin [spare_inputs $master $value] {
            set net [[$inst findITerm $pin] getNet]
            set tied 0
            if {$net ne "NULL"} {
                set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
                if {[llength $drivers] == 1 && [llength [$net getBTerms]] == 0} {
                    set driver [lindex $drivers 0]
                    set tied [expr {[[$driver getMaster] getName] eq "sg13g2_tie$value"
                        && [spare_group_of [$driver getName]] eq [spare_group_of $name]}]
                }
            }
            if {!$tied} { lappend untied $name/$pin }
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend driven $name/[[$iterm getMTerm] getName]
        }
    }
}
check inputs_tied [expr {![llength $untied]}] [first_of $untied]
check outputs_open [expr {![llength $driven]}] [first_of $driven]

# PROTECTION
set loose {}
foreach name [dict keys $spares] {
    if {$name in $used} continue
    set inst [$db_block findInst $name]
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
            lappend loose [$net getName]
        }
    }
}
set loose [lsort -unique $loose]
check fixed_and_dont_touch [expr {![llength $loose]}] [first_of $loose]

# AGAINST THE PLACED LISTING
# A spare of the floorplan that is gone, on another master, or at another place or orientation
# fails, and so does one that the floorplan did not place.
if {[info exists ::env(FLOW_SPARE_REFERENCE)]} {
    set reference [dict create]
    set in [open $::env(FLOW_SPARE_REFERENCE)]
    gets $in
    while {[gets $in line] >= 0} {
        if {[llength $line] == 6} { dict set reference [lindex $line 0] [lrange $line 1 4] }
    }
    close $in
    check reference_read [expr {[dict size $reference] > 0}] "[dict size $reference] spares in $::env(FLOW_SPARE_REFERENCE)"

    set removed {}
    set resized {}
    set moved {}
    dict for {name entry} $reference {
        if {![dict exists $spares $name]} {
            lappend removed $name
            continue
        }
        lassign [dict get $spares $name] master x y orient
        lassign $entry reference_master reference_x reference_y reference_orient
        if {$master ne $reference_master} { lappend resized "$name $reference_master to $master" }
        if {$x != $reference_x || $y != $reference_y || $orient ne $reference_orient} {
            lappend moved "$name ([microns $reference_x] [microns $reference_y] $reference_orient to [microns $x] [microns $y] $orient)"
        }
    }
    set added [lmap name [dict keys $spares] { if {[dict exists $reference $name]} continue; set name }]
    check none_removed [expr {![llength $removed]}] [first_of $removed]
    check none_resized [expr {![llength $resized]}] [first_of $resized]
    check none_moved [expr {![llength $moved]}] [first_of $moved]
    check none_added [expr {![llength $added]}] [first_of $added]
}

finish_checks "spare cells of [$db_block getName]"
