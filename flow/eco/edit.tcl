set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_touched [dict create]
set eco_new_cells {}
set eco_used_spares {}
set eco_emptied {}
set eco_dropped {}
set eco_sinks {}

proc eco_touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_find_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_new_net {name} {
    odb::dbNet_create $::eco_block $name
}

proc eco_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc eco_loads {net} {
    lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc eco_place {inst x y} {
    $inst setLocation [expr {round($x * $::eco_dbu)}] [expr {round($y * $::eco_dbu)}]
    $inst setPlacementStatus PLACED
}

# the net on an output pin, made if the pin has none
proc eco_output_net {inst_name pin} {
    set term [[eco_find_inst $inst_name] findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block ${inst_name}_$pin]
        $term connect $net
    }
    return $net
}

proc eco_connect {inst_name pin net} {
    set term [[eco_find_inst $inst_name] findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        eco_touch $old
        lappend ::eco_emptied $old
    }
    $term connect $net
    eco_touch $net
}

proc eco_cell {name master x y} {
    set inst [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
    eco_place $inst $x $y
    lappend ::eco_new_cells $name
}

# A spare keeps its place. Its inputs leave the cluster's tie net, and it loses dont_touch so that
# the new connections can be made.
proc eco_use_spare {name} {
    set inst [eco_find_inst $name]
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            eco_touch [$term getNet]
            $term disconnect
        }
    }
    lappend ::eco_used_spares $name
}

# The pin to re-source for an end point: the input at the top of the chain of single-load buffers
# (hold buffers) that ends at the pin, so that the buffers stay on the new path.
proc eco_chain_top {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [eco_loads $net]] != 1 || [llength [$net getBTerms]]} {
            return $term
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $term
        }
        set term [[$driver getInst] findITerm A]
    }
}

proc eco_sink {inst_name pin net} {
    lappend ::eco_sinks $inst_name
    set top [eco_chain_top [[eco_find_inst $inst_name] findITerm $pin]]
    set old [$top getNet]
    if {$old ne "NULL"} {
        $top disconnect
        eco_touch $old
        lappend ::eco_emptied $old
    }
    $top connect $net
    eco_touch $net
}

proc eco_port_sink {port net} {
    set port_net [[$::eco_block findBTerm $port] getNet]
    set driver [eco_driver $port_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "output $port has no port buffer"
    }
    set top [eco_chain_top [[$driver getInst] findITerm A]]
    set old [$top getNet]
    $top disconnect
    eco_touch $old
    lappend ::eco_emptied $old
    $top connect $net
    eco_touch $net
}

# the next scan input after a register's QN, directly or through buffers: a scan flop's SI or the scan_out buffer
proc eco_scan_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [eco_loads $current] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $term
            } elseif {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] scan inputs follow net [$net getName]"
    }
    return [lindex $found 0]
}

# A new register takes the clock leaf and scan enable of a like register nearby and follows it in its chain.
proc eco_register {name master x y neighbour_name output} {
    set neighbour [eco_find_inst $neighbour_name]
    set flop [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name]
    eco_place $flop $x $y
    lappend ::eco_new_cells $name
    [$flop findITerm QN] connect [eco_net $output]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        eco_touch $net
    }
    set link [[$neighbour findITerm QN] getNet]
    set next [eco_scan_next $link]
    set old [$next getNet]
    $next disconnect
    eco_touch $old
    lappend ::eco_emptied $old
    $next connect [eco_net $output]
    [$flop findITerm SI] connect $link
    eco_touch $link
    eco_touch [eco_net $output]
}

# A register that the patched netlist no longer has is recorded here and taken out once its readers are gone.
proc eco_drop_register {name} {
    eco_find_inst $name
    lappend ::eco_dropped $name
}

# cells of the old cones that nothing reads any more, from the nets that lost a load backwards;
# registers, macros, spares and physical cells stay
proc eco_sweep_cones {} {
    set removed {}
    set pending $::eco_emptied
    set ::eco_emptied {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [eco_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]
            || [regexp {^(SDF|DFF|ICG|TAP|FILLER)} $master]} continue
        set read 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"
                && ([llength [eco_loads [$term getNet]]] || [llength [[$term getNet] getBTerms]])} {
                set read 1
            }
        }
        if {$read} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend pending [$term getNet]
            }
            eco_touch [$term getNet]
        }
        lappend removed "[$inst getName] $master"
        odb::dbInst_destroy $inst
    }
    return $removed
}

# The chain closes over a dropped register: the next scan input takes the register's own scan input.
proc eco_remove_register {name} {
    set flop [eco_find_inst $name]
    set next [eco_scan_next [[$flop findITerm QN] getNet]]
    set old [$next getNet]
    $next disconnect
    eco_touch $old
    lappend ::eco_emptied $old
    $next connect [[$flop findITerm SI] getNet]
    eco_touch [[$flop findITerm SI] getNet]
}

proc eco_sweep {report} {
    set removed [eco_sweep_cones]
    foreach name $::eco_dropped {
        eco_remove_register $name
    }
    lappend removed {*}[eco_sweep_cones]
    foreach name $::eco_dropped {
        set flop [eco_find_inst $name]
        set output [[$flop findITerm QN] getNet]
        if {$output ne "NULL" && [llength [eco_loads $output]]} {
            error "dropped register $name is still read by [[[lindex [eco_loads $output] 0] getInst] getName]"
        }
        foreach term [$flop getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend ::eco_emptied [$term getNet]
            }
            eco_touch [$term getNet]
        }
        lappend removed "$name [[$flop getMaster] getName]"
        odb::dbInst_destroy $flop
    }
    lappend removed {*}[eco_sweep_cones]
    set out [open $report w]
    foreach line $removed {
        puts $out $line
    }
    close $out
    return [llength $removed]
}

# nets that the edits left without any pin go, the others lose their wires for the router
proc eco_clear_wires {} {
    set count 0
    dict for {name flag} $::eco_touched {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

# chains traced from each scan_in through the flops to its scan_out, in the format of the stitch report
proc eco_trace_chains {report domains} {
    set out [open $report w]
    for {set chain 0} {[$::eco_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set buffer [eco_find_inst scan_in_buffer_$chain]
        set term [eco_scan_next [[$buffer findITerm A] getNet]]
        set members {}
        while {![string match scan_out_buffer_* [[$term getInst] getName]]} {
            lappend members [[$term getInst] getName]
            set term [eco_scan_next [[[$term getInst] findITerm QN] getNet]]
        }
        if {[[$term getInst] getName] ne "scan_out_buffer_$chain"} {
            error "chain $chain ends at [[$term getInst] getName]"
        }
        puts $out [format "chain %d  %-8s  %5d flops  first %s  last %s" $chain [lindex $domains $chain] \
            [llength $members] [lindex $members 0] [lindex $members end]]
        puts [format "scan chain %d: %d flops" $chain [llength $members]]
    }
    close $out
}
