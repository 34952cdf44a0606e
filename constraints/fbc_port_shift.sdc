source /opt/signoff/sdc.tcl

# clocks: the tester drives every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name dp_clk -period 10000 [get_ports dp_clk]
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

# the SRAM macros have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# scan ports: chains 0 and 1 on dp_clk, 2 and 3 on core_clk, 30% of the period outside
set outside [at_mean_arrival dp_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3]}]

# scan_en is left free, so that the capture cycle after shift is timed too. The tester moves it within the same
# 30% of the test cycle, and it must settle at every scan flop and clock gate before the next edge of their clock.
set outside [at_mean_arrival dp_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$outside -min 0 [get_ports scan_en] -add_delay

# functional ports keep the tester's 30% so that no endpoint is left open
set die_inputs [get_ports -filter "direction == input" {dp_dq_samples* dp_dqs_samples*}]
set die_outputs [get_ports -filter "direction == output" dp_*]
set outside [at_mean_arrival dp_clk]
set_input_delay {*}$outside -max 3000 $die_inputs
set_input_delay {*}$outside -min 0 $die_inputs
set_output_delay {*}$outside -max 3000 $die_outputs
set_output_delay {*}$outside -min 0 $die_outputs
set spine_inputs [get_ports -filter "direction == input" sp_*]
set spine_outputs [get_ports -filter "direction == output" sp_*]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 3000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# The two clocks stay asynchronous in shift, since no chain mixes them. Functional crossings keep a bound, and so
# does scan_en from one clock to the other, since each flop's own clock times it with hold.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks dp_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks dp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dp_clk]
set_false_path -hold -from [get_clocks dp_clk] -to [get_clocks core_clk]

# Raw resets reach only reset synchronizers, and ready/busy only a two-flop synchronizer.
# They are bounded like crossings.
set async_inputs [get_ports {core_rst_n dp_rst_n dp_rb_n*}]
set_max_delay -ignore_clock_latency 5000 -from $async_inputs
set_false_path -hold -from $async_inputs
