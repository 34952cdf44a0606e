foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set level [$block getName]
set misses 0
proc result {item passed detail} {
    puts [format "%-5s %s: %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::misses
    }
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

# SLVT share of the standard cells, physical-only cells excluded
set slvt_limit 0.32
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
result "$level SLVT share" [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d standard cells, limit %.0f%%)" [expr {100 * $share}] $slvt $cells [expr {100 * $slvt_limit}]]

# the partition's other targets are held by the floorplan check
if {$level ne "fbc_core"} {
    puts "[expr {$misses ? {FAIL} : {PASS}}]: $level, $misses targets missed"
    exit [expr {$misses ? 1 : 0}]
}

# routing layers of the top's settings
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
result "settings routing layer" [expr {[lsearch $layers $max_routing_layer] == 6}] \
    "$min_routing_layer to $max_routing_layer (target M7)"

# Channels run from each partition to its nearest neighbour or the die edge on the west, east and north, and to
# the partition below. The south region below the lowest pair holds logic and is not a channel.
set channel_limit 10.0
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "fbc_port" ? $inst : [continue]} }]
proc overlap {low_a high_a low_b high_b} {
    expr {$low_a < $high_b && $low_b < $high_a}
}
set widest_between 0.0
set widest_edge 0.0
set south_region {}
foreach partition $partitions {
    set box [$partition getBBox]
    set gaps [dict create \
        west [list [expr {[$box xMin] - [$die xMin]}] edge] east [list [expr {[$die xMax] - [$box xMax]}] edge] \
        north [list [expr {[$die yMax] - [$box yMax]}] edge] south [list [expr {[$box yMin] - [$die yMin]}] region]]
    foreach other $partitions {
        if {$other eq $partition} continue
        set other_box [$other getBBox]
        if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]} {
            if {[$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] < [lindex [dict get $gaps west] 0]} {
                dict set gaps west [list [expr {[$box xMin] - [$other_box xMax]}] between]
            }
            if {[$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] < [lindex [dict get $gaps east] 0]} {
                dict set gaps east [list [expr {[$other_box xMin] - [$box xMax]}] between]
            }
        }
        if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]} {
            if {[$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] < [lindex [dict get $gaps north] 0]} {
                dict set gaps north [list [expr {[$other_box yMin] - [$box yMax]}] between]
            }
            if {[$other_box yMax] <= [$box yMin] && [$box yMin] - [$other_box yMax] < [lindex [dict get $gaps south] 0]} {
                dict set gaps south [list [expr {[$box yMin] - [$other_box yMax]}] between]
            }
        }
    }
    dict for {side gap} $gaps {
        lassign $gap distance kind
        set distance [microns $distance]
        if {$kind eq "between" && $distance > $widest_between} {
            set widest_between $distance
            set widest_between_at "[$partition getName] $side"
        } elseif {$kind eq "edge" && $distance > $widest_edge} {
            set widest_edge $distance
            set widest_edge_at "[$partition getName] $side"
        } elseif {$kind eq "region"} {
            lappend south_region $distance
        }
    }
}
set port_count [llength [lmap bterm [$block getBTerms] { expr {[string match {dp_clk\[*\]} [$bterm getName]] ? 1 : [continue]} }]]
result "partitions" [expr {$port_count > 0 && [llength $partitions] == $port_count}] \
    "[llength $partitions] placed (target $port_count, one a die port clock)"
if {[llength $partitions]} {
    result "channel between partitions" [expr {$widest_between <= $channel_limit}] \
        [format "widest %.2f um at %s (limit %.0f um)" $widest_between $widest_between_at $channel_limit]
    result "channel to the die edge" [expr {$widest_edge <= $channel_limit}] \
        [format "widest %.2f um at %s (limit %.0f um)" $widest_edge $widest_edge_at $channel_limit]
    puts [format "      south region below the lowest pair: %.2f um deep" [tcl::mathfunc::max {*}$south_region]]
}

# host PHY and APB pins on the south edge, within the middle half of the die's width, centred on the spine
set west_edges {}
set east_edges {}
foreach partition $partitions {
    set box [$partition getBBox]
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
        lappend west_edges [$box xMax]
    } else {
        lappend east_edges [$box xMin]
    }
}
if {[llength $west_edges] && [llength $east_edges]} {
    set spine [expr {([tcl::mathfunc::max {*}$west_edges] + [tcl::mathfunc::min {*}$east_edges]) / 2.0}]
} else {
    set spine [expr {([$die xMin] + [$die xMax]) / 2.0}]
}
set band [expr {[$die dx] / 4.0}]
set south_pins 0
set strays {}
set pin_low [$die xMax]
set pin_high [$die xMin]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match host_* $name] && ![string match apb_* $name]} continue
    incr south_pins
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set pin_low [expr {min($pin_low, [$box xMin])}]
        set pin_high [expr {max($pin_high, [$box xMax])}]
        if {[$box yMin] != [$die yMin] || [$box xMin] < $spine - $band || [$box xMax] > $spine + $band} {
            lappend strays $name
        }
    }
}
result "host and APB pins" [expr {$south_pins > 0 && ![llength $strays]}] \
    [format "%d pins from x = %.1f to %.1f um, %d outside the south edge from %.1f to %.1f um %s" $south_pins \
        [microns $pin_low] [microns $pin_high] [llength $strays] [microns [expr {$spine - $band}]] \
        [microns [expr {$spine + $band}]] [lrange $strays 0 3]]

# die PHY pins of each port on the die edge beside its column
set widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(dp_\w+)\[([0-9]+)\]$} [$bterm getName] whole bus bit]} {
        dict set widths $bus [expr {max([dict exists $widths $bus] ? [dict get $widths $bus] : 0, $bit + 1)}]
    }
}
set dp_pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(dp_\w+)\[([0-9]+)\]$} [$bterm getName] whole bus bit]} continue
    incr dp_pins
    set port [expr {$bit / max(1, [dict get $widths $bus] / max(1, [llength $partitions]))}]
    set column [lindex $column_of_parity [expr {$port % 2}]]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {($column eq "west" && [$box xMin] != [$die xMin]) || ($column eq "east" && [$box xMax] != [$die xMax])} {
            lappend misplaced [$bterm getName]
        }
    }
}
result "die PHY pins" [expr {$dp_pins > 0 && ![llength $misplaced]}] \
    "[llength $misplaced] of $dp_pins off the die edge beside their port [lrange $misplaced 0 3]"

puts "[expr {$misses ? {FAIL} : {PASS}}]: $level, $misses targets missed"
exit [expr {$misses ? 1 : 0}]
