source flow/fbc_port/settings.tcl
set clock_slew_limit 20
