# Run as tclsh views/phy/liberty.tcl after a change to the Verilog views. Times are in ps and loads in fF, as
# in the ASAP7 cell libraries. The shares do not change with the corner, so one view of scalar tables serves all.

set folder [file dirname [file normalize [info script]]]

# The die PHY launches and captures at the dp_clk edge as it leaves the PHY. Its arcs and checks are written
# against port_clk, so each is shifted by the forwarding delay.
set views [dict create \
    die_phy [dict create clock port_clk forwarded dp_clk forward_delay 0 asynchronous {dp_rst_n dp_rb_n} \
        share [expr {0.35 * 1667}]] \
    host_phy [dict create clock core_clk forwarded {} forward_delay 0 asynchronous {} share 400]]

# Outputs have about the slew of the BUFx2 that the top's constraints drive their inputs with, and inputs the
# load that they put on its outputs.
set transition 25
set input_load 5
set clock_load 1

proc ports_of {file} {
    set ports {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)} $line -> direction msb lsb name]} {
            lappend ports [list $name $direction [expr {$msb eq "" ? 1 : $msb - $lsb + 1}]]
        }
    }
    close $handle
    return $ports
}

proc group {indent head body} {
    set pad [string repeat " " $indent]
    return "$pad$head {\n$body$pad}\n"
}

proc line {indent text} {
    return "[string repeat " " $indent]$text\n"
}

proc ps {value} {
    format %.2f $value
}

# An arc that repeats another between the same pins is dropped unless its condition differs, so the early
# launch arc carries an sdf_cond, as in the partition's timing views.
proc arc {type clock value {condition ""}} {
    set body [line 8 "related_pin : \"$clock\";"]
    append body [line 8 "timing_type : $type;"]
    if {$condition ne ""} {
        append body [line 8 "sdf_cond : \"$condition\";"]
    }
    if {$type in {setup_rising hold_rising}} {
        set tables [list rise_constraint $value fall_constraint $value]
    } else {
        if {$type eq "combinational"} {
            append body [line 8 "timing_sense : positive_unate;"]
        }
        set tables [list cell_rise $value cell_fall $value rise_transition $::transition fall_transition $::transition]
    }
    foreach {table number} $tables {
        append body [group 8 "$table (scalar)" [line 10 "values (\"[ps $number]\");"]]
    }
    group 6 "timing ()" $body
}

dict for {module view} $views {
    set clock [dict get $view clock]
    set forward [dict get $view forward_delay]
    set share [dict get $view share]
    set ports [ports_of [file join $folder $module.v]]

    # pins, with launch arcs of the share above the forwarded edge and checks of the share before the next
    set cell [line 4 "area : 0;"]
    append cell [line 4 "dont_use : true;"]
    append cell [line 4 "is_macro_cell : true;"]
    foreach port $ports {
        lassign $port name direction width
        set body [line 6 "direction : $direction;"]
        if {$name eq $clock} {
            append body [line 6 "clock : true;"] [line 6 "capacitance : $clock_load;"]
        } elseif {$name eq [dict get $view forwarded]} {
            append body [arc combinational $clock $forward]
        } elseif {$name in [dict get $view asynchronous]} {
            # asynchronous to every clock, so no arc
        } elseif {$direction eq "output"} {
            append body [arc rising_edge $clock [expr {$forward + $share}]]
            append body [arc rising_edge $clock $forward "1'b1"]
        } else {
            append body [line 6 "capacitance : $input_load;"]
            append body [arc setup_rising $clock [expr {$share - $forward}]]
            append body [arc hold_rising $clock $forward]
        }
        if {$width == 1} {
            append cell [group 4 "pin ($name)" $body]
        } else {
            append cell [group 4 "bus ($name)" "[line 6 "bus_type : bus_$width;"]$body"]
        }
    }

    # units and thresholds of the ASAP7 libraries, and a bus type for each width
    set library ""
    foreach item {
        {delay_model : table_lookup;} {time_unit : "1ps";} {capacitive_load_unit (1, ff);} {voltage_unit : "1V";}
        {current_unit : "1mA";} {pulling_resistance_unit : "1kohm";} {leakage_power_unit : "1pW";}
        {nom_process : 1;} {nom_temperature : 25;} {nom_voltage : 0.7;}
        {input_threshold_pct_rise : 50;} {input_threshold_pct_fall : 50;}
        {output_threshold_pct_rise : 50;} {output_threshold_pct_fall : 50;}
        {slew_lower_threshold_pct_rise : 10;} {slew_lower_threshold_pct_fall : 10;}
        {slew_upper_threshold_pct_rise : 90;} {slew_upper_threshold_pct_fall : 90;}
    } {
        append library [line 2 $item]
    }
    foreach width [lsort -integer -unique [lmap port $ports { lindex $port 2 }]] {
        if {$width == 1} continue
        set body ""
        foreach item [list "base_type : array;" "data_type : bit;" "bit_width : $width;" \
                "bit_from : [expr {$width - 1}];" "bit_to : 0;" "downto : true;"] {
            append body [line 4 $item]
        }
        append library [group 2 "type (bus_$width)" $body]
    }
    append library [group 2 "cell ($module)" $cell]

    set handle [open [file join $folder $module.lib] w]
    puts $handle "/* generated by views/phy/liberty.tcl from $module.v */"
    puts -nonewline $handle [group 0 "library ($module)" $library]
    close $handle
}
