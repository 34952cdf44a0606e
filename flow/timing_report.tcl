proc text_of {args} {
    with_output_to_variable result $args
    return $result
}

# worst and total negative setup slack of the paths that one clock captures
proc clock_slack {clock} {
    set text [text_of report_checks -path_delay max -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end]
    set worst {}
    set total 0.0
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line whole required arrival slack]} {
            set total [expr {$total + $slack}]
            incr count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        set text [text_of report_checks -path_delay max -to [get_clocks $clock] -format end]
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line whole required arrival slack]} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    return [list $worst $total $count]
}

proc report_stage_timing {} {
    set file $::build_dir/reports/$::env(STAGE)_timing.txt
    file mkdir [file dirname $file]
    set out [open $file w]

    puts $out "clock        WNS (ps)   TNS (ps)   failing endpoints"
    foreach clock [all_clocks] {
        lassign [clock_slack [get_name $clock]] worst total count
        set line [format "%-12s %9s %10.1f %6d" [get_name $clock] $worst $total $count]
        puts $out $line
        puts "timing $::env(STAGE): $line"
    }
    puts $out ""
    puts $out [text_of report_design_area]
    puts "timing $::env(STAGE): [text_of report_design_area]"

    # worst paths overall
    puts $out [text_of report_checks -path_delay max -group_path_count 10 -format end]
    puts $out [text_of report_checks -path_delay max -fields {slew cap fanout} -digits 1]

    report_level_paths $out

    # die PHY ports, through the strip buffers at the top
    puts $out "die PHY inputs"
    puts $out [text_of report_checks -path_delay max -from [get_ports -filter "direction == input" dp_*] -digits 1]
    puts $out "die PHY outputs"
    puts $out [text_of report_checks -path_delay max -to [get_ports -filter "direction == output" dp_*] -digits 1]
    close $out
}

# setup and hold slack of one scene, a line in the log
proc report_scene_slack {scene {label ""}} {
    puts [format "timing %s %s%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene $label \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# the partition's own paths, which the top's timing report replaces with its own
proc report_level_paths {out} {
    # read FIFO macro to the spine read-data registers
    set read_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
    set read_registers [get_fanin -to [get_ports sp_rd_data*] -startpoints_only -only_cells]
    puts $out "read FIFO macro to sp_rd_data registers"
    puts $out [text_of report_checks -path_delay max -from $read_macros -to $read_registers -digits 1]
}
