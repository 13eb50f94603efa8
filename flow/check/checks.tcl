set ::passed 0
set ::failed 0

proc check {name ok {detail ""}} {
    if {$ok} {
        incr ::passed
        puts "PASS $name $detail"
    } else {
        incr ::failed
        puts "FAIL $name $detail"
    }
}

proc finish_checks {title} {
    puts "$title: $::passed passed, $::failed failed"
    if {$::failed} { exit 1 }
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
