set_thread_count $::env(THREADS)
set final_dir $::env(BUILD_DIR)/final
set corner $::env(CORNER)
read_db $final_dir/$::env(LEVEL).odb

# One corner a session, because with several loaded every view takes the slow clock-to-output.
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# The constraints lack set_driving_cell, which would otherwise be counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $final_dir/$::env(LEVEL).spef

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $final_dir/$::env(LEVEL)_$corner.lib
report_clock_latency
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$::env(LEVEL).lef
}

source flow/latency_free_arcs.tcl
write_latency_free_arcs $final_dir/$::env(LEVEL)_$corner.lib $::env(LEVEL)_$corner $::env(LEVEL)
