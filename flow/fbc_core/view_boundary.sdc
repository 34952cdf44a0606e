# While the partitions are timed by their views, the asynchronous inputs that reach only partition pins end at the
# views' checks, which count as unconstrained unless the port has a clock. The layout flow adds one for each of these
# ports here, and the top's own bound on them still applies. Sign-off does not read this file.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports {core_rst_n dp_rst_n* dp_rb_n*}]

# scan_en moves only in shift, where every clock runs at 10 ns, but the bounds on crossings into apb_clk and the
# die clocks would hold its buffer tree to one core cycle in the layout flow.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
