source flow/setup.tcl

# slow and fast corners, the SRAMs' own view in both
foreach lib $::env(FAST_LIBS) {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports

# The frozen database is routed and filled. Its fill comes out so that the new cells find sites,
# and is laid again once the changed nets are routed.
remove_fillers
global_route -start_incremental

# functional patch: new cells and nets, the changed end points on their new cones, the old cones swept
source flow/eco/edit.tcl
source $::env(ECO_PATCH)
set removed [eco_sweep $build_dir/reports/eco_removed.txt]
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_used_spares] spares used, $removed cells removed"

# Every placed cell but the new ones is locked while these are legalized, so that no frozen cell moves.
set held {}
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $eco_new_cells} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect
check_supplies

# routes of the nets whose pins changed
set cleared [eco_clear_wires]
puts "eco: $cleared nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/10_route_congestion.rpt
detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement
check_supplies
eco_trace_chains $build_dir/reports/scan_chains.txt $scan_chain_clocks

set antenna_violations [check_antennas -report_file $build_dir/reports/$::env(STAGE)_antenna.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations"
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing

# worst paths into the registers that the patch re-sources
set patched_registers [get_cells [lsort -unique $eco_sinks]]
set out [open $build_dir/reports/eco_paths.txt w]
foreach scene {slow fast} {
    puts $out [text_of report_checks -path_delay max -to $patched_registers -scenes $scene -format end -group_path_count 5]
    puts $out [text_of report_checks -path_delay min -to $patched_registers -scenes $scene -format end -group_path_count 5]
}
close $out

foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
