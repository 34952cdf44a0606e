# outline
# The growth is the routed cell area over the synthesized one (scan, clock tree, hold buffers, repair), as measured
# on the first full pass.
set utilization 0.52
set cell_growth 1.25
set depth_over_width 2.0
set core_margin {2.16 2.16 1.08 1.08}

# macros, taps and spares
set macro_halo 2.0
set outer_zone 30.0
set tap_distance 25
set spare_share 0.005

# Rows between a macro and the spine edge or the next macro are 14 um long or more, because shorter pieces get no taps.
set spine_strip 14.0
set channel 14.0

# pins and routing
set pin_layers {M4 M6}
set min_routing_layer M2
set max_routing_layer M6
set spine_edge left
set outer_edge right

# scan
set scan_chain_clocks {dp_clk dp_clk core_clk core_clk}

# detailed placement
set place_scripts {}
set place_routing_layers 1
set legalize_steps {}
set place_level_steps {global_connect check_supplies check_endpoints}

# clock tree
set clock_slew_limit 60
set clock_slew_aim 40
set clock_skew_limit 20
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set min_clock_routing_layer M4
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set port_register_spread 30

# timing repair after the tree
set hold_margin 20

# Hold delay at the die PHY's sample pins, counted from the clock edge at the pin. The margin covers the top's
# own clock and data paths to these pins, which are alike but not equal.
set pin_hold_ports {dp_dq_samples* dp_dqs_samples*}
set pin_hold_cell HB4xp67_ASAP7_75t_R
set pin_hold_margin 30
set pin_hold_stages 8

# routing
set routing_layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# routing stages: repair on the global routes keeps the hold margin of the clock tree stage
set route_scripts {flow/fbc_port/corners.tcl}
set grt_timing_before_repair 0
set grt_repair_design 1
set grt_hold_margin $hold_margin
set route_level_steps {}

# final
set final_scripts {flow/fbc_port/corners.tcl}
set final_level_steps {}
set final_scene_skew 1
set partition_lefs {}
set partition_gds {}
