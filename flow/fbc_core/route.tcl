source flow/setup.tcl
source flow/fbc_core/timing_report.tcl
source flow/fbc_core/regions.tcl
source flow/fbc_core/corners.tcl
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The lower layers carry the cells' pins and rails, so global routing leaves more of them free for access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$::env(STAGE) eq "9_grt"} {
    global_route -congestion_report_file $build_dir/reports/9_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    foreach scene {slow fast} {
        puts [format "timing %s %s before repair: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }

    # Repair on the global routes keeps to setup and hold. Hold buffers in the spine channel take the tracks that
    # the spine needs, so hold is repaired here without the margin that the clock tree stage kept.
    global_route -start_incremental
    repair_timing -setup -skip_buffer_removal
    repair_timing -hold
    settle_groups
    detailed_placement
    global_route -end_incremental -congestion_report_file $build_dir/reports/9_grt_congestion_repaired.rpt
    check_placement
    global_connect
    check_supplies
    estimate_parasitics -global_routing
} else {
    detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1

    # filler cells in every gap of the rows, taps kept
    filler_placement $filler_cells
    global_connect
    check_placement
    check_supplies
}

# The kit's LEF has no antenna rules, so the count is expected to stay at zero and no diode is inserted.
set antenna_violations [check_antennas -report_file $build_dir/reports/$::env(STAGE)_antenna.rpt]
if {$antenna_violations} {
    error "$antenna_violations antenna violations"
}

# The database is saved ahead of extraction, which drops the router's patches.
save_stage
if {$::env(STAGE) ne "9_grt"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
check_timed_endpoints
report_stage_timing
foreach scene {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $::env(STAGE) $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
