source constraints/fbc_port_shift.sdc

# scan_en held at 1 by case analysis, as in a shift mode that leaves the capture cycle out
set_case_analysis 1 [get_ports scan_en]
