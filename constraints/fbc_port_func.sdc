source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name dp_clk -period 1667 [get_ports dp_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks dp_clk]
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

# the SRAM macros have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# die PHY: 35% of the port clock outside
# The PHY forwards dp_clk with the data, so its budgets count from the clock edge at the pin.
set die_inputs [get_ports -filter "direction == input" {dp_dq_samples* dp_dqs_samples*}]
set die_outputs [get_ports -filter "direction == output" dp_*]
set die_budget [expr {0.35 * 1667}]
set_input_delay -clock dp_clk -max $die_budget $die_inputs
set_input_delay -clock dp_clk -min 0 $die_inputs
set_output_delay -clock dp_clk -max $die_budget $die_outputs
set_output_delay -clock dp_clk -min 0 $die_outputs

# Spine ports are registered on both sides. The station's side takes 600 ps for its wire and setup, the partition 400 ps.
# The stations are clocked up to 21 ps after the mean at FF, so an output must hold 25 ps past the mean edge.
set spine_inputs [get_ports -filter "direction == input" sp_*]
set spine_outputs [get_ports -filter "direction == output" sp_*]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min -25 $spine_outputs

# scan: chains 0 and 1 on dp_clk, 2 and 3 on core_clk, 300 ps outside on either clock
set outside [at_mean_arrival dp_clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 300 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[2] scan_out[3]}]
set_input_delay {*}$outside -max 300 [get_ports scan_en] -add_delay
set_input_delay {*}$outside -min 0 [get_ports scan_en] -add_delay

# Clock crossings carry Gray pointers, synchronized bits and held handshake data.
# Each is bounded by the shorter period and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks dp_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks dp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dp_clk]
set_false_path -hold -from [get_clocks dp_clk] -to [get_clocks core_clk]

# Raw resets reach only reset synchronizers, and ready/busy only a two-flop synchronizer.
# They are bounded like crossings.
set async_inputs [get_ports {core_rst_n dp_rst_n dp_rb_n*}]
set_max_delay -ignore_clock_latency 500 -from $async_inputs
set_false_path -hold -from $async_inputs
