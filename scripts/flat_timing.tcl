# corners SS and FF, the SRAMs' one typical view serving both
set corners {SS FF}
define_corners {*}$corners
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner SS $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner FF $lib
}

# the partition's netlist in every instance when flat, else the timing views that the top is signed off with
set view $::env(VIEW)
if {$view eq "flat"} {
    read_verilog $::env(PORT_NETLIST)
} else {
    read_liberty -corner SS $::env(PORT_LIB_SLOW)
    read_liberty -corner FF $::env(PORT_LIB_FAST)
}
read_verilog $::env(CORE_NETLIST)
link_design fbc_core

# parasitics of each level, the partition's read once for each instance
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner [format $::env(CORE_SPEF) $corner]
        if {$::view eq "flat"} {
            foreach partition $::partitions {
                set path [string map {[ \\[ ] \\]} [get_full_name $partition]]
                read_spef -corner $corner -path $path [format $::env(PORT_SPEF) $corner]
            }
        }
    }
}
set partitions [get_cells -filter "ref_name == fbc_port" *]
read_parasitics

# The port budgets count from the mean clock arrival, which the constraints compute as they are read, and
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
