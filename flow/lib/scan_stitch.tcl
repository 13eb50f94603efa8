# Stitch the scan flops of each clock into its chains by location. The flops of one clock are walked
# in a serpentine over bands of the core, and the walk is cut into equal chains, so each chain stays
# on one tree and its hops stay short. Spare flops have their clock tied and are never stitched.
proc scan_flops_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[is_spare [$inst getName]]} continue
        if {[$inst findITerm SCD] ne "NULL"} { lappend names $inst }
    }
    return $names
}

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# A scan port's net, free of the tie cell that held it low in the RTL.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { odb::dbInst_destroy $inst }
        }
    }
    return $net
}

proc stitch_scan_chains {chains band} {
    set summary {}
    dict for {clock indexes} $chains {
        set flops [serpentine [scan_flops_of $clock] $band]
        set count [llength $indexes]
        set total [llength $flops]
        if {$total < $count} { error "$clock has $total scan flops for $count chains" }
        set first 0
        foreach index $indexes {
            set length [expr {($total - $first) / $count}]
            incr count -1
            set chain [lrange $flops $first [expr {$first + $length - 1}]]
            incr first $length

            set previous [port_net scan_in\[$index\]]
            foreach inst $chain {
                set scd [$inst findITerm SCD]
                $scd disconnect
                $scd connect $previous
                set previous [output_net $inst]
            }
            set out_net [port_net scan_out\[$index\]]
            set out_term [[ord::get_db_block] findBTerm scan_out\[$index\]]
            $out_term disconnect
            $out_term connect $previous
            if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
                odb::dbNet_destroy $out_net
            }
            lappend summary [list $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        }
    }
    return $summary
}
