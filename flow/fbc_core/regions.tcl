# Synthesis names registers by their module but leaves gates anonymous, so a unit's gates are found as the
# logic cone in front of its registers. Nets of more than fanout_limit loads (resets, scan enable) end a cone.
set fanout_limit 32

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        return 0
    }
    expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAP)} [$master getName]]}
}

proc gate_cone {registers} {
    set found [dict create]
    set queue $registers
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lreplace $queue end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > $::fanout_limit + 1} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {[dict exists $found [$gate getName]] || ![is_gate $gate] || [$gate getGroup] ne "NULL"} continue
                dict set found [$gate getName] $gate
                lappend queue $gate
            }
        }
    }
    dict values $found
}

proc fence {name box members} {
    lassign $box left bottom right top
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.3f %.3f %.3f %.3f" $name [llength $members] \
        [expr {$left / double($::dbu)}] [expr {$bottom / double($::dbu)}] [expr {$right / double($::dbu)}] [expr {$top / double($::dbu)}]]
}

# Repair adds buffers that belong to no group, or to the group of the net's driver wherever they stand, and
# legalization would move each into or out of a fence, far from the cells it serves. Gates and buffers therefore
# take the group of the fence they stand in, or none, before each legalization. Registers keep theirs.
proc settle_groups {} {
    set fences {}
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        if {![is_gate $inst] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set target NULL
        foreach fence $fences {
            lassign $fence left bottom right top group
            if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                set target $group
                break
            }
        }
        set current [$inst getGroup]
        if {$current eq $target} continue
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        if {$target ne "NULL"} {
            $target addInst $inst
        }
        incr moved
    }
    puts "regions: $moved gates and buffers took the group of the place where they stand"
}
