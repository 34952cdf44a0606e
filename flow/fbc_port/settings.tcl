# outline
set utilization 0.52
set cell_growth 1.15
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
