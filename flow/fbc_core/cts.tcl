source flow/setup.tcl
source flow/fbc_core/timing_report.tcl
source flow/fbc_core/regions.tcl
source flow/fbc_core/clock_groups.tcl
source flow/fbc_core/corners.tcl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc clock_buffer {master name x y input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc move_loads {terms net} {
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
}

# core_clk loads: the partitions' pins by pair (pair 0 lowest), each station's registers and gate, the south region
set root_net [$block findNet core_clk]
set partition_terms {}
set station_terms [dict create]
set south_terms {}
foreach term [$root_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend partition_terms $term
    } elseif {[regexp "^$station_pattern" [plain_name $inst] whole station]} {
        dict lappend station_terms $station $term
    } else {
        lappend south_terms $term
    }
}
set pair_rows [lsort -integer -unique [lmap term $partition_terms { [[$term getInst] getBBox] yMin }]]
set pair_terms [dict create]
foreach term $partition_terms {
    dict lappend pair_terms [lsearch $pair_rows [[[$term getInst] getBBox] yMin]] $term
}

# trunk: root at the pin, one buffer level with each pair's partition pins, in the spine channel
# A net must not share a buffer's name, or a parasitics reader takes the net's nodes for pins of the buffer.
set pin_box [[lindex [$root_net getBTerms] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {round(2 * $row_height * $dbu)}]
set trunk_net [clock_net clock_trunk_0]
set root [clock_buffer $clock_root_buffer clock_root $root_x $root_y $root_net $trunk_net]
set tap_x [dict create]
set tap_y [dict create]
foreach pair [lsort -integer [dict keys $pair_terms]] {
    set xs {}
    set ys {}
    foreach term [dict get $pair_terms $pair] {
        lassign [$term getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    dict set tap_x $pair [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    dict set tap_y $pair [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set node_net [clock_net clock_trunk_[expr {$pair + 1}]]
    clock_buffer $trunk_buffer clock_trunk_buffer_$pair [dict get $tap_x $pair] [dict get $tap_y $pair] $trunk_net $node_net
    set trunk_net $node_net

    # tap of the pair's partitions
    set pair_net [clock_net clock_pair_$pair]
    set pair_tap [clock_buffer $tap_buffer clock_pair_tap_$pair [dict get $tap_x $pair] \
        [expr {[dict get $tap_y $pair] + $row_height * $dbu}] $node_net $pair_net]
    move_loads [dict get $pair_terms $pair] $pair_net
    dict set pair_taps $pair $pair_tap

    # Taps of the station registers and of the station's clock gates, whose trees the builder makes. The gates
    # have a tap of their own, so that the registers behind them can be delayed apart from the others.
    set gate_terms {}
    set register_terms {}
    foreach term [dict get $station_terms $pair] {
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
            lappend gate_terms $term
        } else {
            lappend register_terms $term
        }
    }
    set station_net [clock_net clock_station_$pair]
    set station_tap [clock_buffer $tap_buffer clock_station_tap_$pair [dict get $tap_x $pair] \
        [expr {[dict get $tap_y $pair] - $row_height * $dbu}] $node_net $station_net]
    move_loads $register_terms $station_net
    dict set group_taps station_$pair $station_tap
    if {[llength $gate_terms]} {
        set gate_net [clock_net clock_gate_$pair]
        set gate_tap [clock_buffer $tap_buffer clock_gate_tap_$pair [dict get $tap_x $pair] \
            [expr {[dict get $tap_y $pair] - 2 * $row_height * $dbu}] $node_net $gate_net]
        move_loads $gate_terms $gate_net
        dict set group_taps gate_$pair $gate_tap
    }
}

# south region from the root
set south_net [clock_net clock_south]
set south_tap [clock_buffer $tap_buffer clock_south_tap [expr {$root_x + 2 * $dbu}] $root_y \
    [[$root findITerm Y] getNet] $south_net]
move_loads $south_terms $south_net
dict set group_taps south $south_tap

# The tree builder makes the trees below the taps, behind the station gates and of apb_clk. Every other net of
# the trunk is kept as drawn. The station gates are upsized first, because synthesis gives them the weakest
# size, which cannot drive the wire to the root of their tree within the slew limit.
set tree_nets [list clock_south apb_clk]
foreach pair [dict keys $pair_terms] {
    lappend tree_nets clock_station_$pair
    foreach term [dict get $station_terms $pair] {
        set gate [$term getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            $gate swapMaster [$db findMaster $station_gate_cell]
            lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
        }
    }
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_slew_aim -max_sink_slew $clock_slew_limit -max_skew $clock_skew_limit
settle_groups
detailed_placement
estimate_parasitics -placement
find_clock_groups

# Delay buffers go ahead of a tap, one at a time, until its group arrives within half a buffer of the target.
set delay_count 0
proc delay_group {group tap target} {
    set arrival [group_arrival $group slow]
    set start $arrival
    set count 0
    set step 15.0
    lassign [$tap getLocation] x y
    while {$target - $arrival > $step / 2} {
        set name clock_delay_[incr ::delay_count]
        set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins [$tap getName]/A] \
            -buffer_name $name -net_name ${name}_net \
            -location [list [expr {($x - $::dbu) / double($::dbu)}] [expr {$y / double($::dbu)}]]]
        incr count
        estimate_parasitics -placement
        set later [group_arrival $group slow]
        set step [expr {max($later - $arrival, 1.0)}]
        set arrival $later
        set last [$::block findInst [get_full_name $buffer]]
    }

    # the last delay buffer takes the size that comes nearest the target
    if {$count} {
        set best [list [expr {abs($target - $arrival)}] [[$last getMaster] getName]]
        foreach master $::clock_trim_buffers {
            $last swapMaster [$::db findMaster $master]
            estimate_parasitics -placement
            set gap [expr {abs($target - [group_arrival $group slow])}]
            if {$gap < [lindex $best 0]} {
                set best [list $gap $master]
            }
        }
        $last swapMaster [$::db findMaster [lindex $best 1]]
        estimate_parasitics -placement
        set arrival [group_arrival $group slow]
    }
    puts [format "clock tap %s: mean arrival %.1f ps, %d delay buffers to %.1f ps, target %.1f ps" \
        $group $start $count $arrival $target]
}

# Every pair is delayed to the latest group, the far pair or a station's own tree, and then stations and the
# south region to the partitions' mean.
set target [tcl::mathfunc::max {*}[lmap group [concat [lmap pair [dict keys $pair_terms] { list pair_$pair }] \
    [dict keys $group_taps]] { group_arrival $group slow }]]
foreach pair [dict keys $pair_terms] {
    delay_group pair_$pair [dict get $pair_taps $pair] $target
}
set target [mean [lmap pair [dict keys $pair_terms] { group_arrival pair_$pair slow }]]
dict for {group tap} $group_taps {
    delay_group $group $tap $target
}
settle_groups
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets follow the tree: with the tree built, the constraints name a reference register.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
settle_groups
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supplies
check_timed_endpoints

estimate_parasitics -placement
report_stage_timing
foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

report_clock_groups
save_stage
