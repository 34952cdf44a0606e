set corner $::env(CORNER)
set final_dir [expr {[info exists ::env(CORE_FINAL)] ? $::env(CORE_FINAL) : "build/fbc_core/final"}]
set view_dir [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/fbc_port/final"}]
if {$corner ni {slow fast}} {
    puts "FAIL corner: CORNER must be slow or fast"
    exit 1
}

# routed top, the partition's timing view of the corner
foreach lib [concat $::env(LIBS) $view_dir/fbc_port_$corner.lib] {
    read_liberty $lib
}
read_verilog $final_dir/fbc_core.v
link_design fbc_core
read_spef $final_dir/fbc_core.spef
set clock_tree_built 1
read_sdc constraints/fbc_core_func.sdc

# loads set by the constraints are timed right only once the parasitics are read again
read_spef $final_dir/fbc_core.spef

# The partition's spine budgets count from the mean core_clk arrival at the registers, and so does every
# figure here. Setup and hold uncertainty are left out, because the partition's own check adds them.
set mean [mean_clock_arrival core_clk]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
puts [format "corner %s, %s paths, mean core_clk arrival %.1f ps" $corner $delay $mean]

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Outside: the arrival at the partition pin from the station register's clock edge.
# Inside: the time before (setup) or after (hold) the mean at which the partition's view needs the data.
proc input_figures {pin} {
    set ends [find_timing_paths -to $pin -path_delay $::delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set offset [expr {[ps [$end target_clk_delay]] - $::mean}]
    set check [ps [$end margin]]
    set outside [expr {[ps [$end data_arrival_time]] - $::mean}]
    if {$::delay eq "max"} {
        return [list $outside [expr {$check - $offset}]]
    }
    list $outside [expr {$check + $offset}]
}

# Outside: from the partition pin to the station register, the wire and gates, the setup (or less the hold),
# and the capture clock's offset from the mean. At the fast corner it is the least output delay that the
# station's hold allows. Inside: the partition's own arrival at the pin after the mean.
proc output_figures {pin} {
    set ends [find_timing_paths -through $pin -path_delay $::delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set name [get_full_name $pin]
    set at_pin ""
    foreach point [get_property $end points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            set at_pin [get_property $point arrival]
        }
    }
    if {$at_pin eq ""} {
        return {}
    }
    set wire [expr {[ps [$end data_arrival_time]] - $at_pin}]
    set offset [expr {[ps [$end target_clk_delay]] - $::mean}]
    set check [ps [$end margin]]
    set inside [expr {$at_pin - $::mean}]
    if {$::delay eq "max"} {
        return [list [expr {$wire + $check - $offset}] $inside]
    }
    list [expr {$wire - $check - $offset}] $inside
}

# worst outside figure of each bus of each partition
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fbc_port" *] { get_full_name $cell }]]
set measured 0
set unmeasured 0
set unread 0
set worst [dict create]
foreach partition $partitions {
    set clock_pin [get_pins "$partition/core_clk"]
    foreach pin [get_pins -quiet "$partition/sp_*"] {
        set direction [get_property $pin direction]
        set figures [expr {$direction eq "input" ? [input_figures $pin] : [output_figures $pin]}]
        set name [get_full_name $pin]

        # A pin that the view gives no arc to its clock is unread, or constant, inside the partition.
        if {![llength $figures]} {
            if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
                puts "no $delay path: $name"
                incr unmeasured
            } else {
                puts "no arc to core_clk in the partition view: $name"
                incr unread
            }
            continue
        }

        incr measured
        set outside [lindex $figures 0]
        regexp {/(sp_[a-z_]+)} $name whole bus
        foreach key [list [list $partition $direction $bus] [list all $direction $bus] [list all $direction all]] {
            if {![dict exists $worst $key]} {
                dict set worst $key [concat $figures $name]
                continue
            }
            set held [lindex [dict get $worst $key] 0]
            if {$delay eq "max" ? $outside > $held : $outside < $held} {
                dict set worst $key [concat $figures $name]
            }
        }
    }
}

puts [format "%-18s %-6s %-14s %8s %8s  %s" partition dir bus outside inside "worst pin"]
foreach key [lsort -dictionary [dict keys $worst]] {
    lassign $key partition direction bus
    lassign [dict get $worst $key] outside inside name
    puts [format "%-18s %-6s %-14s %8.1f %8.1f  %s" $partition $direction $bus $outside $inside $name]
}

if {![llength $partitions] || ![dict exists $worst {all input all}] || ![dict exists $worst {all output all}] || $unmeasured} {
    puts "FAIL spine: [llength $partitions] partitions, $measured pins measured, $unmeasured with an arc but no path"
    exit 1
}
puts "$measured pins measured in [llength $partitions] partitions, $unread without an arc to core_clk"
foreach direction {input output} {
    lassign [dict get $worst [list all $direction all]] outside inside name
    puts [format "worst %s %s over all ports: %.1f ps outside, %.1f ps inside, at %s" $direction $delay $outside $inside $name]
}
