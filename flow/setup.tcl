set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl
source flow/timing_report.tcl

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# the same cells as synthesis leaves out, but for the scan flops that the flow puts in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}

# every stage after synthesis starts from the database of the one before
if {$::env(PREVIOUS) ne "1_synth"} {
    read_db $build_dir/$::env(PREVIOUS).odb
}

proc read_constraints {} {
    # scan_en stays free in the flow, so that shift paths are timed and repaired at the functional clocks
    set ::scan_enable_free 1
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {} {
    write_db $::build_dir/$::env(STAGE).odb
}

# gates that stop the flow: open supply pins, macros off the core or on each other, untimed endpoints
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach macro $macros {
        set box [$macro getBBox]
        if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro [$macro getName] is not fixed inside the core"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros [$macro getName] and [$other getName] overlap"
            }
        }
    }
}

proc check_endpoints {} {
    set file $::build_dir/reports/$::env(STAGE)_unconstrained.txt
    file mkdir [file dirname $file]
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $file
    if {[file size $file]} {
        error "the constraints leave endpoints or clock pins untimed, see $file"
    }
}
