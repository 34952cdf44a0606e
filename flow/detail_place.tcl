source flow/setup.tcl
read_constraints
foreach script $place_scripts {
    source $script
}
if {$place_routing_layers} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
estimate_parasitics -placement

# Slew, load and fanout are repaired first, scan_en's buffer tree among them, then setup at the slow corner.
# Hold waits for the clock tree.
repair_design
repair_timing -setup

set block [ord::get_db_block]
foreach step $legalize_steps {
    $step
}
detailed_placement
optimize_mirroring
check_placement
foreach step $place_level_steps {
    $step
}

estimate_parasitics -placement
report_stage_timing
save_stage
write_def $build_dir/$::env(STAGE).def
