# A mode's constraints for the hand-off, readable without the sign-off command's helpers: each budget that counts
# from a clock's mean register arrival names the register clock pin that the helper chooses on the routed layout.
set level $::env(LEVEL)
set source_sdc $::env(MODE_SDC)
set output_sdc $::env(HANDOFF_SDC)
set_thread_count $::env(THREADS)

# slow and fast corners with the routed parasitics, so that the chosen pin is the one nearest the mean at both
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(EXTRA_FAST_LIBS)] {
    read_liberty $lib
}
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_SLOW_LIBS)] {
    read_liberty $lib
}
define_scene slow -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(EXTRA_SLOW_LIBS)]
define_scene fast -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(EXTRA_FAST_LIBS)]
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

source /opt/signoff/sdc.tcl
rename at_mean_arrival measured_mean_arrival
set references [dict create]
proc at_mean_arrival {clock} {
    set words [measured_mean_arrival $clock]
    set pin [expr {[llength $words] == 4 ? [sta::get_full_name [lindex $words 3]] : ""}]
    if {[dict exists $::references $clock] && [dict get $::references $clock] ne $pin} {
        error "$clock: two references, '[dict get $::references $clock]' and '$pin'"
    }
    dict set ::references $clock $pin
    return $words
}

# the mode's file without its own source line, which would bring back the helper
set handle [open $source_sdc]
set text [read $handle]
close $handle
set helper_line "source /opt/signoff/sdc.tcl"
if {[string first $helper_line $text] < 0} {
    error "$source_sdc does not source the sign-off helper, so nothing would be resolved"
}
set body [string map [list "$helper_line\n" ""] $text]
set copy [file rootname $output_sdc].read.sdc
set handle [open $copy w]
puts -nonewline $handle $body
close $handle

set ::clock_tree_built 1
read_sdc $copy
file delete $copy
if {![dict size $references]} {
    error "$source_sdc named no mean-arrival reference"
}

# the reference pins first, then the mode's constraints as written
set handle [open $output_sdc w]
puts $handle "# $level, [file rootname [file tail $source_sdc]]: written by scripts/handoff_sdc.tcl from $source_sdc"
puts $handle "# Budgets that count from a clock's mean register arrival take the register clock pin nearest that mean at"
puts $handle "# the slow and fast corners of the routed layout as their reference. A clock without registers of this level's"
puts $handle "# own counts from its source."
puts $handle "if {!\[info exists ::clock_tree_built\]} {"
puts $handle "    set ::clock_tree_built 1"
puts $handle "}"
puts $handle "set mean_arrival_pins {"
dict for {clock pin} $references {
    puts $handle "    [list $clock $pin]"
}
puts $handle "}"
puts $handle "proc at_mean_arrival {clock} {"
puts $handle "    if {!\$::clock_tree_built || \[dict get \$::mean_arrival_pins \$clock\] eq {}} {"
puts $handle "        return \[list -clock \$clock\]"
puts $handle "    }"
puts $handle "    return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$::mean_arrival_pins \$clock\]\]\]"
puts $handle "}"
puts -nonewline $handle $body
close $handle
dict for {clock pin} $references {
    puts "$clock: [expr {$pin eq "" ? "no registers, counts from the source" : "reference pin $pin"}]"
}
puts "wrote $output_sdc"
