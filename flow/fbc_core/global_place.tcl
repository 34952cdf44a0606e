source flow/setup.tcl
read_constraints
source flow/fbc_core/timing_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a buffer at every other switching port; the die PHY ports have theirs in the edge strips,
# held in place, so the warnings for them are left out
suppress_message RSZ 84
suppress_message RSZ 85
set cells_before [llength [get_cells *]]
buffer_ports -buffer_cell $port_buffer
puts "port buffers: [expr {[llength [get_cells *]] - $cells_before}] added beside those in the edge strips"

# Fences are made here because the scan swap replaces the flops. Each station takes part of the spine channel
# beside its pair, since other cells may not enter a fence and the spine's repeaters need the rest.
source flow/fbc_core/regions.tcl
set pairs [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend pairs [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
lassign $partition_halo halo_x halo_y
set bottoms [lsort -integer [dict keys $pairs]]
set stations [dict create]
set south_registers {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp "^$station_pattern" $name whole station]} {
        dict lappend stations $station $inst
        continue
    }
    foreach pattern $south_patterns {
        if {[string first $pattern $name] == 0} {
            lappend south_registers $inst
            break
        }
    }
}
dict for {station registers} $stations {
    set bottom [lindex $bottoms $station]
    lassign [lsort -integer -index 0 [dict get $pairs $bottom]] west east
    set height [expr {[lindex $west 2] - $bottom}]
    set lower [expr {$bottom + round((1 - $station_share) / 2 * $height)}]
    set box [list [expr {[lindex $west 1] + round($halo_x * $dbu)}] $lower \
        [expr {[lindex $east 0] - round($halo_x * $dbu)}] [expr {$lower + round($station_share * $height)}]]
    fence station_$station $box [concat $registers [gate_cone $registers]]
}

# south region: front end, ZQ, register block and reset synchronizers with their gates
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [expr {[lindex $bottoms 0] - round($halo_y * $dbu)}]]
fence south $box [concat $south_registers [gate_cone $south_registers]]

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing
save_stage
