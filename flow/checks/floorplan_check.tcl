foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
source $::env(SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc result {item passed detail} {
    if {$passed} {
        puts "pass  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr ::misses
    }
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

# settings against the targets
# The placed layout still lacks the clock tree and hold buffers, which the outline's growth allows for, so its band
# lies lower than that of the final layout (known by its filler cells).
set utilization_bands {placed {0.47 0.53} final {0.50 0.54}}
result "settings utilization" [expr {abs($utilization - 0.52) < 1e-6}] "$utilization (target 0.52)"
result "settings outline aspect" [expr {abs($depth_over_width - 2.0) < 1e-6}] "$depth_over_width (target 2)"
result "settings macro halo" [expr {$macro_halo >= 2.0}] "$macro_halo um (target at least 2)"
result "settings pin layers" [expr {[lsort $pin_layers] eq {M4 M6}}] "$pin_layers (target M4 and M6)"
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
result "settings routing layer" [expr {[lsearch $layers $max_routing_layer] >= 0 && [lsearch $layers $max_routing_layer] <= 5}] \
    "$min_routing_layer to $max_routing_layer (target no layer above M6)"
result "settings scan chains" [expr {[llength $scan_chain_clocks] == 4 && [llength [lsearch -all $scan_chain_clocks dp_clk]] == 2 \
    && [llength [lsearch -all $scan_chain_clocks core_clk]] == 2}] "$scan_chain_clocks (target two on each clock)"

# outline and utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set core_depth [microns [$core dx]]
set core_width [microns [$core dy]]
set core_area [expr {$core_depth * $core_width}]
set used 0.0
set macros {}
set stage placed
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set stage final
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set share [expr {$core_area > 0 ? $used / $core_area : 0}]
lassign [dict get $utilization_bands $stage] utilization_low utilization_high
result "utilization" [expr {$share >= $utilization_low && $share <= $utilization_high}] \
    [format "%.1f%% of the %s layout (band %.0f to %.0f%%)" [expr {100 * $share}] $stage [expr {100 * $utilization_low}] \
        [expr {100 * $utilization_high}]]
result "outline aspect" [expr {$core_width > 0 && abs($core_depth / $core_width - 2.0) < 0.02}] \
    [format "core %.2f deep, %.2f wide" $core_depth $core_width]

# macros: inside the core, flush with the south or north edge, keep-out free of cells, pins facing logic
result "macro count" [expr {[llength $macros] == 4}] "[llength $macros] (target 4)"
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set flush [expr {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]}]
    result "macro edge $name" [expr {$inside && $flush}] [format "at %.3f %.3f, flush with the core edge" [microns [$box xMin]] [microns [$box yMin]]]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_dbu && [$cell xMin] < [$box xMax] + $halo_dbu \
            && [$cell yMax] > [$box yMin] - $halo_dbu && [$cell yMin] < [$box yMax] + $halo_dbu} {
            incr intruders
        }
    }
    result "macro keep-out $name" [expr {$intruders == 0}] "$intruders cells within $macro_halo um"
    # the signal pins lie on the master's left edge, so R0 faces west and MY faces east
    set orientation [$macro getOrient]
    set facing [dict get {R0 west MY east MX west R180 east} $orientation]
    set room [expr {$facing eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$other_box xMax])}]
        }
        if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
            set room [expr {min($room, [$other_box xMin] - [$box xMax])}]
        }
    }
    result "macro pins $name" [expr {[microns $room] >= 2 * $macro_halo + 8}] \
        [format "%s, pins face %s with %.1f um of logic room" $orientation $facing [microns $room]]
}

# pins: die PHY on the outer edge, spine and scan on the spine edge, on M4 and M6 only
set wrong_side {}
set wrong_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set edge [expr {[string match dp_* $name] ? $outer_edge : $spine_edge}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {$edge eq "left" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
            if {$x != 0} {
                lappend wrong_side $name
            }
            if {[[$box getTechLayer] getName] ni $pin_layers} {
                lappend wrong_layer $name
            }
        }
    }
}
result "pin side" [expr {$signal_pins > 0 && ![llength $wrong_side]}] \
    "[llength $wrong_side] of $signal_pins pins off their edge [lrange [lsort -unique $wrong_side] 0 4]"
result "pin layer" [expr {$signal_pins > 0 && ![llength $wrong_layer]}] "[llength $wrong_layer] pins off $pin_layers"

# supply: straps and pins on M6 at most, supply pins on M6
set highest 0
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set level [[$box getTechLayer] getRoutingLevel]
            set highest [expr {max($highest, $level)}]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            }
        }
    }
}
result "routing layer" [expr {$highest > 0 && $highest <= 6}] "supply grid reaches M$highest (target M6 at most)"
result "supply pins" [expr {[lsort -unique $supply_pin_layers] eq "M6"}] "on [lsort -unique $supply_pin_layers] (target M6)"

# scan chains: scan_in[i] through buffers, inverters and SI/QN links to scan_out[i]
proc next_link {net chain} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return end
            }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return $inst
            }
            if {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}
proc trace_clock {net clock} {
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            dict set ::clock_of [$inst getName] $clock
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            trace_clock [[$inst findITerm GCLK] getNet] $clock
        } elseif {[string match BUF* $master]} {
            trace_clock [[$inst findITerm Y] getNet] $clock
        }
    }
}
set clock_of [dict create]
foreach clock [lsort -unique $scan_chain_clocks] {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL"} {
        trace_clock [$bterm getNet] $clock
    }
}
set chain_flops {}
set lengths {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set count 0
    set last ""
    set link [expr {$bterm eq "NULL" ? {} : [next_link [$bterm getNet] $chain]}]
    while {$link ne "" && $link ne "end" && $count < 100000} {
        incr count
        set last [$link getName]
        lappend chain_flops $last
        set net [[$link findITerm QN] getNet]
        set link [expr {$net eq "NULL" ? {} : [next_link $net $chain]}]
    }
    set ended [expr {$link eq "end"}]
    lappend lengths $count
    set clock [lindex $scan_chain_clocks $chain]
    set strangers [llength [lmap name [lrange $chain_flops end-[expr {$count - 1}] end] {
        expr {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $clock ? [continue] : $name}
    }]]
    result "scan chain $chain clock" [expr {$count > 0 && $strangers == 0}] "$strangers flops not on $clock"
    result "scan chain $chain" [expr {$ended && $count > 0}] "$count flops, [expr {$ended ? {reaches} : {does not reach}}] scan_out\[$chain\]"
    result "scan chain $chain end" [expr {$last ne "" && ![regexp {\.stage1(\\?\[|\$)} $last]}] "last flop $last"
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]} }]]
set stitched [llength [lsort -unique $chain_flops]]
result "scan coverage" [expr {$scan_flops > 0 && $stitched == $scan_flops && [llength $chain_flops] == $stitched}] \
    "$stitched of $scan_flops scan flops on exactly one chain, lengths $lengths"

puts "[expr {$misses ? {FAIL} : {PASS}}]: $misses targets missed"
exit [expr {$misses ? 1 : 0}]
