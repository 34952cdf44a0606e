source flow/setup.tcl
foreach script $route_scripts {
    source $script
}
set ::clock_tree_built 1
read_constraints

# The lower layers carry the cells' pins and rails, so global routing leaves more of them free for access.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

if {$::env(STAGE) eq "9_grt"} {
    global_route -congestion_report_file $build_dir/reports/9_grt_congestion.rpt -verbose
    estimate_parasitics -global_routing
    if {$grt_timing_before_repair} {
        foreach scene {slow fast} {
            report_scene_slack $scene " before repair"
        }
    }

    # repair on the global routes
    global_route -start_incremental
    if {$grt_repair_design} {
        repair_design
    }
    repair_timing -setup -skip_buffer_removal
    repair_timing -hold -hold_margin $grt_hold_margin
    set block [ord::get_db_block]
    foreach step $legalize_steps {
        $step
    }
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
foreach step $route_level_steps {
    $step
}
report_stage_timing
foreach scene {slow fast} {
    report_scene_slack $scene
}
