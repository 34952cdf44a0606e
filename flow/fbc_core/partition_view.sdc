# The asynchronous inputs reach only synchronizers and carry no input delay in the partition's constraints,
# so its view would have no check at their pins and the top would count them as unconstrained endpoints.
# Each is given both clocks here, for the view alone, so that the top's bound on these ports ends at a check.
set async_inputs [get_ports {core_rst_n dp_rst_n dp_rb_n*}]
set_input_delay 0 -clock [get_clocks core_clk] $async_inputs
set_input_delay 0 -clock [get_clocks dp_clk] -add_delay $async_inputs
