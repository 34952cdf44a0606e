# one corner: the cells, SRAMs and, at the top, the partition's timing view
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Budgets that count from the mean clock arrival are computed as the constraints are read, and
# loads set there are timed wrongly until the parasitics are read again.
read_spef $::env(SPEF)
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)

# test-enable pins of the scan flops and clock gates
set level $::env(LEVEL)
set targets {}
set kinds [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == SE"] {
        lappend targets $pin
        dict incr kinds [expr {[string match ICG* [get_property $cell ref_name]] ? "clock gates" : "scan flops"}]
    }
}
if {![llength $targets]} {
    puts "FAIL: $level, no scan flop or clock gate found"
    exit 1
}

# Each pin keeps its worst slack and its latest arrival over both edges and the clocks that launch scan_en.
# Arrivals count from the launching clock's edge, the tester's budget included, and delays from the port.
proc worst_by_pin {side} {
    set worst [dict create]
    set ends [find_timing_paths -from [get_ports scan_en] -to $::targets -path_delay $side \
        -group_path_count [expr {16 * [llength $::targets]}] -endpoint_path_count 8]
    foreach end $ends {
        set path [$end path]
        set slack [expr {[$end slack] * 1e12}]
        set arrival [expr {[$path arrival] * 1e12}]
        set delay [expr {$arrival - [[$path start_path] arrival] * 1e12}]
        set name [get_full_name [$end pin]]
        if {[dict exists $worst $name]} {
            lassign [dict get $worst $name] kept_slack kept_arrival kept_delay
            set slack [expr {min($slack, $kept_slack)}]
            if {$arrival < $kept_arrival} {
                set arrival $kept_arrival
                set delay $kept_delay
            }
        }
        dict set worst $name [list $slack $arrival $delay]
    }
    return $worst
}

# the pin whose figure at index is the lowest, or the highest with order >
proc extreme {worst index {order <}} {
    set found {}
    dict for {name values} $worst {
        if {$found eq "" || [expr [list [lindex $values $index] $order [lindex $found 1 $index]]]} {
            set found [list $name $values]
        }
    }
    return $found
}

set setup [worst_by_pin max]
set hold [worst_by_pin min]
set failures {}

puts "$level: [llength $targets] test-enable pins ([join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }])"
foreach {side worst} [list setup $setup hold $hold] {
    set untimed [expr {[llength $targets] - [dict size $worst]}]
    if {$untimed} {
        lappend failures "scan_en untimed for $side at $untimed of [llength $targets] test-enable pins"
    }
}

if {[dict size $setup]} {
    lassign [extreme $setup 1 >] name values
    puts [format "worst arrival %.3f ns, %.3f ns after the port, at %s" \
        [expr {[lindex $values 1] / 1000}] [expr {[lindex $values 2] / 1000}] $name]
}
foreach {side worst} [list setup $setup hold $hold] {
    if {![dict size $worst]} continue
    lassign [extreme $worst 0] name values
    set slack [lindex $values 0]
    puts [format "%s slack %.3f ns at %s" $side [expr {$slack / 1000}] $name]
    if {$slack < 0} {
        lappend failures [format "scan_en %s slack %.3f ns" $side [expr {$slack / 1000}]]
    }
}

# The partition's timing view has no check on scan_en, so the top's figure ends at its pins.
set partition_pins {}
foreach cell [get_cells -filter "ref_name == fbc_port" *] {
    lappend partition_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == scan_en"]
}
if {[llength $partition_pins]} {
    set latest {}
    foreach end [find_timing_paths -from [get_ports scan_en] -to $partition_pins -unconstrained -path_delay max \
                     -group_path_count [expr {16 * [llength $partition_pins]}] -endpoint_path_count 8] {
        set path [$end path]
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [expr {$arrival - [[$path start_path] arrival] * 1e12}] [get_full_name [$end pin]]]
        }
    }
    if {$latest eq ""} {
        lappend failures "scan_en reaches no partition pin"
    } else {
        lassign $latest arrival delay name
        puts [format "partition pins: worst arrival %.3f ns, %.3f ns after the port, at %s" \
            [expr {$arrival / 1000}] [expr {$delay / 1000}] $name]
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "[expr {[llength $failures] ? {FAIL} : {PASS}}]: $level, scan_en in shift"
exit [expr {[llength $failures] > 0}]
