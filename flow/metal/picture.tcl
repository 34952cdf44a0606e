foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer stays open on an error, so the script exits on one.
proc picture {} {
    # the nets with new wires in colour, the spare in the last colour
    set reports $::env(REPORT_DIR)
    set handle [open $reports/nets.txt]
    set nets [split [string trim [read $handle]] \n]
    close $handle
    set handle [open $reports/spares.txt]
    set spares [lmap line [split [string trim [read $handle]] \n] { lindex [split $line =] 0 }]
    close $handle

    set colour 0
    foreach name $nets {
        select -type Net -name $name -highlight $colour
        incr colour
    }
    foreach name $spares {
        select -type Inst -name $name -highlight $colour
    }

    # the train_2 net reaches far, so the frame is the spare's neighbourhood
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spare_box [[$block findInst [lindex $spares 0]] getBBox]
    set margin [expr {round(6 * $dbu)}]
    set area [list [expr {double([$spare_box xMin] - $margin) / $dbu}] [expr {double([$spare_box yMin] - 3 * $margin / 2) / $dbu}] \
        [expr {double([$spare_box xMax] + $margin) / $dbu}] [expr {double([$spare_box yMax] + $margin / 2) / $dbu}]]
    save_image -area $area -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(IMAGE_FILE)
}
if {[catch picture message]} {
    puts "picture: $message"
    exit 1
}
exit
