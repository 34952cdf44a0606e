source flow/setup.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(PORT_LEF)] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc to_grid {value grid direction} {
    set steps [expr {$value / $grid}]
    switch $direction {
        up { set steps [expr {ceil($steps - 1e-6)}] }
        down { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    format %.3f [expr {$steps * $grid}]
}

# partitions, each known by the die port whose clock it takes
set partition_master [$db findMaster fbc_port]
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition_master} continue
    set port ""
    foreach bterm [[[$inst findITerm dp_clk] getNet] getBTerms] {
        regexp {^dp_clk\[([0-9]+)\]$} [$bterm getName] whole port
    }
    if {$port eq ""} {
        error "partition [$inst getName] takes no dp_clk port"
    }
    dict set partitions $port $inst
}
set pair_count [expr {[dict size $partitions] / 2}]

# outline from the partition's abstract: depth across the die, width up the die
set partition_depth [microns [$partition_master getWidth]]
set partition_width [microns [$partition_master getHeight]]
set strip [to_grid $edge_strip $site_width nearest]
set spine [to_grid $spine_channel $site_width down]
set south [to_grid $south_depth $pin_grid up]
set pair_pitch [to_grid [expr {$partition_width + $stack_channel}] $pin_grid up]
set stack [format %.3f [expr {$pair_pitch - $partition_width}]]
set die_width [to_grid [expr {2 * $strip + 2 * $partition_depth + $spine}] $site_width up]
set die_height [to_grid [expr {$south + ($pair_count - 1) * $pair_pitch + $partition_width + $north_margin}] $row_height up]
foreach {name value} [list spine $spine stack $stack] {
    if {$value > 10.0} {
        error "$name channel of $value um is wider than 10 um"
    }
}
puts [format "outline: %d partitions of %.2f x %.2f um, die %.3f x %.3f um, strips %.3f, spine %.3f, stacked channels %.3f, south region %.3f um" \
    [dict size $partitions] $partition_depth $partition_width $die_width $die_height $strip $spine $stack $south]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions: mirrored pairs across the spine
set west_x $strip
set east_x [expr {$strip + $partition_depth + $spine}]
dict for {port inst} $partitions {
    set pair [expr {$port / 2}]
    set column [lindex $column_of_parity [expr {$port % 2}]]
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$south + $pair * $pair_pitch}]
    set orientation [dict get $orientation_of_column $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $x) > 0.001 || abs([microns [$box yMin]] - $y) > 0.001} {
        error "partition [$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not at $x $y"
    }
    puts [format "partition %s: port %d, pair %d, %s column, %s at %.3f %.3f" [$inst getName] $port $pair $column $orientation $x $y]
}

# taps; rows are cut around the partitions
lassign $partition_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# die PHY pins on the west and east edges, each level with the partition pin that it meets;
# the note for every pin put on a track at the edge is left out
suppress_message PPL 70
proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            return [[$shape getTechLayer] getName]
        }
    }
}
set strip_terms {}
dict for {port inst} $partitions {
    set column [lindex $column_of_parity [expr {$port % 2}]]
    set edge_x [expr {$column eq "west" ? 0 : $die_width}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {![string match $strip_buffer_ports [$bterm getName]]} continue
            set box [$iterm getBBox]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            place_pin -pin_name [$bterm getName] -layer [pin_layer $iterm] -location [list $edge_x $y] -force_to_die_boundary
            lappend strip_terms [list $bterm $iterm $column $y]
        }
    }
}

# south edge pins around the spine
proc bit_order {a b} {
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $a whole base_a index_a
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $b whole base_b index_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}
}
set taken {}
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_name $port]
            if {$name ni $::taken && $name ni $names} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -command bit_order $group]
        lappend ::taken {*}$group
    }
    return $names
}
# Slots run outward from the spine at the pin pitch, on alternating layers. A slot whose layer has a strap there
# takes the other layer, and a slot under straps of both layers is skipped.
source flow/fbc_core/straps.tcl
set straps [grid_straps]
proc clear_of_straps {layer x} {
    foreach span [strap_spans $::straps $layer] {
        lassign $span low high
        if {$x > $low - $::south_pin_clearance && $x < $high + $::south_pin_clearance} {
            return 0
        }
    }
    return 1
}
proc place_south {names x step} {
    set turn 0
    foreach name $names {
        while {1} {
            set layers [lrange [concat $::south_pin_layers $::south_pin_layers] $turn [expr {$turn + 1}]]
            set turn [expr {1 - $turn}]
            set x [format %.3f $x]
            set free [lmap layer $layers { expr {[clear_of_straps $layer $x] ? $layer : [continue]} }]
            set here $x
            set x [expr {$x + $step}]
            if {[llength $free]} break
        }
        place_pin -pin_name $name -layer [lindex $free 0] -location [list $here 0] -force_to_die_boundary
    }
}
set spine_x [expr {$die_width / 2.0}]
set centre [ports_of $south_pins_centre]
set west [ports_of $south_pins_west]
set east [ports_of $south_pins_east]
set centre_width [expr {[llength $centre] * $south_pin_pitch}]
place_south $centre [expr {$spine_x - ([llength $centre] - 1) / 2.0 * $south_pin_pitch}] $south_pin_pitch
place_south $west [expr {$spine_x - $centre_width / 2.0 - $south_pin_pitch / 2.0}] -$south_pin_pitch
place_south $east [expr {$spine_x + $centre_width / 2.0 + $south_pin_pitch / 2.0}] $south_pin_pitch
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on an edge"
    }
}

# one buffer per die PHY port in the edge strip, near the row of its pin, held in place
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# A row takes no more cells once this share of it is used, so that buffers spread to the rows beside their pins.
proc free_site {row width from_right} {
    set box [$row getBBox]
    set spans [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
    set used 0
    foreach span $spans {
        lassign $span left right
        if {$left >= [$box xMin] && $right <= [$box xMax]} {
            set used [expr {$used + $right - $left}]
        }
    }
    if {$used + $width > $::strip_row_fill * [$box dx]} {
        return ""
    }
    set step [expr {round($::site_width * $::dbu)}]
    if {$from_right} {
        set x [expr {[$box xMax] - $width}]
    } else {
        set x [$box xMin]
    }
    while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set clear 1
        foreach span $spans {
            lassign $span left right
            if {$x < $right && $x + $width > $left} {
                set clear 0
                break
            }
        }
        if {$clear} {
            dict lappend ::occupied [$box yMin] [list $x [expr {$x + $width}]]
            return $x
        }
        set x [expr {$from_right ? $x - $step : $x + $step}]
    }
    return ""
}
set strip_rows [dict create west {} east {}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMax]] <= $west_x} {
        dict lappend strip_rows west $row
    } elseif {[microns [$box xMin]] >= $east_x + $partition_depth} {
        dict lappend strip_rows east $row
    }
}

# the row nearest the pin that still has room, searched outward from it
proc place_in_strip {inst column y} {
    set rows [lsort -real -index 0 [lmap row [dict get $::strip_rows $column] {
        set box [$row getBBox]
        list [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}] $row
    }]]
    set width [[$inst getMaster] getWidth]
    foreach candidate $rows {
        set row [lindex $candidate 1]
        set x [free_site $row $width [expr {$column eq "west"}]]
        if {$x eq ""} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        return
    }
    error "no room in the $column strip for [$inst getName]"
}
proc strip_cell {name column y input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::port_buffer] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_in_strip $inst $column $y
}

foreach entry $strip_terms {
    lassign $entry bterm iterm column y
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inner [odb::dbNet_create $block ${name}_buffered]
    $iterm disconnect
    $iterm connect $inner
    if {[$bterm getIoType] eq "INPUT"} {
        strip_cell ${name}_buffer $column $y $net $inner
    } else {
        strip_cell ${name}_buffer $column $y $inner $net
    }
}
puts "die PHY buffers: [llength $strip_terms]"

save_stage
