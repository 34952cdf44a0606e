# The hand-off views of one level read together as an integrator reads them: netlist, Liberty of the corner,
# parasitics of the corner and the mode's constraints. Fails on a link or read error, a driver without
# parasitics, an unconstrained endpoint or a negative slack. The constraints run in this scope, so the
# script's own names carry a prefix.
set check_level $::env(LEVEL)
set check_folder $::env(HANDOFF_LEVEL_DIR)
set check_corner $::env(CORNER)
set check_mode $::env(MODE)
set check_name [file tail $check_folder]

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$check_level eq "fbc_core"} {
    read_liberty $check_folder/../$::env(PORT_CONFIG)/fbc_port_$check_corner.lib
}
read_verilog $check_folder/$check_level.v
link_design $check_level
read_spef $check_folder/${check_level}_$check_corner.spef
read_sdc $check_folder/${check_level}_$check_mode.sdc

set check_failed 0

# every driver with a wire has parasitics
with_output_to_variable check_annotation {report_parasitic_annotation -report_unannotated}
set check_unannotated 0
set check_listing 0
foreach check_line [split $check_annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $check_line -> check_count check_partial]} {
        puts $check_line
        set check_listing [expr {$check_partial eq ""}]
        if {$check_partial ne "" && $check_count > 0} {
            incr check_failed
        }
    } elseif {$check_listing && [regexp {^ (\S+)$} $check_line -> check_driver]} {
        set check_pin [get_pins -quiet $check_driver]
        if {$check_pin ne ""} {
            set check_net [get_nets -quiet -of_objects $check_pin]
        } else {
            set check_net [get_nets -quiet $check_driver]
        }
        if {$check_net ni {"" NULL} && [llength [get_pins -quiet -of_objects $check_net -filter "direction == input"]] > 0} {
            puts "unannotated driver with loads: $check_driver"
            incr check_unannotated
        }
    }
}
if {$check_unannotated} {
    puts "FAIL $check_name $check_corner $check_mode: $check_unannotated drivers with loads have no parasitics"
    incr check_failed
}

# every endpoint constrained
with_output_to_variable check_unconstrained {check_setup -unconstrained_endpoints}
set check_endpoints [regexp -all -line {^  \S} $check_unconstrained]
if {$check_endpoints} {
    puts $check_unconstrained
    puts "FAIL $check_name $check_corner $check_mode: $check_endpoints unconstrained endpoints"
    incr check_failed
}

foreach check_kind {max min} {
    set check_slack [sta::worst_slack_cmd $check_kind]
    puts [format "%s %s %s: worst %s slack %.1f ps" $check_name $check_corner $check_mode [expr {$check_kind eq "max" ? "setup" : "hold"}] \
        [expr {$check_slack * 1e12}]]
    if {$check_slack < 0} {
        puts "FAIL $check_name $check_corner $check_mode: negative $check_kind slack"
        incr check_failed
    }
}
if {$check_failed} {
    exit 1
}
puts "PASS $check_name $check_corner $check_mode"
