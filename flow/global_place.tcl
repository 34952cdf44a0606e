source flow/setup.tcl
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a buffer at every switching port, as the electrical sign-off check asks
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density 0.60

global_connect
check_supplies
check_macros

estimate_parasitics -placement
report_stage_timing
save_stage
write_def $build_dir/$::env(STAGE).def
