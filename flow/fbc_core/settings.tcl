# columns: pair k holds port 2k in the west column and port 2k+1 in the east column, pair 0 at the south
# The partition is drawn for the east column, so the west column is its mirror image about the y axis.
set column_of_parity {west east}
set orientation_of_column {west MY east R0}

# channels and margins, in microns, before they are put on the grids below
set spine_channel 10.0
set stack_channel 4.0
set edge_strip 4.0
set south_depth 20.0
set north_margin 2.0

# grids: the site in x, and in y the step that keeps the partition's M4 and M6 pins on the top's tracks
set site_width 0.054
set row_height 0.27
set pin_grid 0.192

# rows are cut this far from the partitions
set partition_halo {0.54 0.27}

# die PHY buffers in the edge strips
set port_buffer BUFx2_ASAP7_75t_R
set strip_buffer_ports dp_*

set strip_row_fill 0.7

# taps
set tap_distance 25

# south edge: pins west of the spine, at the spine and east of it, on alternating layers
set south_pins_west {apb_clk apb_rst_n apb_* zq_* scan_en scan_in* scan_out*}
set south_pins_centre {core_clk core_rst_n}
set south_pins_east {host_*}
set south_pin_layers {M5 M7}
set south_pin_pitch 0.192
set south_pin_clearance 0.1

# fences: each station in the middle of its pair's spine channel, the rest of the top in the south region
set station_pattern {g_station\[([0-9]+)\]\.u_station\.}
set station_share 0.95
set south_patterns {u_host_fe. u_zq. u_apb_regs. u_core_rst u_apb_rst}
set chain_gate AND2x2_ASAP7_75t_R

# power grid: the band along the spine kept free of M7 straps for the long spine wires, and the feed pitch on M9
set spine_band 30.0
set feed_pitch 40.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# The spine channel carries every top-level bus in 10 um, and the partitions leave only M7 above them, so the
# global router keeps its full track count on every layer.
set routing_layer_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# routing stages
# Repair on the global routes keeps to setup and hold. Hold buffers in the spine channel take the tracks that
# the spine needs, so hold is repaired here without the margin that the clock tree stage kept.
set route_scripts {flow/fbc_core/timing_report.tcl flow/fbc_core/regions.tcl flow/fbc_core/corners.tcl}
set grt_timing_before_repair 1
set grt_repair_design 0
set grt_hold_margin 0
set route_level_steps {check_timed_endpoints}

# final: the skew goes to the clock group report, and the partition's GDS is merged into its instances
set final_scripts {flow/fbc_core/timing_report.tcl flow/fbc_core/corners.tcl flow/fbc_core/clock_groups.tcl}
set final_level_steps {check_timed_endpoints find_clock_groups report_clock_groups}
set final_scene_skew 0
if {[info exists ::env(PORT_GDS)]} {
    set partition_lefs $::env(PORT_LEF)
    set partition_gds $::env(PORT_GDS)
}

# placement
set place_density 0.55

# detailed placement: repair buffers take the group of the fence they stand in before each legalization
set place_scripts {flow/fbc_core/timing_report.tcl flow/fbc_core/regions.tcl}
set place_routing_layers 0
set legalize_steps {settle_groups}
set place_level_steps {}

# scan: the top's own chains, chain 0 on core_clk and chain 1 on apb_clk
set scan_chain_clocks {core_clk apb_clk}

# clock trees: a core_clk trunk up the spine with a tap at each station, the rest built by the tree builder
set clock_slew_limit 60
set clock_slew_aim 48
set clock_skew_limit 20
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx6f_ASAP7_75t_L
set station_gate_cell ICGx4_ASAP7_75t_R
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_trim_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set min_clock_routing_layer M4

# timing repair after the tree
set hold_margin 20

# the partition's timing view is read with the cell libraries in every stage, the shared ones too
if {[info exists ::env(PORT_LIB)]} {
    read_liberty $::env(PORT_LIB)
}
