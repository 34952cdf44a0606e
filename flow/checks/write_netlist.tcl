set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

# taps, fill and other cells without a signal pin stay out of the netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}}]
    if {![llength $signals] && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
