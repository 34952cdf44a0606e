source flow/setup.tcl
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# clock domain of every scan flop, traced from each clock port through clock gates and buffers
proc trace_clock {net domain} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK"} {
            dict set ::domain_of [$inst getName] $domain
        } elseif {[string match ICG* $master] && [[$term getMTerm] getName] eq "CLK"} {
            trace_clock [[$inst findITerm GCLK] getNet] $domain
        } elseif {[string match BUF* $master]} {
            trace_clock [[$inst findITerm Y] getNet] $domain
        }
    }
}
set domain_of [dict create]
set clocks {}
foreach clock $scan_chain_clocks {
    if {$clock ni $clocks} {
        lappend clocks $clock
    }
}
foreach clock $clocks {
    trace_clock [[$block findBTerm $clock] getNet] $clock
}
set unclocked [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $unclocked]} {
    error "scan flops without a traced clock: [lrange $unclocked 0 9]"
}

# order by location: each chain runs out from the spine edge along its lower half and back along its upper half,
# in columns of a few microns, snaking within each column
set column_width 5.0
proc centre {name} {
    set box [[$::block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc snake {names direction} {
    set columns [dict create]
    foreach name $names {
        lassign [centre $name] x y
        dict lappend columns [expr {int($x / $::column_width)}] [list $name $y]
    }
    set order {}
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "back"} {
        set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 1 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}[lmap entry $column { lindex $entry 0 }]
        set upward [expr {!$upward}]
    }
    return $order
}
proc by_height {names} {
    lsort -real -index 1 [lmap name $names { list $name [lindex [centre $name] 1] }]
}
set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach clock $clocks {
    set chains_per_clock [llength [lsearch -all $scan_chain_clocks $clock]]
    set flops [lmap {name domain} $domain_of { expr {$domain eq $clock ? $name : [continue]} }]
    set sorted [lmap entry [by_height $flops] { lindex $entry 0 }]
    set share [expr {int(ceil([llength $sorted] / double($chains_per_clock)))}]
    for {set part 0} {$part < $chains_per_clock} {incr part} {
        set members [lrange $sorted [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
        set half [expr {[llength $members] / 2}]
        set ordered [concat [snake [lrange $members 0 [expr {$half - 1}]] out] [snake [lrange $members $half end] back]]
        # a chain never ends on the first stage of a synchronizer: move such a tail one place up
        set last [lindex $ordered end]
        if {[regexp {\.stage1(\\?\[|\$)} $last]} {
            for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
                if {![regexp {\.stage1(\\?\[|\$)} [lindex $ordered $index]]} break
            }
            set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
        }
        lappend chains $ordered
    }
}

# stitch: scan_in[i] through a buffer to the first SI, QN to the next SI, the last QN through a buffer to scan_out[i],
# which loses the tie cell that held it low in the netlist
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous
    set first_box [[$block findInst [lindex $members 0]] getBBox]
    $buffer setLocation [$first_box xMin] [$first_box yMin]
    $buffer setPlacementStatus PLACED
    foreach name $members {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block ${name}_scan_q]
            [$flop findITerm QN] connect $previous
        }
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach term [$out_net getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            set tie [$term getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last_box [[$block findInst [lindex $members end]] getBBox]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    puts $report [format "chain %d  %-8s  %5d flops  first %s  last %s" $chain \
        [dict get $domain_of [lindex $members 0]] [llength $members] [lindex $members 0] [lindex $members end]]
    puts [format "scan chain %d: %s, %d flops" $chain [dict get $domain_of [lindex $members 0]] [llength $members]]
}
close $report

global_connect
check_supplies
check_endpoints
save_stage
