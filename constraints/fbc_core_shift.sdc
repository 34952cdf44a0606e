source /opt/signoff/sdc.tcl

# clocks: the tester drives every clock pin at 100 MHz
set port_count [llength [get_ports dp_clk*]]
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set p 0} {$p < $port_count} {incr p} {
    create_clock -name dp_clk$p -period 10000 [get_ports "dp_clk\[$p\]"]
}
set die_clocks [get_clocks dp_clk*]
set_clock_uncertainty -setup 50 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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

# scan: chain 0 on core_clk, chain 1 on apb_clk, then 4p+2 and 4p+3 on dp_clk p and 4p+4 and 4p+5 on core_clk
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1]}]
for {set p 0} {$p < $port_count} {incr p} {
    set outside [at_mean_arrival dp_clk$p]
    set chains [list "scan_in\[[expr {4*$p+2}]\]" "scan_in\[[expr {4*$p+3}]\]"]
    set_input_delay {*}$outside -max 3000 [get_ports $chains]
    set_input_delay {*}$outside -min 0 [get_ports $chains]
    set chains [list "scan_out\[[expr {4*$p+2}]\]" "scan_out\[[expr {4*$p+3}]\]"]
    set_output_delay {*}$outside -max 3000 [get_ports $chains]
    set_output_delay {*}$outside -min 0 [get_ports $chains]
    set outside [at_mean_arrival core_clk]
    set chains [list "scan_in\[[expr {4*$p+4}]\]" "scan_in\[[expr {4*$p+5}]\]"]
    set_input_delay {*}$outside -max 3000 [get_ports $chains]
    set_input_delay {*}$outside -min 0 [get_ports $chains]
    set chains [list "scan_out\[[expr {4*$p+4}]\]" "scan_out\[[expr {4*$p+5}]\]"]
    set_output_delay {*}$outside -max 3000 [get_ports $chains]
    set_output_delay {*}$outside -min 0 [get_ports $chains]
}

# scan_en is left free, so that the capture cycle after shift is timed too. The tester moves it within the same
# 30% of the test cycle, and it must settle at every scan flop and clock gate before the next edge of their clock.
# The top's own are on core_clk and apb_clk, and each partition times scan_en at its own.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$outside -min 0 [get_ports scan_en] -add_delay

# functional ports keep the tester's 30% so that no endpoint is left open
set outside [at_mean_arrival core_clk]
set host_inputs [get_ports -filter "direction == input" {host_* }]
set host_outputs [get_ports -filter "direction == output" {host_* zq_*}]
set_input_delay {*}$outside -max 3000 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 3000 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay {*}$outside -max 3000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 3000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
for {set p 0} {$p < $port_count} {incr p} {
    set outside [at_mean_arrival dp_clk$p]
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports -filter "direction == $direction" {dp_dq_samples* dp_dqs_samples* dp_ce_n* dp_ca_* dp_re_toggle* dp_dq_out* dp_dbi_out* dp_dqs_toggle* dp_dq_oe* dp_dqs_trim* dp_re_trim*}] {
            regexp {^(.*)\[([0-9]+)\]$} [get_full_name $port] whole bus index
            set width [expr {[llength [get_ports "$bus\[*\]"]] / $port_count}]
            if {$index / $width == $p} {
                lappend ports $port
            }
        }
        if {$direction eq "input"} {
            set_input_delay {*}$outside -max 3000 $ports
            set_input_delay {*}$outside -min 0 $ports
        } else {
            set_output_delay {*}$outside -max 3000 $ports
            set_output_delay {*}$outside -min 0 $ports
        }
    }
}

# The clocks stay asynchronous in shift, since no chain mixes them. Functional crossings keep a bound, and so
# does scan_en between core_clk and apb_clk, since each flop's own clock times it with hold.
foreach clock [concat [get_clocks apb_clk] $die_clocks] {
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to $clock
    set_max_delay -ignore_clock_latency 10000 -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
}

# Raw resets reach only reset synchronizers, and the comparator and ready/busy only two-flop synchronizers.
# They are bounded like crossings.
set async_inputs [get_ports {core_rst_n apb_rst_n dp_rst_n* dp_rb_n* zq_comp}]
set_max_delay -ignore_clock_latency 5000 -from $async_inputs
set_false_path -hold -from $async_inputs
