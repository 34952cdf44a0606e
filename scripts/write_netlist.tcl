foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# a bad case edits the layout before it is written
if {[info exists ::env(EDIT_SCRIPT)]} {
    source $::env(EDIT_SCRIPT)
}

# physical-only cells carry no logic and have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
