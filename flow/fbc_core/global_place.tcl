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

# Synthesis merges the stations' OR chain into one gate per bit in the south region, which takes a copy of
# the read bus from every station down the spine and overfills the channel. Each such gate is built again as a
# chain of two-input gates, one in each station, so that one copy of the bus runs down the spine.
set chain_master [[ord::get_db] findMaster $chain_gate]
set chain_gates [dict create]
set rebuilt 0
set station_count [dict size $stations]
foreach inst [$block getInsts] {
    if {![string match AND${station_count}x* [[$inst getMaster] getName]]} continue
    set inputs [dict create]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set net [$input getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [regexp "^$station_pattern" [plain_name [$term getInst]] whole station]} {
                dict set inputs $station $net
            }
        }
    }
    if {[dict size $inputs] != $station_count} continue
    set output [[$inst findITerm Y] getNet]
    set name [plain_name $inst]
    odb::dbInst_destroy $inst
    set order [lsort -integer -decreasing [dict keys $inputs]]
    set carry [dict get $inputs [lindex $order 0]]
    foreach station [lrange $order 1 end] {
        set gate [odb::dbInst_create $block $chain_master ${name}_station_$station]
        if {$station == [lindex $order end]} {
            set next $output
        } else {
            set next [odb::dbNet_create $block ${name}_station_${station}_net]
        }
        [$gate findITerm A] connect $carry
        [$gate findITerm B] connect [dict get $inputs $station]
        [$gate findITerm Y] connect $next
        dict lappend chain_gates $station $gate
        set carry $next
    }
    incr rebuilt
}
puts "station chains: $rebuilt gates built again as chains"

dict for {station registers} $stations {
    set bottom [lindex $bottoms $station]
    lassign [lsort -integer -index 0 [dict get $pairs $bottom]] west east
    set height [expr {[lindex $west 2] - $bottom}]
    set lower [expr {$bottom + round((1 - $station_share) / 2 * $height)}]
    set box [list [expr {[lindex $west 1] + round($halo_x * $dbu)}] $lower \
        [expr {[lindex $east 0] - round($halo_x * $dbu)}] [expr {$lower + round($station_share * $height)}]]
    set chain [expr {[dict exists $chain_gates $station] ? [dict get $chain_gates $station] : {}}]
    fence station_$station $box [concat $registers [gate_cone $registers] $chain]
}

# A gate whose inputs all come from one station's cells joins that station, as the inverters that give the
# partitions the true output of a station register do. So does a gate whose loads all lie in one station: synthesis
# merges a partition's sp_reg_ack with the station's reset into one gate, which would otherwise stand in the
# south region beside the reset synchronizer, and the acknowledge would run down the spine and back.
proc group_name {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "none" : [$group getName]}
}
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![is_gate $inst]} continue
        set sources {}
        set loads {}
        foreach term [$inst getITerms] {
            if {[$term getNet] eq "NULL"} continue
            set source none
            foreach other [[$term getNet] getITerms] {
                if {[$term isInputSignal] && [$other isOutputSignal]} {
                    set source [group_name [$other getInst]]
                } elseif {[$term isOutputSignal] && [$other isInputSignal]} {
                    lappend loads [group_name [$other getInst]]
                }
            }
            if {[$term isInputSignal]} {
                lappend sources $source
            } elseif {[$term isOutputSignal] && [llength [[$term getNet] getBTerms]]} {
                lappend loads none
            }
        }
        foreach groups [list $sources $loads] {
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && [string match station_* $groups]} {
                [$block findGroup $groups] addInst $inst
                incr joined
                break
            }
        }
    }
}

# South region: front end, ZQ, register block and reset synchronizers, and every other cell that no station
# took, the gates behind the south registers and the port buffers among them. The placer keeps cells of no
# group out of a fence, and would push these into the channels between the partitions.
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [expr {[lindex $bottoms 0] - round($halo_y * $dbu)}]]
set south_cells [lmap inst [$block getInsts] {
    expr {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"
          && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
fence south $box $south_cells

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage_timing
save_stage
