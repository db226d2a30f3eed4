# GATE
# The stage stops when any pin breaks its slew, capacitance or fanout limit
# at either corner on the extracted last route. Release 1.2's repair stage
# printed 2.603 ns against 2.507 ns at
# u_lane0.u_specmul.spectrum_element[10]/D after its reroute and went on
# (g117-3), and sign-off then failed on it (signoff-9).
proc route_gate {} {
    set scenes [sta::scenes]
    if {![llength $scenes]} {
        error "route gate: no scene is defined, so no limit was checked"
    }
    foreach scene $scenes {
        puts "ROUTE GATE scene $scene:"
        report_check_types -max_slew -max_capacitance -max_fanout -scenes $scene -violators -digits 4
    }
    set counts [list \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    set found 0
    foreach {kind count} $counts {
        if {![string is integer -strict $count]} {
            error "route gate: the $kind count '$count' is not a number"
        }
        incr found $count
    }
    puts "ROUTE GATE [join [lmap {kind count} $counts {format "%s %d" $kind $count}] {, }] violations over [llength $scenes] scenes"
    if {$found} {
        error "route gate: $found slew, capacitance or fanout violations after the last route"
    }
}
route_gate
