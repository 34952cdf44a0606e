set_thread_count $::env(THREADS)
source $::env(SETTINGS)
read_db $::env(LAYOUT_DB)

# three corners, the SRAMs' own view in each
set corners [list SS $::env(SLOW_LIBS) TT $::env(PORT_TYPICAL_LIBS) FF $::env(FAST_LIBS)]
foreach {corner libs} $corners {
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# every mode with the tree propagated
set ::clock_tree_built 1
foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    read_sdc $sdc
    foreach {corner libs} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $::env(MACRO_LIBS)]
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
} else {
    estimate_parasitics -placement
}

# worst slew over every pin that a clock reaches, up to and including the register and SRAM clock pins
set failed 0
foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    set pins {}
    foreach clock [all_clocks] {
        foreach pin [get_fanout -from [get_property $clock sources] -trace_arcs all] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach {corner libs} $corners {
        set worst 0.0
        set worst_pin {}
        set over 0
        dict for {name pin} $pins {
            with_output_to_variable text {report_slews -scenes ${mode}_$corner -digits 2 $pin}
            set text [lindex [split [string trim $text] "\n"] end]
            set slew 0.0
            foreach {edge range} [lrange $text end-3 end] {
                set slew [expr {max($slew, [lindex [split $range :] 1])}]
            }
            if {$slew > $clock_slew_limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
        }
        set verdict [expr {$over ? "FAIL" : "pass"}]
        puts [format "%s  clock slew %s %s: worst %.1f ps at %s, %d of %d pins over the limit of %s ps" \
            $verdict $mode $corner $worst $worst_pin $over [dict size $pins] $clock_slew_limit]
        if {$over} {
            incr failed
        }
    }
}
if {$failed} {
    puts "clock slew: $failed corner and mode pairs over the limit"
    exit 1
}
