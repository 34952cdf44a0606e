# The partition's registers see its pin's arrival plus the insertion delay inside, which its timing view gives as
# min and max clock tree paths against the slew at the pin. Their mean is taken as the partition's mean arrival.
proc view_insertion {scene slew} {
    if {![info exists ::view_text($scene)]} {
        set channel [open $::port_views/fbc_port_$scene.lib]
        set ::view_text($scene) [read $channel]
        close $channel
    }
    set text $::view_text($scene)
    set start [string first {pin("core_clk")} $text]
    set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set table_rule [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"}]
        if {![regexp $table_rule $pin_text whole template values]} {
            error "no $type of core_clk in the partition's $scene view"
        }
        set index_rule [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]+)"}]
        if {![regexp $index_rule $text whole index]} {
            error "no table template $template in the partition's $scene view"
        }
        set slews [split $index ,]
        set values [split $values ,]
        set last [expr {[llength $slews] - 1}]
        set i 0
        while {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {
            incr i
        }
        lassign [lrange $slews $i [expr {$i + 1}]] s0 s1
        lassign [lrange $values $i [expr {$i + 1}]] v0 v1
        lappend delays [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

proc rise_arrival {pin scene} {
    set text [text_of report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text whole early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc rise_slew {pin scene} {
    set text [lindex [split [string trim [text_of report_slews -scenes $scene -digits 2 $pin]] "\n"] end]
    regexp {\^ ([-0-9.]+):([-0-9.]+)} $text whole early late
    return $late
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# mean register arrival of a group: a pair's partitions, a station's registers or the south region's
proc group_arrival {group scene} {
    if {[regexp {^pair_([0-9]+)$} $group whole pair]} {
        set arrivals {}
        foreach pin [dict get $::pair_pins $pair] {
            lappend arrivals [expr {[rise_arrival $pin $scene] + [view_insertion $scene [rise_slew $pin $scene]]}]
        }
        return [mean $arrivals]
    }
    mean [lmap pin [dict get $::group_pins $group] { rise_arrival $pin $scene }]
}

# core_clk clock pins by group: each pair's partitions (pair 0 lowest), each station's registers, the south region
proc find_clock_groups {} {
    set ::pair_pins [dict create]
    set partitions [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] yMin] [string map {\\ {}} [$inst getName]]] : [continue]}
    }]]
    set rows [lsort -integer -unique [lmap entry $partitions { lindex $entry 0 }]]
    foreach entry $partitions {
        lassign $entry y name
        dict lappend ::pair_pins [lsearch $rows $y] [get_pins $name/core_clk]
    }
    set insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [string map {\\ {}} [$inst getName]] $inst
    }
    set ::group_pins [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fbc_port" || [string match ICG* [get_property $cell ref_name]]} continue
        set name [get_full_name $cell]
        if {![regexp "^$::station_pattern" $name whole station]} {
            dict lappend ::group_pins south $pin
        } elseif {[behind_gate [dict get $insts $name]]} {
            dict lappend ::group_pins gate_$station $pin
        } else {
            dict lappend ::group_pins station_$station $pin
        }
    }
}

# whether a register's clock passes a clock gate, traced back through the buffers of its tree
proc behind_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# core_clk arrival of every group against the partitions' mean register arrival
proc report_clock_groups {} {
    set file $::build_dir/reports/$::env(STAGE)_clock.txt
    set out [open $file w]
    puts $out "group        slow (ps)   fast (ps)"
    set groups [concat [lmap pair [lsort -integer [dict keys $::pair_pins]] { list pair_$pair }] [lsort [dict keys $::group_pins]]]
    foreach group $groups {
        set line [format "%-10s %10.1f %11.1f" $group [group_arrival $group slow] [group_arrival $group fast]]
        puts $out $line
        puts "clock $::env(STAGE): $line"
    }
    puts $out ""
    foreach scene {slow fast} {
        puts $out [text_of report_clock_latency -scenes $scene -include_internal_latency]
        puts $out [text_of report_clock_skew -scenes $scene]
    }
    close $out
}
