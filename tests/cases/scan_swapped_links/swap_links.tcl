# the scan inputs of the 100th flop of chain 0 and of chain 2 are exchanged,
# so each chain ends in the other one's tail
set block [ord::get_db_block]

# the next scan flop from a net, through buffers and inverters
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set pin [[$term getMTerm] getName]
            set master [[[$term getInst] getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [$term getInst]
            }
            if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend queue [[[$term getInst] findITerm Y] getNet]
            }
        }
    }
    error "a scan chain ends early"
}

proc flop_at {chain position} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    for {set step 1} {$step <= $position} {incr step} {
        set flop [next_flop $net]
        set net [[$flop findITerm QN] getNet]
    }
    return $flop
}

set first [[flop_at 0 100] findITerm SI]
set second [[flop_at 2 100] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
