# Strap positions of the top grid, from the placed partitions. The floorplan keeps the south pins clear of them,
# and the power grid draws them.
proc grid_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set west_edge $die_width
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set west_edge [expr {min($west_edge, [[$inst getBBox] xMin] / double($dbu))}]
        }
    }
    set spine_centre [expr {$die_width / 2.0}]

    # M5: the pitch divides the distance from the west strip to the spine, so that a pair of straps lies in both
    # strips and in the spine channel
    set m5_width 0.12
    set m5_spacing 0.072
    set strip_centre [expr {$west_edge / 2.0}]
    set steps [expr {round(($spine_centre - $strip_centre) / 5.4)}]
    set m5_pitch [format %.3f [expr {($spine_centre - $strip_centre) / $steps}]]
    set m5_offset [format %.3f [expr {$strip_centre - $m5_width - $m5_spacing / 2.0}]]

    # M7: pairs outside the spine band, from both die edges
    set m7_width 0.544
    set m7_pitch 5.4
    set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
    set m7_offset 2.0
    set band_west [expr {$spine_centre - $::spine_band / 2.0}]
    set m7_count [expr {int(($band_west - $m7_offset - $m7_pitch / 2 - $m7_width) / $m7_pitch) + 1}]
    set m7_east_offset [expr {$die_width - $m7_offset - ($m7_count - 1) * $m7_pitch - $m7_pitch / 2 - $m7_width}]

    dict create die_width $die_width \
        M5 [dict create width $m5_width spacing $m5_spacing pitch $m5_pitch offsets [list $m5_offset] count {}] \
        M7 [dict create width $m7_width spacing $m7_spacing pitch $m7_pitch offsets [list $m7_offset $m7_east_offset] \
            count $m7_count]
}

# x spans of the straps of one layer, each widened by its width on both sides, because the grid may centre a
# strap on its offset rather than start it there
proc strap_spans {straps layer} {
    set die_width [dict get $straps die_width]
    dict with straps $layer {
        set spans {}
        foreach offset $offsets {
            set x $offset
            set placed 0
            while {$x < $die_width && ($count eq "" || $placed < $count)} {
                foreach start [list $x [expr {$x + $width + $spacing}]] {
                    lappend spans [list [expr {$start - $width}] [expr {$start + 2 * $width}]]
                }
                set x [expr {$x + $pitch}]
                incr placed
            }
        }
    }
    return $spans
}
