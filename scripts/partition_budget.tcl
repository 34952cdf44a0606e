set corner $::env(CORNER)
set output $::env(BUDGET_SDC)
set source_sdc [expr {[info exists ::env(SOURCE_SDC)] ? $::env(SOURCE_SDC) : "constraints/fbc_port_func.sdc"}]
if {$corner ni {SS TT FF}} {
    puts "FAIL corner: CORNER must be SS, TT or FF, not '$corner'"
    exit 1
}

# routed partition at one corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fbc_port
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $source_sdc

# loads set by the constraints are timed right only once the parasitics are read again
read_spef $::env(SPEF)

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# The helper counts a budget from the register nearest the mean arrival, at its late arrival on max paths and its
# early arrival on min paths. Both are kept, so that the numbers reproduce the helper's slacks.
set arrivals [dict create]
set reference_clock [dict create]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        puts "FAIL $clock: no mean-arrival reference, so the clock tree is missing or reaches no register"
        exit 1
    }
    set pin [lindex $words 3]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $key 0] eq $clock} {
                lappend times $seconds
            }
        }
    }
    if {[llength $times] != 2} {
        puts "FAIL $clock: no early and late arrival at [get_full_name $pin]"
        exit 1
    }
    set mean [format %.2f [mean_clock_arrival $clock]]
    dict set arrivals $clock [list mean $mean early [ps [lindex $times 0]] late [ps [lindex $times 1]]]
    dict set reference_clock [get_full_name $pin] $clock
    puts [format "%s %s: mean %s ps, reference %s, early %s ps, late %s ps" $corner $clock $mean \
        [get_full_name $pin] [ps [lindex $times 0]] [ps [lindex $times 1]]]
}

# the constraints as the timer holds them, one statement a line
set written [file rootname $output].$corner.written.sdc
write_sdc -digits 4 $written
set handle [open $written]
set text [read $handle]
close $handle
file delete $written
set statements {}
set statement ""
foreach line [split $text \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    append statement [string trim [string trimright $line \\]] " "
    if {[string index $line end] ne "\\"} {
        lappend statements [string trim $statement]
        set statement ""
    }
}

proc bus_of {port} {
    regsub {\[\d+\]$} $port {} bus
    return $bus
}

# Port delays, drivers and loads are collected by port, and the rest is kept as written. The timer writes derates in
# no fixed order, so each kept group is sorted to give every corner's session the same text.
set delays [dict create]
set drivers [dict create]
set loads [dict create]
set kept [dict create clocks {} analysis {} exceptions {}]
set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?( -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{(\S+)\}\]$}
foreach statement $statements {
    set command [lindex [split $statement] 0]
    switch -- $command {
        set_input_delay - set_output_delay {
            if {![regexp $delay_pattern $statement -> direction value clock side add reference pin port]} {
                puts "FAIL constraint: cannot resolve '$statement'"
                exit 1
            }
            set from pin
            if {$reference ne ""} {
                if {![dict exists $reference_clock $pin] || [dict get $reference_clock $pin] ne $clock} {
                    puts "FAIL constraint: $port counts from $pin, which is not the mean-arrival reference of $clock"
                    exit 1
                }
                set from mean
            }
            dict lappend delays $port [list $direction $clock $from $side [expr {$value + 0}]]
        }
        set_driving_cell {
            if {![regexp {^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? .*\[get_ports \{(\S+)\}\]$} $statement -> cell pin port]} {
                puts "FAIL constraint: cannot read '$statement'"
                exit 1
            }
            dict set drivers $port [list $cell $pin]
        }
        set_load {
            if {![regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $statement -> value port]} {
                puts "FAIL constraint: cannot read '$statement'"
                exit 1
            }
            dict set loads $port [expr {$value + 0}]
        }
        current_design {}
        create_clock - set_clock_uncertainty - set_propagated_clock {
            dict lappend kept clocks $statement
        }
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            dict lappend kept exceptions $statement
        }
        default {
            dict lappend kept analysis $statement
        }
    }
}

# Ports whose every bit has the same constraints are written as one bus, and equal buses as one group.
proc groups {by_port} {
    set buses [dict create]
    dict for {port value} $by_port {
        dict lappend buses [bus_of $port] $port
    }
    set grouped [dict create]
    dict for {bus ports} $buses {
        set values [lsort -unique [lmap port $ports { lsort [dict get $by_port $port] }]]
        if {[llength $values] == 1} {
            set name [expr {[llength $ports] == 1 && $ports eq $bus ? $bus : "$bus\[*\]"}]
            dict lappend grouped [lindex $values 0] $name
            continue
        }
        foreach port [lsort -dictionary $ports] {
            dict lappend grouped [lsort [dict get $by_port $port]] $port
        }
    }
    return $grouped
}

proc port_list {names} {
    set lines {}
    set line ""
    foreach name [lsort -dictionary $names] {
        if {[string length "$line $name"] > 100} {
            lappend lines $line
            set line ""
        }
        set line [string trim "$line $name"]
    }
    lappend lines $line
    return "\[get_ports \{[join $lines " \\\n    "]\}\]"
}

# A budget from the mean arrival becomes a number: an input arrives that much later, an output is captured later.
proc delay_value {direction clock from side value} {
    if {$from eq "pin"} {
        return [format %g $value]
    }
    set time [expr {$side eq "max" ? "\$::budget_late($clock)" : "\$::budget_early($clock)"}]
    if {$value == 0} {
        return [expr {$direction eq "input" ? $time : "\[expr {-$time}\]"}]
    }
    if {$direction eq "input"} {
        return "\[expr {$time + [format %g $value]}\]"
    }
    return "\[expr {[format %g $value] - $time}\]"
}

set body {}
lappend body "# clocks"
lappend body {*}[lsort [dict get $kept clocks]]
lappend body "" "# analysis"
lappend body {*}[lsort [dict get $kept analysis]]

set all_inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set all_outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
lappend body "" "# drivers and loads"
dict for {driver names} [groups $drivers] {
    lassign $driver cell pin
    set target [expr {[lsort [dict keys $drivers]] eq $all_inputs && [dict size [groups $drivers]] == 1 ? "\[all_inputs\]" : [port_list $names]}]
    lappend body "set_driving_cell -lib_cell $cell -pin $pin $target"
}
dict for {load names} [groups $loads] {
    set target [expr {[lsort [dict keys $loads]] eq $all_outputs && [dict size [groups $loads]] == 1 ? "\[all_outputs\]" : [port_list $names]}]
    lappend body "set_load [format %g $load] $target"
}

# one block for each set of delays, inputs first, by clock
set blocks {}
dict for {record names} [groups $delays] {
    set first [lindex [lsort -index 2 [lsort -index 1 $record]] 0]
    lassign $first direction clock from
    set clocks [lsort -unique [lmap entry $record { lindex $entry 1 }]]
    lappend blocks [list $direction [join $clocks ,] $from $record $names]
}
foreach block [lsort -index 0 [lsort -index 2 -decreasing [lsort -index 1 $blocks]]] {
    lassign $block direction clocks from record names
    set budget [format %g [lindex [lsearch -inline -index 3 $record max] 4]]
    set reference [expr {$from eq "pin" ? "the clock pin" : "the mean arrival"}]
    lappend body "" "# [string map {, " and "} $clocks] ${direction}s, $budget ps from $reference"
    lappend body "set ports [port_list $names]"
    set entries [lsort -index 3 [lsort -index 1 $record]]
    foreach entry $entries {
        lassign $entry direction clock from side value
        set add [expr {$clock ne [lindex $entries 0 1] ? " -add_delay" : ""}]
        lappend body "set_${direction}_delay -clock $clock -$side [delay_value $direction $clock $from $side $value]$add \$ports"
    }
}

lappend body "" "# crossings and asynchronous inputs"
lappend body {*}[lsort [dict get $kept exceptions]]
set body [join $body \n]

# Other corners' numbers are kept only if they were measured with the same constraints.
set table [dict create]
if {[file exists $output]} {
    set handle [open $output]
    set previous [read $handle]
    close $handle
    if {![regexp {\nset ::budget_arrivals \{\n(.*?)\n\}\n} $previous -> rows] ||
        ![regexp {\n(# clocks\n.*)\n$} $previous -> previous_body]} {
        puts "FAIL $output: not a budget file of this script, so it is left alone"
        exit 1
    }
    if {$previous_body ne $body} {
        puts "FAIL $output: written from other constraints; delete it and run every corner again"
        exit 1
    }
    set table [string trim $rows]
}
dict set table $corner $arrivals

set handle [open $output w]
puts $handle "# fbc_port functional budgets with the mean clock arrivals of the routed partition resolved, written by"
puts $handle "# scripts/partition_budget.tcl from $source_sdc. Set ::fbc_port_corner to one of the corners below before"
puts $handle "# reading it. Each row holds, in ps, the mean arrival of the clock at the partition's registers and the early and"
puts $handle "# late arrival at the register nearest that mean, which max and min budgets count from."
puts $handle "set ::budget_arrivals \{"
foreach key [lsort [dict keys $table]] {
    puts $handle "    $key [list [dict get $table $key]]"
}
puts $handle "\}"
puts $handle "if {!\[info exists ::fbc_port_corner\] || !\[dict exists \$::budget_arrivals \$::fbc_port_corner\]} {"
puts $handle "    error \"set ::fbc_port_corner to one of \[dict keys \$::budget_arrivals\] before reading the fbc_port budgets\""
puts $handle "}"
puts $handle "dict for {clock times} \[dict get \$::budget_arrivals \$::fbc_port_corner\] {"
puts $handle "    set ::budget_early(\$clock) \[dict get \$times early\]"
puts $handle "    set ::budget_late(\$clock) \[dict get \$times late\]"
puts $handle "}"
puts $handle ""
puts $handle $body
close $handle
puts "wrote $output with corners [lsort [dict keys $table]]"

# worst port-path slack of each bus with the source constraints, to compare with a session that reads the written file
foreach port [concat [all_inputs] [all_outputs]] {
    dict lappend port_buses [list [get_property $port direction] [bus_of [get_full_name $port]]] $port
}
foreach key [lsort [dict keys $port_buses]] {
    lassign $key direction bus
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths $option [dict get $port_buses $key] -path_delay $side -group_path_count 1 -sort_by_slack]
        lappend figures [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
    }
    puts "slack $corner $direction $bus setup [lindex $figures 0] hold [lindex $figures 1]"
}
