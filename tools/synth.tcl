set top $::env(DESIGN_TOP)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# libraries: standard cells first, since the first file sets the units
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# cells kept out of the netlist
# DFFHQx4 and the other flops without a scan twin are barred so that every flop maps to DFFHQN and can become SDFH.
# Scan flops are put in by the layout flow, and clock gates come only from the RTL's own wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written: no merging of equal or constant registers, no stored complements
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a hardened partition stays an instance at the top
set options {}
if {[info exists ::env(BLACKBOXES)]} {
    foreach box $::env(BLACKBOXES) {
        lappend options -blackbox $box
    }
}
# a derivative's port count and other macros of the RTL
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend options -define $define
    }
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/1_synth.v
