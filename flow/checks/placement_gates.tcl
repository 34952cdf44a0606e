foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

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

# macros: fixed, inside the core, on the site and row grid, apart from each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set status [$inst getPlacementStatus]
    result "macro placed [$inst getName]" [expr {[$inst isFixed] && $status ne "UNPLACED"}] "status $status"
    if {$status ne "UNPLACED"} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result "macro inside $name" $inside [format "%.3f %.3f to %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    # a macro may stand on a row boundary with either its lower or its upper edge, as against the north edge
    set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    set on_rows [expr {([$box yMin] - [$core yMin]) % $row_height == 0 || ([$box yMax] - [$core yMin]) % $row_height == 0}]
    result "macro grid $name" [expr {$on_sites && $on_rows}] \
        [format "x %s the site grid, y %s the row grid" [expr {$on_sites ? "on" : "off"}] [expr {$on_rows ? "on" : "off"}]]
    set overlaps {}
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    result "macro overlap $name" [expr {![llength $overlaps]}] "[llength $overlaps] macros on it [lrange $overlaps 0 2]"
}
result "macro count" [expr {[llength $macros] > 0}] "[llength $macros] macros"

# supplies: every power and ground pin of every instance on a net of its own kind
set open {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [$term getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
result "supply pins" [expr {$supply_pins > 0 && ![llength $open]}] \
    "[llength $open] of $supply_pins open or on a wrong net [lrange $open 0 4]"

# endpoints: every one timed, every clock pin clocked, no loop
read_sdc $::env(SDC_FILE)
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set lines [lsearch -all -inline -regexp [split $report "\n"] {\S}]
set untimed [llength $lines]
result "timed endpoints" [expr {$untimed == 0}] "$untimed lines of unconstrained endpoints or unclocked pins [lrange $lines 0 4]"

puts "[expr {$misses ? {FAIL} : {PASS}}]: $misses placement gates missed"
exit [expr {$misses ? 1 : 0}]
