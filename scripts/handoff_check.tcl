# The hand-off views of one level read together as an integrator reads them: netlist, Liberty of the corner,
# parasitics of the corner and the mode's constraints. Fails on a link or read error, a driver without
# parasitics, an unconstrained endpoint or a negative slack.
set level $::env(LEVEL)
set folder $::env(HANDOFF_LEVEL_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set name [file tail $folder]

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$level eq "fbc_core"} {
    read_liberty $folder/../$::env(PORT_CONFIG)/fbc_port_$corner.lib
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/${level}_$corner.spef
read_sdc $folder/${level}_$mode.sdc

set failed 0

# every driver with a wire has parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set listing 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
        puts $line
        set listing [expr {$partial eq ""}]
        if {$partial ne "" && $count > 0} {
            incr failed
        }
    } elseif {$listing && [regexp {^ (\S+)$} $line -> driver]} {
        set pin [get_pins -quiet $driver]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $driver]
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            puts "unannotated driver with loads: $driver"
            incr unannotated
        }
    }
}
if {$unannotated} {
    puts "FAIL $name $corner $mode: $unannotated drivers with loads have no parasitics"
    incr failed
}

# every endpoint constrained
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set endpoints [regexp -all -line {^  \S} $unconstrained]
if {$endpoints} {
    puts $unconstrained
    puts "FAIL $name $corner $mode: $endpoints unconstrained endpoints"
    incr failed
}

foreach kind {max min} {
    set slack [sta::worst_slack_cmd $kind]
    puts [format "%s %s %s: worst %s slack %.1f ps" $name $corner $mode [expr {$kind eq "max" ? "setup" : "hold"}] \
        [expr {$slack * 1e12}]]
    if {$slack < 0} {
        puts "FAIL $name $corner $mode: negative $kind slack"
        incr failed
    }
}
if {$failed} {
    exit 1
}
puts "PASS $name $corner $mode"
