source flow/setup.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}

# areas of the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# outline: grown cell area, taps and macros at the target utilization, twice as deep as wide
# The width is a multiple of 2.16 um (8 rows, 45 M4 tracks), so that macros against both edges keep their pins on track.
set row_height 0.27
set site_width 0.054
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set core_area [expr {($cell_growth * $cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $depth_over_width)}]
set taps [expr {($width / $row_height) * ($depth_over_width * $width / $tap_distance + 2)}]
set core_area [expr {$core_area + $taps * $tap_area / $utilization}]
set width [expr {round(sqrt($core_area / $depth_over_width) / 2.16) * 2.16}]
set depth [expr {$depth_over_width * $width}]
lassign $core_margin bottom top left right
set core_box [list $left $bottom [expr {$left + $depth}] [expr {$bottom + $width}]]
set die_box [list 0 0 [expr {$left + $depth + $right}] [expr {$bottom + $width + $top}]]
puts [format "outline: %d cells, %.1f um2 of cells, %.1f um2 of macros, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_count $cell_area $macro_area $depth $width [lindex $die_box 2] [lindex $die_box 3]]
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $core_box core_lx core_ly core_ux core_uy

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc on_sites {x} {
    expr {$::core_lx + round(($x - $::core_lx) / $::site_width) * $::site_width}
}
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# spine zone, along the south edge: read FIFO nearest the spine with its pins toward the spine registers,
# then the two write banks back to back with their pins facing a shared channel of logic
set read_fifo [lindex [macros_of fakeregfile_64x64] 0]
lassign [macros_of fakeram_256x64] bank0 bank1
set fifo_width [microns [[$read_fifo getMaster] getWidth]]
set bank_width [microns [[$bank0 getMaster] getWidth]]
set x [on_sites [expr {$core_lx + $spine_strip + $macro_halo}]]
place_at $read_fifo $x $core_ly R0
set x [on_sites [expr {$x + $fifo_width + 2 * $macro_halo}]]
place_at $bank0 $x $core_ly MY
set x [on_sites [expr {$x + $bank_width + 2 * $macro_halo + $channel}]]
place_at $bank1 $x $core_ly R0
set spine_zone_end [expr {$x + $bank_width + $macro_halo}]

# middle zone, against the north edge: duty-loop histogram
set histogram [lindex [macros_of fakeram7_64x28] 0]
set histogram_width [microns [[$histogram getMaster] getWidth]]
set histogram_height [microns [[$histogram getMaster] getHeight]]
set middle [expr {($spine_zone_end + $core_ux - $outer_zone) / 2}]
place_at $histogram [on_sites [expr {$middle - $histogram_width / 2}]] [expr {$core_uy - $histogram_height}] R0

# pins: spine edge and outer edge, listed from south to north in the order of the units behind them
set spine_pins {
    sp_rd_data* sp_rd_mask* sp_rd_pop sp_rd_credit
    sp_wr_data* sp_wr_valid sp_wr_last sp_wr_abort sp_bank_free
    core_clk core_rst_n scan_en scan_in* scan_out*
    sp_port_up sp_port_idle sp_rb_n*
    sp_reg_req sp_reg_write sp_reg_addr* sp_reg_wdata* sp_reg_ack sp_reg_err sp_reg_rdata*
    sp_ca_valid sp_ca_type* sp_ca_ce sp_ca_data* sp_ca_credit
}
set outer_pins {
    dp_dq_out* dp_dbi_out* dp_dqs_toggle* dp_dq_oe
    dp_ce_n* dp_ca_valid dp_ca_cle dp_ca_ale dp_ca_data* dp_re_toggle* dp_rb_n* dp_rst_n
    dp_clk
    dp_dq_samples* dp_dqs_samples* dp_dqs_trim* dp_re_trim*
}
proc bit_order {a b} {
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $a whole base_a index_a
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $b whole base_b index_b
    if {$index_a eq ""} { set index_a 0 }
    if {$index_b eq ""} { set index_b 0 }
    expr {$index_a - $index_b}
}
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set group [lmap port [get_ports $pattern] { get_name $port }]
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -command bit_order $group]
    }
    return $names
}
set track_offset [dict create M4 0.012 M6 0.016]
set track_pitch [dict create M4 0.048 M6 0.064]
proc place_edge {names x} {
    set step [expr {($::core_uy - $::core_ly) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
        set offset [dict get $::track_offset $layer]
        set pitch [dict get $::track_pitch $layer]
        set y [expr {$::core_ly + ($index + 0.5) * $step}]
        set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
set spine_names [ordered_ports $spine_pins]
set outer_names [ordered_ports $outer_pins]
set placed [concat $spine_names $outer_names]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no place on an edge"
    }
}
place_edge $spine_names 0
place_edge $outer_names [lindex $die_box 2]

# taps, with the rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# spare-cell clusters over the middle zone for later logic changes, inputs tied low and kept from repair
set spare_masters {INVx2 INVx2 BUFx2 NAND2x2 NAND2x2 NOR2x2 NOR2x2 AOI21x1 OAI21x1 AO21x1 XOR2x1 MAJx2}
set cluster_count [expr {max(4, round($spare_share * $cell_count / [llength $spare_masters]))}]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc free_site {x y width} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set row_y [$box yMin]
        set moved 1
        while {$moved} {
            set moved 0
            foreach span [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}] {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                    set moved 1
                }
            }
        }
        if {$x + $width > [$box xMax]} continue
        dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
        return [list $x $row_y [$row getOrient]]
    }
    return {}
}
set zone_left [expr {$spine_zone_end + 4}]
set zone_right [expr {$core_ux - $outer_zone - 4}]
set zone_bottom [expr {$core_ly + 4}]
set zone_top [expr {$core_uy - $histogram_height - $macro_halo - 4}]
set columns 2
set rows_of_clusters [expr {int(ceil($cluster_count / double($columns)))}]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
    set column [expr {$cluster % $columns}]
    set row [expr {$cluster / $columns}]
    set x [expr {$zone_left + ($column + 0.5) * ($zone_right - $zone_left) / $columns}]
    set y [expr {$zone_bottom + ($row + 0.5) * ($zone_top - $zone_bottom) / $rows_of_clusters}]
    set x [expr {round([on_sites $x] * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $tie_net
    set cells [linsert [lmap name $spare_masters { list $name }] 0 $tie]
    set index 0
    foreach entry $cells {
        if {$entry eq $tie} {
            set inst $tie
        } else {
            set master [[ord::get_db] findMaster [lindex $entry 0]_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$index]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $tie_net
                }
            }
            incr index
        }
        set width [[$inst getMaster] getWidth]
        # two rows of cells per cluster
        set spot [free_site $x [expr {$y + ($index % 2) * round($row_height * $dbu)}] $width]
        if {![llength $spot]} {
            error "no free site for spare cluster $cluster near [microns $x] [microns $y]"
        }
        lassign $spot cell_x cell_y orientation
        $inst setOrient $orientation
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
puts "spares: $cluster_count clusters of [llength $spare_masters] cells"

save_stage
