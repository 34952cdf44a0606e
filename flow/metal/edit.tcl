source flow/setup.tcl

# slow and fast corners, the SRAMs' own view in both
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set ::clock_tree_built 1
read_constraints
file mkdir $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The new wires keep to M2 to M4, so that V4 and every mask above it stay as released. The nets that are routed
# again may use M4, which both inputs of the check enable's AND gate reach.
set metal_layers M2-M4

proc single {what list} {
    if {[llength $list] != 1} {
        error "[llength $list] matches for $what"
    }
    return [lindex $list 0]
}

proc register_output {pattern} {
    set inst [single $pattern [lmap inst [$::block getInsts] {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }]]
    return [[$inst findITerm QN] getNet]
}

proc inverted {net} {
    set term [single "inverter on [$net getName]" [lmap term [$net getITerms] {
        expr {[$term isInputSignal] && [string match INV* [[[$term getInst] getMaster] getName]] ? $term : [continue]}
    }]]
    return [[[$term getInst] findITerm Y] getNet]
}

proc center {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# the layers that a net's wires use
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

# the layers above M4 that a net's wires use, which the edit must not change
proc held_layers {net} {
    lmap layer [wire_layers $net] {expr {$layer in {M1 M2 M3 M4} ? [continue] : $layer}}
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# The check enable of the eight lanes is one AND of prbs_check and valid_2, each inverted from its register's QN.
# train_2 has only its QN, which is the inverted flag that the new term needs.
set train_n [register_output {u_port_dp.u_deskew.train_2$*}]
set prbs [inverted [register_output {u_port_dp.u_regs.dsk_prbs_check$*}]]
set valid [inverted [register_output {u_port_dp.u_deskew.valid_2$*}]]
set and_gate [single "AND of prbs_check and valid_2" [lmap term [$prbs getITerms] {
    set inst [$term getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} continue
    set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
    expr {[[$inst findITerm $other] getNet] eq $valid ? $inst : [continue]}
}]]

# The spare goes in front of one AND input, prbs_check's or else valid_2's, since AND(prbs_check, valid_2 and
# not train_2) is the same term. The input's net is routed again, so it must keep below the held layers.
set input {}
foreach candidate [list $prbs $valid] {
    if {![llength [held_layers $candidate]]} {
        set input $candidate
        break
    }
}
if {$input eq ""} {
    error "both AND inputs, [$prbs getName] and [$valid getName], reach held layers"
}
set gate [single "AND pin on [$input getName]" [lmap term [$and_gate getITerms] {
    expr {[$term getNet] eq $input && [$term isInputSignal] ? $term : [continue]}
}]]
set gate_inst [$gate getInst]
set input_label [expr {$input eq $prbs ? "prbs_check" : "valid_2"}]
puts "metal: check enable [[[$gate_inst findITerm Y] getNet] getName] from [$gate_inst getName] ([[$gate_inst getMaster] getName]),\
    spare in front of its $input_label input [$input getName]"

# An unused majority spare, with its third input left on the cluster's tie net, is the AND of that input and
# the inverted train_2. The nearest is taken first, and METAL_SPARE_RANK picks a farther one where the router
# cannot make the edit cleanly with the nearest.
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match MAJx* [[$inst getMaster] getName]]} continue
    set unused 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![string match spare_*_low [[$term getNet] getName]]} {
            set unused 0
        }
    }
    if {!$unused || ![$inst isDoNotTouch]} continue
    # the tie net's wires are routed again, so a spare whose tie net reaches a held layer is passed over
    if {[llength [held_layers [[$inst findITerm C] getNet]]]} continue
    lappend spares [list [distance [center [$inst findITerm Y]] [center $gate]] [$inst getName] $inst]
}
set spare_rank [expr {[info exists ::env(METAL_SPARE_RANK)] ? $::env(METAL_SPARE_RANK) : 0}]
if {$spare_rank >= [llength $spares]} {
    error "no unused majority spare of rank $spare_rank"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 $spares]] $spare_rank] best - spare
set tie [[$spare findITerm C] getNet]
puts "metal: spare [$spare getName] ([[$spare getMaster] getName]) at [microns [[$spare getBBox] xMin]]\
    [microns [[$spare getBBox] yMin]], [microns $best] um from [$gate_inst getName], spare $spare_rank by distance"

# The train_2 net keeps all its wires and gains a branch to the spare from one of its load pins, the nearest
# first. METAL_ANCHOR_RANK picks a farther one where the router cannot end the branch cleanly on the nearest.
set loads {}
foreach term [$train_n getITerms] {
    if {![$term isInputSignal]} continue
    lappend loads [list [distance [center $term] [center [$spare findITerm B]]] [[$term getInst] getName] $term]
}
set anchor_rank [expr {[info exists ::env(METAL_ANCHOR_RANK)] ? $::env(METAL_ANCHOR_RANK) : 0}]
if {$anchor_rank >= [llength $loads]} {
    error "no load pin of rank $anchor_rank on [$train_n getName]"
}
lassign [lindex [lsort -index 0 -integer [lsort -index 1 $loads]] $anchor_rank] best - anchor
puts "metal: branch of [$train_n getName] from [[$anchor getInst] getName]/[[$anchor getMTerm] getName],\
    [microns $best] um from the spare, load pin $anchor_rank by distance"

# Every other net must keep its wires, since the router may move a neighbour's wire onto a held layer to make
# room: a summary of each wire is taken here and compared once the edit is routed.
proc wire_summary {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    list [$wire count] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set kept_wires [dict create]
foreach net [$block getNets] {
    dict set kept_wires [$net getName] [wire_summary $net]
}

global_route -start_incremental

# the spare between the chosen input and the AND gate
$spare setDoNotTouch 0
set enable [odb::dbNet_create $block deskew_check_enable]
foreach pin {A B} {
    [$spare findITerm $pin] disconnect
}
[$spare findITerm A] connect $input
$gate disconnect
$gate connect $enable
[$spare findITerm Y] connect $enable
foreach net [list $input $tie] {
    odb::dbWire_destroy [$net getWire]
}

# The branch is routed as a net of its own between the anchor and the spare, while the train_2 net's pins are
# let go and its wires are held aside, so that the router neither moves them nor joins the branch to them on
# the upper layers. The branch is then appended to those wires.
set held_wire [$train_n getWire]
$held_wire detach
set train_terms [$train_n getITerms]
foreach term $train_terms {
    $term disconnect
}
set branch [odb::dbNet_create $block deskew_train_branch]
$anchor connect $branch
[$spare findITerm B] connect $branch

set_net_routing -layers $metal_layers [get_nets [list [$input getName] [$tie getName] [$enable getName] [$branch getName]]]
global_route -end_incremental -congestion_report_file $build_dir/reports/10_route_congestion.rpt
detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1

set branch_wire [$branch getWire]
foreach term [$branch getITerms] {
    $term disconnect
}
foreach term $train_terms {
    $term connect $train_n
}
[$spare findITerm B] connect $train_n
$held_wire attach $train_n
$held_wire append $branch_wire
odb::dbNet_destroy $branch
$spare setDoNotTouch 1
set out [open $build_dir/reports/spares.txt w]
puts $out "[$spare getName]=AND of $input_label and the inverted train_2, third input on [$tie getName]"
close $out

# The branch ends on the anchor's access point, where the held wires have their own via: the router takes the
# second one away. Nothing may be left for it then.
set left [finish_route]
if {$left} {
    error "$left routing markers left after the branch was joined"
}
set edited [list [$input getName] [$tie getName] [$enable getName] [$train_n getName]]
set moved {}
dict for {name summary} $kept_wires {
    if {$name in $edited} continue
    if {[wire_summary [$block findNet $name]] ne $summary} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "the router moved the wires of other nets: $moved"
}
detailed_route -check_only -output_drc $build_dir/reports/10_route_check.rpt
if {[file size $build_dir/reports/10_route_check.rpt]} {
    error "the router's check finds violations, see $build_dir/reports/10_route_check.rpt"
}
set faults [check_wiring -verbose]
if {$faults} {
    error "$faults wiring faults"
}
check_placement
global_connect
check_supplies
set antenna_violations [check_antennas -report_file $build_dir/reports/$::env(STAGE)_antenna.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations"
}
# the scan chains, traced through the edited netlist
source flow/eco/edit.tcl
eco_trace_chains $build_dir/reports/scan_chains.txt $scan_chain_clocks
set changed_nets [list [$input getName] [$tie getName] [$enable getName] [$train_n getName]]
set out [open $build_dir/reports/nets.txt w]
puts $out [join $changed_nets \n]
close $out
puts "metal: nets with new wires: $changed_nets"

# The database is saved ahead of extraction, which drops the router's patches.
save_stage
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing

# the changed path: through the spare into the lanes' error totals, and from its inputs
set out [open $build_dir/reports/metal_paths.txt w]
foreach scene {slow fast} {
    foreach delay {max min} {
        puts $out [text_of report_checks -path_delay $delay -through [$enable getName] -scenes $scene \
            -format full_clock_expanded -fields {slew cap input_pins}]
    }
}
close $out
foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts [format "metal path %s: setup %.1f ps, hold %.1f ps" $scene \
        [get_property [lindex [find_timing_paths -path_delay max -through [$enable getName] -scenes $scene] 0] slack] \
        [get_property [lindex [find_timing_paths -path_delay min -through [$enable getName] -scenes $scene] 0] slack]]
}
