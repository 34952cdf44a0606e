# Clock insertion of the routed core at one corner, timed flat: the top's and the partition's netlists, each
# partition instance with its own copy of the partition's parasitics. Arrivals are of the rising edge at each
# register clock pin, midway between early and late, in ps from the clock's pin on the top.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design fbc_core

set partitions [get_cells -filter "ref_name == fbc_port" *]
proc read_parasitics {} {
    read_spef [format $::env(CORE_SPEF) $::corner]
    foreach partition $::partitions {
        read_spef -path [string map {[ \\[ ] \\]} [get_full_name $partition]] [format $::env(PORT_SPEF) $::corner]
    }
}
read_parasitics
set clock_tree_built 1
read_sdc constraints/fbc_core_func.sdc

# loads set by the constraints are timed right only once the parasitics are read again
read_parasitics
# drivers that reach a load must have parasitics, unused outputs have no wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "no parasitics: $driver"
        incr unannotated
    }
}
if {$unannotated} {
    puts "FAIL $corner: $unannotated drivers with loads have no parasitics"
    exit 1
}

proc ps {seconds} {
    expr {$seconds * 1e12}
}

proc summary {label values} {
    if {![llength $values]} {
        puts "FAIL $::corner $label: no register"
        exit 1
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %-44s n %6d min %7.1f mean %7.1f max %7.1f" $::corner $label [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}

# register clock pins by clock and place, the SRAMs left out
set groups [dict create]
dict for {clock pins} [::clock_arrival::latencies {fakeram_256x64 fakeregfile_64x64 fakeram7_64x28}] {
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        set time [ps [lindex [dict values $corners] 0]]
        if {[regexp {^g_port\[(\d+)\]\.u_port/} $name -> port]} {
            set where "partition registers"
            dict lappend groups [list $clock "partition $port registers"] $time
        } elseif {[string match "g_station*" $name]} {
            set where "station registers"
        } else {
            set where "top registers outside the stations"
        }
        dict lappend groups [list $clock $where] $time
    }
}
foreach key [lsort [dict keys $groups]] {
    summary [join $key " "] [dict get $groups $key]
}

# each partition's clock pins, at the input of the root buffer that the pin drives inside
foreach partition $partitions {
    set name [get_full_name $partition]
    set port [regsub {.*\[(\d+)\].*} $name {\1}]
    foreach {pin clock} [list core_clk core_clk dp_clk dp_clk$port] {
        set load [get_pins "[string map {[ \\[ ] \\]} $name]/clkbuf_0_$pin/A"]
        set arrivals [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
        if {![dict exists $arrivals $clock]} {
            puts "FAIL $corner: no $clock at $name/$pin"
            exit 1
        }
        summary "$clock at $name/$pin" [list [ps [lindex [dict values [dict get $arrivals $clock]] 0]]]
    }
}
