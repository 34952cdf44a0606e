# While the partitions are timed by their views, the asynchronous inputs that reach only partition pins end at the
# views' checks, which count as unconstrained unless the port has a clock. The layout flow adds one for each of these
# ports here, and the top's own bound on them still applies. Sign-off times the layout flat and does not read this file.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports {core_rst_n dp_rst_n* dp_rb_n*}]
