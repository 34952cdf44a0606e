# one corner per session, named by CORNER, with its cell libraries and the partition's view of that corner
set corner $::env(CORNER)
set work $::env(WORK_DIR)
file mkdir $work
set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

foreach lib [concat $::env(CELL_LIBS) $::env(PORT_LIB) $::env(DIE_PHY_LIB) $::env(HOST_PHY_LIB)] {
    read_liberty $lib
}

# ports of the routed top and of the PHY views as {name {direction width}}, from their declarations
proc module_ports {file} {
    set ports [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)} $line -> direction msb lsb name]} {
            if {$msb ne "" && $lsb != 0} {
                error "$file: $name is not declared down to bit 0"
            }
            dict set ports $name [list $direction [expr {$msb eq "" ? 1 : $msb + 1}]]
        }
    }
    close $handle
    return $ports
}
set core_ports [module_ports $::env(CORE_NETLIST)]
set die_clock port_clk
set host_clock core_clk
set die_ports [dict remove [module_ports $::env(DIE_PHY_VERILOG)] $die_clock]
set host_ports [dict remove [module_ports $::env(HOST_PHY_VERILOG)] $host_clock]
set port_count [lindex [dict get $core_ports dp_clk] 1]

# OpenSTA gives INF for a pin on no timed path, which Tcl also takes for a number
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc bits {name width} {
    if {$width == 1} {
        return [list $name]
    }
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Every pin of a Verilog view must be in its Liberty view, and the other way round.
foreach {module verilog} [list die_phy $::env(DIE_PHY_VERILOG) host_phy $::env(HOST_PHY_VERILOG)] {
    set expected {}
    dict for {name port} [module_ports $verilog] {
        lappend expected {*}[bits $name [lindex $port 1]]
    }
    set found {}
    foreach pin [get_lib_pins $module/$module/*] {
        if {![$pin is_bus]} {
            lappend found [get_name $pin]
        }
    }
    foreach name [lsort -unique [concat $expected $found]] {
        if {($name in $expected) != ($name in $found)} {
            fail "$module: pin $name is in only one of its Verilog and Liberty views"
        }
    }
}

# Each PHY pin faces a top port of the opposite direction, a die PHY pin one slice of a dp_ bus. The top's
# port bit then names the wire, and the pin that drives or loads it.
set opposite {input output output input}
set facing {}
dict for {name port} $die_ports {
    lassign $port direction width
    if {![dict exists $core_ports $name] || [dict get $core_ports $name] ne
            [list [dict get $opposite $direction] [expr {$width * $port_count}]]} {
        fail "die PHY pin $name ($direction, $width bits) faces no slice of a top port"
        continue
    }
    for {set p 0} {$p < $port_count} {incr p} {
        for {set bit 0} {$bit < $width} {incr bit} {
            set pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
            dict set facing "$name\[[expr {$p * $width + $bit}]\]" [list u_die_phy$p $pin $direction]
        }
    }
}
# The host PHY has the ready and ready/busy inputs of eight ports. Below eight ports the top drives their low
# bits, and the inputs of the missing ports stay open, as the die ties them off.
set open_bits {}
dict for {name port} $host_ports {
    lassign $port direction width
    set faced_width $width
    if {$direction eq "input" && [dict exists $core_ports $name]} {
        lassign [dict get $core_ports $name] core_direction core_width
        if {$core_direction eq "output" && $core_width > 1 && $core_width < $width} {
            set faced_width $core_width
            dict set open_bits $name [expr {$width - $core_width}]
            puts "host PHY pin $name: $core_width of $width bits face the top, the rest stay open"
        }
    }
    if {![dict exists $core_ports $name] || [dict get $core_ports $name] ne [list [dict get $opposite $direction] $faced_width]} {
        fail "host PHY pin $name ($direction, $width bits) faces no top port"
        continue
    }
    foreach bit [bits $name $faced_width] {
        dict set facing $bit [list u_host_phy $bit $direction]
    }
}
set faced {}
dict for {bit pin} $facing {
    regsub {\[\d+\]$} $bit {} name
    dict set faced $name 1
}
dict for {name port} $core_ports {
    if {[regexp {^(dp|host)_} $name] && ![dict exists $faced $name]} {
        fail "top port $name faces no PHY pin"
    }
}

# The bench is the top's own netlist with its PHYs inside, so that the top's parasitics read as they were
# extracted. The ports that face a PHY become wires, and the PHYs' clock sources become ports.
set handle [open $::env(CORE_NETLIST)]
set netlist [read $handle]
close $handle
set body_start [string first "\n wire " $netlist]
set body_end [string last "endmodule" $netlist]
if {$body_start < 0 || $body_end < $body_start} {
    error "$::env(CORE_NETLIST): no module body found"
}
set header [list port_clk host_clk]
set declarations "  input \[[expr {$port_count - 1}]:0\] port_clk;\n  input host_clk;\n"
dict for {name port} $core_ports {
    lassign $port direction width
    set range [expr {$width == 1 ? "" : "\[[expr {$width - 1}]:0\] "}]
    if {[dict exists $faced $name]} {
        append declarations "  wire $range$name;\n"
    } else {
        lappend header $name
        append declarations "  $direction $range$name;\n"
    }
}
set instances ""
for {set p 0} {$p < $port_count} {incr p} {
    set connections [list ".$die_clock\(port_clk\[$p\]\)"]
    dict for {name port} $die_ports {
        set width [lindex $port 1]
        if {[dict exists $faced $name]} {
            set low [expr {$p * $width}]
            set high [expr {$low + $width - 1}]
            lappend connections ".$name\($name\[[expr {$width == 1 ? $low : "$high:$low"}]\]\)"
        }
    }
    append instances " die_phy u_die_phy$p ([join $connections {, }]);\n"
}
set connections [list ".$host_clock\(host_clk\)"]
dict for {name port} $host_ports {
    if {[dict exists $open_bits $name]} {
        append declarations "  wire \[[expr {[dict get $open_bits $name] - 1}]:0\] ${name}_open;\n"
        lappend connections ".$name\(\{${name}_open, $name\}\)"
    } elseif {[dict exists $faced $name]} {
        lappend connections ".$name\($name\)"
    }
}
append instances " host_phy u_host_phy ([join $connections {, }]);\n"
set bench [file join $work phy_bench_$corner.v]
set handle [open $bench w]
puts -nonewline $handle "module phy_bench ([join $header {, }]);\n$declarations"
puts -nonewline $handle [string range $netlist $body_start [expr {$body_end - 1}]]
puts $handle "$instances\nendmodule"
close $handle
unset netlist
read_verilog $bench
link_design phy_bench

# The top's parasitics, its ports that face a PHY renamed to the PHY pins that now drive or load their wires.
# A port's name can also stand in another net's coupling capacitance.
set nodes [dict create]
dict for {bit pin} $facing {
    dict set nodes $bit [join [lrange $pin 0 1] :]
}
set handle [open $::env(CORE_SPEF)]
set lines [split [read $handle] \n]
close $handle
set parasitics [file join $work phy_bench_$corner.spef]
set handle [open $parasitics w]
set in_ports 0
set in_nets 0
foreach line $lines {
    if {[string match {\*D_NET *} $line]} {
        set in_ports 0
        set in_nets 1
    } elseif {$line eq "*PORTS"} {
        set in_ports 1
    } elseif {$in_ports && [dict exists $facing [lindex $line 0]]} {
        continue
    } elseif {[string match {\*P *} $line] && [dict exists $facing [lindex $line 1]]} {
        set line "*I [dict get $nodes [lindex $line 1]] [expr {[lindex [dict get $facing [lindex $line 1]] 2] eq "output" ? "O" : "I"}]"
    } elseif {$in_nets && ([string first dp_ $line] >= 0 || [string first host_ $line] >= 0)} {
        set line [join [lmap field [split $line " "] { expr {[dict exists $nodes $field] ? [dict get $nodes $field] : $field} }] " "]
    }
    puts $handle $line
}
close $handle
unset lines
with_output_to_variable text [list read_spef $parasitics]
foreach line [split [string trim $text] \n] {
    puts $line
    if {[string match Warning* $line]} {
        fail "parasitics: $line"
    }
}

# Tap cells have no timing view and no pins. Any other cell without one would leave its paths untimed.
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
        fail "no timing view for [get_full_name $instance] ([get_property $instance ref_name])"
    }
}

# Outputs that drive nothing have no wire, and the PHYs' clock sources are ideal ports.
set drivers [llength [get_pins -filter "direction == output" */*]]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set listing ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
        set listing [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {$listing eq "none" && [regexp {^ (\S+)$} $line -> name] && ![regexp {^(port_clk\[\d+\]|host_clk)$} $name]} {
        incr unannotated
    } elseif {$listing eq "partial" && [regexp {^ (\S+)$} $line]} {
        incr partial
    }
}
puts [format "parasitics: %d of %d drivers unannotated, %d partially" $unannotated $drivers $partial]
if {$unannotated > 0.05 * $drivers || $partial} {
    fail "parasitics: $unannotated of $drivers drivers unannotated and $partial partially"
}

# clocks at the PHYs' sources, with the uncertainties and derates of the top's functional constraints
create_clock -name core_clk -period 1000 [get_ports {core_clk host_clk}]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set p 0} {$p < $port_count} {incr p} {
    create_clock -name dp_clk$p -period 1667 [get_ports "port_clk\[$p\]"]
}
set die_clocks [get_clocks dp_clk*]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks apb_clk]
set_clock_uncertainty -setup 50 $die_clocks
set_clock_uncertainty -hold 10 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The chip's network drives core_clk and apb_clk as the top's constraints assume. The PHYs' clock sources are
# their own, and host_clk gets the mean arrival below.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The PHYs' arcs are the outside shares themselves, so they take no derate.
set phy_cells [get_lib_cells {die_phy/die_phy host_phy/host_phy}]
set_timing_derate -early -cell_delay 1.0 $phy_cells
set_timing_derate -late -cell_delay 1.0 $phy_cells

# clock crossings, bounded as in the top's constraints
foreach clock [concat [get_clocks apb_clk] $die_clocks] {
    set bound [expr {min([get_property $clock period], 1000)}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks core_clk] -to $clock
    set_max_delay -ignore_clock_latency $bound -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
}

# The port clocks are asynchronous to each other, so a die PHY pin wired to another port's slice is left
# unconstrained.
set groups {}
foreach clock $die_clocks {
    lappend groups -group $clock
}
set_clock_groups -asynchronous {*}$groups

# The die PHY's reset and ready/busy outputs are asynchronous and reach only synchronizers. They start
# unclocked at the PHY pin and are bounded like the top's asynchronous inputs.
set asynchronous [get_pins {u_die_phy*/dp_rst_n u_die_phy*/dp_rb_n*}]
set_input_delay 0 $asynchronous
set_max_delay -ignore_clock_latency 500 -through $asynchronous
set_false_path -hold -through $asynchronous

# as in the top's constraints, a port reset's assertion reaches the front end's registers through the
# synchronizer in its station within two core periods
set_max_delay -ignore_clock_latency 2000 -through [get_pins u_die_phy*/dp_rst_n] -to [get_clocks core_clk]

# The host PHY is clocked from the chip's balanced network, at the mean arrival of the block's core_clk
# registers. The mean is taken midway between early and late arrival over the top's own rising-edge
# registers, since the partitions' registers are inside their views, and host_clk gets it as source latency.
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {fbc_port die_phy host_phy}} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
}
if {!$count} {
    error "no core_clk register of the top is reached by its clock"
}
set mean [expr {$sum / $count}]
puts [format "core_clk: mean arrival %.1f ps at %d registers of the top, host PHY clocked there" $mean $count]
set_clock_latency -source $mean [get_ports host_clk]

# every PHY clock pin must see its clock, and each partition's dp_clk pin one die PHY's
proc clock_names {pin} {
    lmap clock [get_property $pin clocks] { get_name $clock }
}
for {set p 0} {$p < $port_count} {incr p} {
    foreach pin [list u_die_phy$p/$die_clock u_die_phy$p/dp_clk] {
        if {[clock_names [get_pins $pin]] ne "dp_clk$p"} {
            fail "$pin does not see dp_clk$p alone"
        }
    }
}
set partition_clocks {}
foreach cell [get_cells -filter "ref_name == fbc_port" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == dp_clk"]
    set names [clock_names $pin]
    if {[llength $names] != 1 || ![string match dp_clk* $names]} {
        fail "[get_full_name $pin] sees [expr {[llength $names] ? [join $names] : "no clock"}]"
    }
    lappend partition_clocks {*}$names
}
if {[llength [lsort -unique $partition_clocks]] != $port_count} {
    fail "the partitions' dp_clk pins see [llength [lsort -unique $partition_clocks]] die PHY clocks, not $port_count"
}
if {[clock_names [get_pins u_host_phy/$host_clock]] ne "core_clk"} {
    fail "u_host_phy/$host_clock does not see core_clk alone"
}

# Worst slack over the data pins of each PHY kind, launching (PHY outputs) and capturing (PHY inputs). A pin
# without a finite slack is unconstrained. The asynchronous outputs have a max delay only.
set result [open $::env(RESULT) w]
foreach kind {die_phy host_phy} {
    set clocks [expr {$kind eq "die_phy" ? [list $die_clock dp_clk] : [list $host_clock]}]
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $kind" *]] {
        set name [get_property $pin lib_pin_name]
        if {$name in $clocks} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [regexp {_open(\[[0-9]+\])?$} [get_full_name $net]]} continue
        set group [expr {[get_property $pin direction] eq "output" ? "launch" : "capture"}]
        if {[regsub {\[\d+\]$} $name {}] in {dp_rst_n dp_rb_n}} {
            set group asynchronous
        }
        dict lappend pins $group $pin
    }
    dict for {group members} $pins {
        set worst(max) {}
        set worst(min) {}
        foreach pin $members {
            foreach side [expr {$group eq "asynchronous" ? {max} : {max min}}] {
                set slack [get_property $pin slack_$side]
                if {![finite $slack]} {
                    fail "$kind pin [get_full_name $pin] unconstrained for [expr {$side eq "max" ? "setup" : "hold"}] at $corner"
                } elseif {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
                    set worst($side) [list $slack [get_full_name $pin]]
                }
            }
        }
        lassign $worst(max) setup setup_pin
        lassign $worst(min) hold hold_pin
        puts $result [list $corner $kind $group [llength $members] $setup $setup_pin $hold $hold_pin]
        puts [format "%s %-8s %-12s %4d pins  setup %8s ps  hold %8s ps" $corner $kind $group [llength $members] \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
        foreach check {setup hold} slack [list $setup $hold] pin [list $setup_pin $hold_pin] {
            if {$slack eq ""} continue
            if {$slack < 0} {
                fail "$kind $check $corner: [format %.1f $slack] ps at $pin ($group)"
            }
            report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -through [get_pins $pin] \
                -format full_clock_expanded -fields {slew cap} -digits 1
        }
    }
}
close $result

if {$failures} {
    puts "phy timing $corner: $failures failures"
    exit 1
}
puts "phy timing $corner: pass"
