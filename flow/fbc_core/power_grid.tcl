source flow/setup.tcl
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}

# supplies of cells, taps, buffers and partitions
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis: take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the free areas between the partitions, from the placed partitions
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
set bottoms [lsort -real -unique [lmap box $partition_boxes { lindex $box 1 }]]
set tops [lsort -real -unique [lmap box $partition_boxes { lindex $box 3 }]]
set pair_pitch [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]

# rails on M1 and M2, M5 and M6 straps between the partitions, M7 over them outside the spine band,
# M8 and M9 over the whole die with the block's supply pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

source flow/fbc_core/straps.tcl
set straps [grid_straps]
dict with straps M5 {
    add_pdn_stripe -grid top -layer M5 -width $width -spacing $spacing -pitch $pitch -offset [lindex $offsets 0]
}

# The M6 pitch divides the pair pitch, so that a pair lies in every stacked channel.
set m6_width 0.288
set m6_spacing 0.096
set channel_centre [expr {([lindex $tops 0] + [lindex $bottoms 1]) / 2.0}]
set steps [expr {round($pair_pitch / 5.4)}]
set m6_pitch [format %.3f [expr {$pair_pitch / $steps}]]
set m6_first [expr {$channel_centre - $m6_width - $m6_spacing / 2.0}]
set m6_offset [format %.3f [expr {$m6_first - floor($m6_first / $m6_pitch) * $m6_pitch}]]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

dict with straps M7 {
    foreach offset $offsets {
        add_pdn_stripe -grid top -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset \
            -number_of_straps $count
    }
}

# M8 carries the partitions' current sideways to the fed M9 straps, so it is kept dense. A gap of 1.1 um
# clears the wide-metal spacing of 1 um.
set m8_width 1.9
set m8_pitch 6.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset 2.0

# M9 at half the feed pitch, so that every feed point lies on a strap. The straps are centred on the feed points.
set m9_width 3.6
set m9_pitch [expr {$feed_pitch / 2.0}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset 2.0

# Cuts between M6 and M7 and between M8 and M9 are spread out, because the default arrays break the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fbc_port -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# south pins must stand clear of the straps that run up from the edge on their layer
set edge_straps {}
foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box yMin] < 2 * $dbu} {
                lappend edge_straps [list [[$box getTechLayer] getName] [$box xMin] [$box xMax]]
            }
        }
    }
}
set shorts {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[$pin_box yMin] != 0} continue
            set layer [[$pin_box getTechLayer] getName]
            foreach strap $edge_straps {
                lassign $strap strap_layer low high
                if {$strap_layer eq $layer && $low < [$pin_box xMax] && [$pin_box xMin] < $high} {
                    lappend shorts [$bterm getName]
                }
            }
        }
    }
}
if {[llength $shorts]} {
    error "[llength $shorts] pins lie on a strap: [lrange $shorts 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
