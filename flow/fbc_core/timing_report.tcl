# odb keeps the netlist's escapes in instance names, so patterns are matched without them
proc cells_named {pattern} {
    set names [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp $pattern [string map {\\ {}} [$inst getName]]] ? [$inst getName] : [continue]}
    }]
    if {![llength $names]} {
        error "no cell matches $pattern"
    }
    get_cells $names
}

# the top's own paths in the stage's timing report
proc report_level_paths {out} {
    # read return: pair pick of each station (E2) to the south capture register (E3), the far station first
    set capture [cells_named {^u_host_fe\.e3_}]
    set stations {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^g_station\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] whole station]} {
            lappend stations $station
        }
    }
    foreach station [lsort -integer -decreasing -unique $stations] {
        set picks [cells_named "^g_station\\\[$station\\\]\\.u_station\\.pick_q"]
        if {![llength $picks]} continue
        puts $out "station $station pair pick (E2) to south capture (E3)"
        puts $out [text_of report_checks -path_delay max -from $picks -to $capture -fields {slew cap fanout} -digits 1]
    }

    # partition read data pins (E1) to the pair pick registers (E2)
    set picks [cells_named {^g_station\[[0-9]+\]\.u_station\.pick_q}]
    set partitions [get_cells -filter "ref_name == fbc_port" *]
    set read_pins [concat {*}[lmap cell $partitions { get_pins "[get_full_name $cell]/sp_rd_data*" }]]
    puts $out "partition sp_rd_data pins (E1) to pair pick (E2)"
    puts $out [text_of report_checks -path_delay max -from $read_pins -to $picks -digits 1]

    # south broadcast to the stations, and the stations to the partitions' spine inputs
    set stations [cells_named {^g_station\[[0-9]+\]\.u_station\.}]
    puts $out "south region to the stations"
    puts $out [text_of report_checks -path_delay max -from [cells_named {^u_host_fe\.}] -to $stations -digits 1]
    puts $out "stations to the partitions"
    puts $out [text_of report_checks -path_delay max -from $stations -to $partitions -digits 1]
}

# Once the input delays take a reference pin, input ports without a load (apb_paddr[1:0]) count as
# unconstrained endpoints. They are listed, and only other endpoints stop the flow.
proc check_timed_endpoints {} {
    set file $::build_dir/reports/$::env(STAGE)_unconstrained.txt
    file mkdir [file dirname $file]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
    set untimed 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set name [string trim $line]
        if {![string match {  *} $line] || $name eq ""} continue
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property [get_nets -of_objects $port] pin_capacitance] == 0} {
            puts "unloaded input port $name left untimed"
        } else {
            incr untimed
        }
    }
    close $channel
    if {$untimed} {
        error "$untimed endpoints or clock pins are untimed, see $file"
    }
}
