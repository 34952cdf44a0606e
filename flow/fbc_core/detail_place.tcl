source flow/setup.tcl
read_constraints
source flow/fbc_core/timing_report.tcl
estimate_parasitics -placement

# slew, load and fanout first, scan_en's buffer tree among them, then setup at the slow corner;
# hold waits for the clock tree
repair_design
repair_timing -setup

set block [ord::get_db_block]
source flow/fbc_core/regions.tcl
settle_groups
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage_timing
save_stage
write_def $build_dir/$::env(STAGE).def
