# Arcs of paths bounded by set_max_delay -ignore_clock_latency. Such a bound leaves out the capture clock's
# insertion, but write_timing_model takes the insertion inside the view off every setup arc, so the level above
# would read these bounds optimistic by that insertion. They are written again with ideal clocks, at the clock
# slew that the capture registers see, and take the place of the folded arcs.

# The clock pin of a register, or nothing for a cell with several, such as a hardened block, whose
# own arcs set its clock slew.
proc register_clock_pin {pin} {
    set clock_pins {}
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            lappend clock_pins $candidate
        }
    }
    return [expr {[llength $clock_pins] == 1 ? $clock_pins : ""}]
}

# port and clock of each such arc, with the clock pins of the registers that its paths end at
proc latency_free_arcs {} {
    set propagated 0
    foreach clock [all_clocks] {
        incr propagated [get_property $clock is_propagated]
    }
    if {!$propagated} {
        return {}
    }

    set arcs [dict create]
    set kinds [dict create]
    # A hardened block's pin can hold checks against several clocks, each a path of its own.
    foreach port [all_inputs -no_clocks] {
        foreach end [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 100] {
            set clock [$end target_clk]
            if {$clock eq "NULL" || $clock eq ""} continue
            set key [list [get_full_name $port] [get_name $clock]]
            set free [expr {[$end is_path_delay] && [$end target_clk_delay] == 0}]
            dict lappend kinds $key $free
            if {$free} {
                dict lappend arcs $key [register_clock_pin [$end pin]]
            }
        }
    }

    # An output arc relates to the launching clock, so a bounded output is looked at one clock at a time.
    foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} continue
        set port [get_ports [get_full_name [$end pin]]]
        foreach clock [all_clocks] {
            foreach path [find_timing_paths -from $clock -to $port -group_path_count 1] {
                set key [list [get_full_name $port] [get_name $clock]]
                dict lappend kinds $key [$path is_path_delay]
                if {[$path is_path_delay]} {
                    dict lappend arcs $key {}
                }
            }
        }
    }

    # One arc serves every path between a port and a clock, so it can't hold both kinds of bound.
    dict for {key values} $kinds {
        if {[llength [lsort -unique $values]] > 1} {
            error "[lindex $key 0] reaches [lindex $key 1] through paths with and without clock latency"
        }
    }
    return $arcs
}

# The view's arcs of each port and clock source in $arcs are replaced with those of the ideal view.
# Table templates are renamed where the two files number them apart.
proc group_end {lines first} {
    set depth 0
    for {set i $first} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            return $i
        }
    }
    error "group at line [expr {$first + 1}] is not closed"
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read -nonewline $file] \n]
    close $file
    return $lines
}

# table templates by name, and the last line of the last one
proc liberty_templates {lines} {
    set templates [dict create]
    set last 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} [lindex $lines $i] -> name]} {
            set last [group_end $lines $i]
            dict set templates $name [lmap line [lrange $lines $i+1 $last-1] { string trim $line }]
            set i $last
        }
    }
    return [list $templates $last]
}

proc pin_group {lines pin} {
    set first [lsearch -exact [lmap line $lines { string trim $line }] "pin(\"$pin\") \{"]
    if {$first < 0} {
        error "pin $pin is not in the view"
    }
    return [list $first [group_end $lines $first]]
}

# timing groups of a pin: first line, last line and related pin
proc timing_groups {lines first last} {
    set groups {}
    for {set i $first} {$i < $last} {incr i} {
        if {[string trim [lindex $lines $i]] eq "timing() \{"} {
            set end [group_end $lines $i]
            regexp {related_pin\s*:\s*"([^"]+)"} [join [lrange $lines $i $end] \n] -> related
            lappend groups [list $i $end $related]
            set i $end
        }
    }
    return $groups
}

proc splice_arcs {view ideal arcs} {
    set target [read_lines $view]
    set source [read_lines $ideal]
    lassign [liberty_templates $target] target_templates template_end
    lassign [liberty_templates $source] source_templates
    set names [dict create]
    set found [dict create]
    dict for {name body} $target_templates {
        dict set names $body $name
    }
    set next [expr {[llength [dict keys $target_templates]] + 1}]
    while {[dict exists $target_templates template_$next]} {
        incr next
    }

    set added {}
    set edits {}
    dict for {pin related} $arcs {
        lassign [pin_group $target $pin] first last
        lassign [pin_group $source $pin] source_first source_last
        set inserted {}
        foreach group [timing_groups $source $source_first $source_last] {
            lassign $group start end clock
            if {$clock ni $related} continue
            foreach line [lrange $source $start $end] {
                if {[regexp {^(\s*\w+)\((\S+)\)(\s*\{)$} $line -> head template tail] &&
                    [dict exists $source_templates $template]} {
                    set body [dict get $source_templates $template]
                    if {![dict exists $names $body]} {
                        dict set names $body template_$next
                        lappend added "  lu_table_template(template_$next) \{" {*}[lmap item $body { string cat "    " $item }] "  \}"
                        incr next
                    }
                    set line "$head\([dict get $names $body]\)$tail"
                }
                lappend inserted $line
            }
            dict set found $pin $clock 1
        }
        foreach clock $related {
            if {![dict exists $found $pin $clock]} {
                error "the ideal view has no arc of $pin to $clock"
            }
        }
        set kept {}
        set place {}
        set position $first
        foreach group [timing_groups $target $first $last] {
            lassign $group start end clock
            lappend kept {*}[lrange $target $position $start-1]
            if {$clock in $related} {
                if {$place eq ""} {
                    set place [llength $kept]
                }
            } else {
                lappend kept {*}[lrange $target $start $end]
            }
            set position [expr {$end + 1}]
        }
        lappend kept {*}[lrange $target $position $last]
        if {$place eq ""} {
            set place [expr {[llength $kept] - 1}]
        }
        lappend edits [list $first $last [linsert $kept $place {*}$inserted]]
    }

    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last lines
        set target [lreplace $target $first $last {*}$lines]
    }
    if {[llength $added]} {
        set target [linsert $target $template_end+1 {*}$added]
    }
    set file [open $view w]
    puts $file [join $target \n]
    close $file
}

# The ideal clocks stay for the rest of the session.
proc write_latency_free_arcs {view library cell} {
    set arcs [latency_free_arcs]
    if {![dict size $arcs]} {
        return
    }

    # clock slew at the capture registers, which the setup and recovery tables need
    set slews [dict create]
    dict for {key pins} $arcs {
        set clock [lindex $key 1]
        foreach pin [concat {*}$pins] {
            dict lappend slews $clock [get_property $pin slew_max]
        }
    }

    set related [dict create]
    dict for {key pins} $arcs {
        lassign $key port clock
        dict lappend related $port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    }

    unset_propagated_clock [all_clocks]
    dict for {clock values} $slews {
        set slew [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set_clock_transition $slew [get_clocks $clock]
        puts [format "latency-free arcs: %s at %.1f ps clock slew" $clock $slew]
    }
    set ideal [file rootname $view]_ideal.lib
    write_timing_model -library_name $library -cell_name $cell $ideal
    splice_arcs $view $ideal [dict map {port clocks} $related { lsort -unique $clocks }]
    file delete $ideal
    dict for {port clocks} $related {
        puts "latency-free arcs: $port to [join [lsort -unique $clocks] {, }]"
    }
}
