# corners SS and FF, the SRAMs' one typical view serving both
set corners {SS FF}
set view $::env(VIEW)
set libraries(SS) [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
set libraries(FF) [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]

# the partition's netlist in every instance when flat, else the timing views that the top is signed off with
if {$view eq "flat"} {
    read_verilog $::env(PORT_NETLIST)
} else {
    lappend libraries(SS) $::env(PORT_LIB_SLOW)
    lappend libraries(FF) $::env(PORT_LIB_FAST)
}
set read {}
foreach lib [concat $libraries(SS) $libraries(FF)] {
    if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
    }
}
read_verilog $::env(CORE_NETLIST)
link_design fbc_core

# Every file of a corner is read into one named set, the partition's once for each instance, and the corner's
# scene is given that set. A read given -corner replaces what the corner held, so only the last file counted.
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -name $corner [format $::env(CORE_SPEF) $corner]
        if {$::view ne "flat"} continue
        foreach partition $::partitions {
            set path [string map {[ \\[ ] \\]} [get_full_name $partition]]
            read_spef -name $corner -path $path [format $::env(PORT_SPEF) $corner]
        }
    }
}
set partitions [get_cells -filter "ref_name == fbc_port" *]
read_parasitics
foreach corner $corners {
    define_scene $corner -liberty $libraries($corner) -spef $corner
}

# A file left out or read at a wrong path leaves a level's drivers unannotated. Outputs that drive nothing have
# no wire, so a level fails only past 5% of its drivers.
proc level_of {name} {
    expr {[regexp {^(g_port\[\d+\]\.u_port)/} [string map {\\ {}} $name] -> level] ? $level : "top"}
}

set drivers [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    dict incr drivers [level_of [get_full_name $pin]]
}
set unannotated 0
foreach corner $corners {
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    set counts [dict map {level count} $drivers { expr 0 }]
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
            puts "$corner: $line"
            set listing [expr {$partial eq ""}]
            incr unannotated [expr {$listing ? 0 : $count}]
        } elseif {$listing && [regexp {^ (\S+)$} $line -> name]} {
            dict incr counts [level_of $name]
        }
    }
    dict for {level count} $counts {
        set share [expr {100.0 * $count / max(1, [dict get $drivers $level])}]
        puts [format "%s: %s, %d of %d drivers unannotated (%.1f%%)" $corner $level $count [dict get $drivers $level] $share]
        if {$share > 5} {
            incr unannotated
        }
    }
}
if {$unannotated} {
    puts "FAIL parasitics: levels or drivers left unannotated"
    exit 1
}

# Budgets that count from the mean clock arrival are computed as the constraints are read, and
# loads set there are timed wrongly until the parasitics are read again.
set clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
read_sdc $::env(MODE_SDC)
read_parasitics

# worst slack and failing endpoints of the paths that each clock captures, in ps
proc slack_of {clock corner delay} {
    set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
        set ends [find_timing_paths -path_delay $delay -to [get_clocks $clock] -scenes $corner -group_path_count 1]
    }
    set worst {}
    set failing 0
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $failing]
}

set mode $::env(MODE)
set result [open $::env(RESULT) w]
set negative 0
foreach corner $corners {
    foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
        lassign [slack_of $clock $corner max] setup setup_failing
        lassign [slack_of $clock $corner min] hold hold_failing
        if {$setup eq "" && $hold eq ""} continue
        puts $result [list $mode $corner $clock $setup $setup_failing $hold $hold_failing]
        if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < 0)} {
            incr negative
        }
    }
}
close $result
puts "$view timing, $mode mode: [llength $partitions] partitions, $negative clock and corner pairs with negative slack"

# worst paths of each corner, for the log
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -fields {slew cap} -digits 1
}
