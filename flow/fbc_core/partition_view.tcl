set_thread_count $::env(THREADS)
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)

# one corner per session, so that each view keeps its own clock-to-output
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(PARTITION_DB)

# The constraints are a copy without set_driving_cell, which would otherwise be counted into every arc of the view.
set ::scan_enable_free 1
read_sdc $::env(VIEW_SDC)
read_sdc flow/fbc_core/partition_view.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name fbc_port_$corner -cell_name fbc_port $view_dir/fbc_port_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/fbc_port.lef
}

# With the clocks still ideal before the tree, no arc needs this.
source flow/latency_free_arcs.tcl
write_latency_free_arcs $view_dir/fbc_port_$corner.lib fbc_port_$corner fbc_port
