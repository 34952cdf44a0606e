source flow/setup.tcl

# slow and fast corners, the SRAMs' own view in both
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the SRAMs a tree of their own that arrives well ahead of the registers,
# which costs hold buffers on every macro input. Their clock pins are taken off the root nets here
# and hung on the register tree once it stands.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[[$term getMTerm] getName] ni $sram_clock_pins || $net eq "NULL"} continue
        lappend detached $term [$net getName]
        $term disconnect
    }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_slew_aim -max_sink_slew $clock_slew_limit -max_skew $clock_skew_limit

# leaf nets of a tree: nets below the root that drive anything other than tree buffers
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set below {}
        set other_loads 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[$master getName] in $::clock_buffers} {
                lappend below [[[$term getInst] findITerm Y] getNet]
            } else {
                incr other_loads
            }
        }
        if {$other_loads} {
            lappend leaves $net
        }
        lappend pending {*}$below
    }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# each SRAM clock pin gets a buffer of its own beside it, in parallel with the nearest leaf buffer
set count 0
foreach {term root_name} $detached {
    set root [$block findNet $root_name]
    lassign [$term getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf [leaf_nets $root] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} continue
        # a leaf driven by the root buffer would hang the SRAM's buffer on the clock pin's own wire
        if {[[[$driver getInst] findITerm A] getNet] eq $root} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    set leaf_buffer [[lindex $best 1] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name sram_clock_[incr count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $term connect $net
    set macro_box [[$term getInst] getBBox]
    set x [expr {$pin_x - 3 * $dbu}]
    if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {$pin_x + 3 * $dbu}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "sram clock: [[$term getInst] getName]/[[$term getMTerm] getName] beside [$leaf_buffer getName]"
}
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree: with the tree built, the constraints name a reference register.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# hold delay at the sample pins
# The die PHY launches the samples at the dp_clk edge at the pin, and the sample registers are clocked a whole
# insertion delay later. Delay cells behind each sample port's buffer, placed beside it, make up that hold time.
# Each round puts one more cell behind every port that is still short of the margin at some corner. A net must
# not share its driver's name, or a parasitics reader takes the net's nodes for pins of the cell.
set delay_master [[ord::get_db] findMaster $pin_hold_cell]
set delay_cells {}
for {set round 1} {$round <= $pin_hold_stages} {incr round} {
    set short [lmap port [get_ports $pin_hold_ports] {
        expr {[get_property $port slack_min] < $pin_hold_margin ? [get_full_name $port] : [continue]}
    }]
    if {![llength $short]} break
    foreach name $short {
        set port_terms [[[$block findBTerm $name] getNet] getITerms]
        if {[llength $port_terms] != 1} {
            error "sample port $name drives [llength $port_terms] pins, not one port buffer"
        }
        set port_buffer [[lindex $port_terms 0] getInst]
        set buffered [[$port_buffer findITerm Y] getNet]
        set label [string map {[ _ ] {}} $name]_hold_$round
        set cell [odb::dbInst_create $block $delay_master $label]
        set net [odb::dbNet_create $block ${label}_net]
        foreach term [$buffered getITerms] {
            if {[$term isInputSignal]} {
                $term disconnect
                $term connect $net
            }
        }
        [$cell findITerm A] connect $buffered
        [$cell findITerm Y] connect $net
        set box [$port_buffer getBBox]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        lappend delay_cells $cell
    }
    estimate_parasitics -placement
}
foreach cell $delay_cells {
    $cell setDoNotTouch 1
}
set pin_slacks [lmap port [get_ports $pin_hold_ports] { get_property $port slack_min }]
puts [format "sample pin hold: %d delay cells in %d rounds, worst hold slack %.1f ps" [llength $delay_cells] [expr {$round - 1}] \
    [tcl::mathfunc::min {*}$pin_slacks]]

repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies

# Input ports without a load (sp_reg_wdata[31:28] is unused) become unconstrained endpoints once the
# input delays take a reference pin. They are listed, and only other endpoints stop the flow.
set file $build_dir/reports/$::env(STAGE)_unconstrained.txt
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

estimate_parasitics -placement
report_stage_timing
foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene
}

# registers on port paths against the mean clock arrival of all registers of their clock
set port_cells [concat \
    [get_fanout -from [get_ports {dp_dq_samples* dp_dqs_samples* sp_* scan_in*} -filter "direction == input"] \
        -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {dp_* sp_* scan_out*} -filter "direction == output"] -startpoints_only -only_cells]]
set port_names [lsort -unique [lmap cell $port_cells { get_full_name $cell }]]
foreach clock {core_clk dp_clk} {
    foreach scene {slow fast} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[string match *u_icg $cell] || [string match *u_macro $cell]} continue
            set text [text_of report_arrival -scene $scene -digits 3 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text whole early late]} {
                dict set arrivals $cell [expr {($early + $late) / 2.0}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set worst 0.0
        set worst_cell {}
        foreach cell $port_names {
            if {![dict exists $arrivals $cell]} continue
            set gap [expr {abs([dict get $arrivals $cell] - $mean)}]
            if {$gap > $worst} {
                set worst $gap
                set worst_cell $cell
            }
        }
        puts [format "port registers %s %s: mean arrival %.1f ps, worst %.1f ps off (%s), limit %s ps" \
            $clock $scene $mean $worst $worst_cell $port_register_spread]
    }
}

save_stage
