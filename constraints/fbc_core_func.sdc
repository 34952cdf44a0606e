source /opt/signoff/sdc.tcl

# clocks
set port_count [llength [get_ports dp_clk*]]
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set p 0} {$p < $port_count} {incr p} {
    create_clock -name dp_clk$p -period 1667 [get_ports "dp_clk\[$p\]"]
}
set die_clocks [get_clocks dp_clk*]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks apb_clk]
set_clock_uncertainty -setup 50 $die_clocks
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan off. The layout flow sets scan_enable_free instead, so that shift paths are repaired too.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # layout only: scan_en moves only in shift, which the shift constraints time at 10 ns, so the
    # flow gives its paths ten core cycles instead of repairing them for 1 GHz
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, and are seen only where the partitions are timed flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x28}]
if {[llength $sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $sram_cells
    set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# host PHY
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# ZQ codes and strobes leave from registers and are held for many cycles during a calibration.
set zq_outputs [get_ports -filter "direction == output" zq_*]
set_output_delay {*}$outside -max 500 $zq_outputs
set_output_delay {*}$outside -min 0 $zq_outputs

# APB3
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# die PHY: bit p*W to p*W+W-1 of each bus belongs to port p and its clock
set die_budget [expr {0.35 * 1667}]
foreach direction {input output} {
    set bits [dict create]
    set ports [get_ports -filter "direction == $direction" {dp_dq_samples* dp_dqs_samples* dp_ce_n* dp_ca_* dp_re_toggle* dp_dq_out* dp_dbi_out* dp_dqs_toggle* dp_dq_oe* dp_dqs_trim* dp_re_trim*}]
    foreach port $ports {
        regexp {^(.*)\[([0-9]+)\]$} [get_full_name $port] whole bus index
        dict lappend bits $bus $index
    }
    foreach port $ports {
        set name [get_full_name $port]
        regexp {^(.*)\[([0-9]+)\]$} $name whole bus index
        set width [expr {[llength [dict get $bits $bus]] / $port_count}]
        set owner [expr {$index / $width}]
        dict lappend by_port($direction) $owner $port
    }
}
# The PHY forwards dp_clk with the data, so these budgets count from the clock edge at the pin.
for {set p 0} {$p < $port_count} {incr p} {
    set inputs [dict get $by_port(input) $p]
    set outputs [dict get $by_port(output) $p]
    set_input_delay -clock dp_clk$p -max $die_budget $inputs
    set_input_delay -clock dp_clk$p -min 0 $inputs
    set_output_delay -clock dp_clk$p -max $die_budget $outputs
    set_output_delay -clock dp_clk$p -min 0 $outputs
}

# scan: chain 0 on core_clk, chain 1 on apb_clk, then 4p+2 and 4p+3 on dp_clk p and 4p+4 and 4p+5 on core_clk,
# 300 ps outside on every clock but apb_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]
for {set p 0} {$p < $port_count} {incr p} {
    set outside [at_mean_arrival dp_clk$p]
    set chains [list "scan_in\[[expr {4*$p+2}]\]" "scan_in\[[expr {4*$p+3}]\]"]
    set_input_delay {*}$outside -max 300 [get_ports $chains]
    set_input_delay {*}$outside -min 0 [get_ports $chains]
    set chains [list "scan_out\[[expr {4*$p+2}]\]" "scan_out\[[expr {4*$p+3}]\]"]
    set_output_delay {*}$outside -max 300 [get_ports $chains]
    set_output_delay {*}$outside -min 0 [get_ports $chains]
    set outside [at_mean_arrival core_clk]
    set chains [list "scan_in\[[expr {4*$p+4}]\]" "scan_in\[[expr {4*$p+5}]\]"]
    set_input_delay {*}$outside -max 300 [get_ports $chains]
    set_input_delay {*}$outside -min 0 [get_ports $chains]
    set chains [list "scan_out\[[expr {4*$p+4}]\]" "scan_out\[[expr {4*$p+5}]\]"]
    set_output_delay {*}$outside -max 300 [get_ports $chains]
    set_output_delay {*}$outside -min 0 [get_ports $chains]
}

# Clock crossings carry Gray pointers, synchronized bits and held handshake data.
# Each is bounded by the shorter period and has no hold check.
foreach clock [concat [get_clocks apb_clk] $die_clocks] {
    set bound [expr {min([get_property $clock period], 1000)}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks core_clk] -to $clock
    set_max_delay -ignore_clock_latency $bound -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
}

# Raw resets reach only reset synchronizers, and the comparator and ready/busy only two-flop synchronizers.
# They are bounded like crossings.
set async_inputs [get_ports {core_rst_n apb_rst_n dp_rst_n* dp_rb_n* zq_comp}]
set_max_delay -ignore_clock_latency 500 -from $async_inputs
set_false_path -hold -from $async_inputs

# A port reset is synchronized in its pair's station for the front end, whose registers at the spine's south
# end its assertion then reaches. That assertion is asynchronous and the release is synchronized, so the bound
# adds only to the reset's 10 ns minimum length: two core periods.
set_max_delay -ignore_clock_latency 2000 -from [get_ports dp_rst_n*] -to [get_clocks core_clk]
