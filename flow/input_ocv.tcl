# INPUT ARCS OF THE VIEW
# write_timing_model ignores the derates. A chip that derates the macro gets
# its clock insertion and clock-to-output arcs derated like the block's own
# cells, but not the setup and hold arcs of its inputs, which come out up to
# 214 ps optimistic at slow_1p08V_125C. Each of those constraint values is
# moved here by the difference between the block's nominal and derated flat
# slack of its input, data edge and check, so the view gives the derated
# figure with or without the chip's derates.
set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set arc ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type]} {
            error "input_ocv.tcl: $path gives $pin a constraint of type $type"
        }
        set arc [list $pin $related $type $edge]
        if {[info exists values_line($arc)]} {
            error "input_ocv.tcl: $path gives $pin two $type arcs from $related"
        }
    } elseif {$arc ne "" && [regexp {^\s*values\(} $line]} {
        set values_line($arc) $index
        set arc ""
    }
}
set arcs [lsort [array names values_line]]
if {![llength $arcs]} {
    error "input_ocv.tcl: $path has no input constraint arcs"
}

# PORTS AS THE VIEW SEES THEM
# The arcs hold no input delay and ignore the exceptions from the pins (the
# recovery arc of rst_acq_n is its flop's, not the set_max_delay), so the flat
# slacks are taken the same way: each input 0 ns after its arc's clock, with
# no exception from it.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set clock_of([get_full_name $source]) $clock
    }
}
unset_path_exceptions -from [all_inputs]
foreach arc $arcs {
    lassign $arc pin related
    set port [get_ports $pin]
    unset_input_delay $port
    set_input_delay 0 -clock $clock_of($related) $port
}

proc arc_slack {arc} {
    global clock_of
    lassign $arc pin related type edge
    set check [expr {[regexp {^(setup|recovery)} $type] ? "max" : "min"}]
    set clock_edge [expr {[string match *_rising $type] ? "rise" : "fall"}]
    set paths [find_timing_paths -${edge}_from [get_ports $pin] -${clock_edge}_to $clock_of($related) \
        -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
        error "input_ocv.tcl: no $check path from $pin ($edge) to $related"
    }
    return [get_property [lindex $paths 0] slack]
}

# DERATED AND NOMINAL SLACK
foreach arc $arcs {
    set derated($arc) [arc_slack $arc]
}
unset_timing_derate
set moved(setup) {}
set moved(hold) {}
foreach arc $arcs {
    set shift [expr {[arc_slack $arc] - $derated($arc)}]
    lappend moved([expr {[regexp {^(setup|recovery)} [lindex $arc 2]] ? "setup" : "hold"}]) $shift

    set index $values_line($arc)
    if {![regexp {^(\s*values\(")([^"]*)("\);)$} [lindex $lines $index] -> head numbers tail]} {
        error "input_ocv.tcl: $path line [expr {$index + 1}] holds no table on one line"
    }
    set values {}
    foreach value [split $numbers ","] {
        lappend values [format %.5f [expr {$value + $shift}]]
    }
    lset lines $index $head[join $values ", "]$tail
}

# LIBERTY
set text [join $lines "\n"]
set note "Input setup and hold constraints include the block's 5% OCV derates, taken from its flat timing."
if {[regsub {\n  comment\s*: "";\n} $text "\n  comment : \"$note\";\n" text] != 1} {
    error "input_ocv.tcl: $path has no empty library comment"
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel

foreach check {setup hold} {
    set shifts [lsort -real $moved($check)]
    puts [format "INPUT OCV %s: %d %s arcs moved by %.1f to %.1f ps" $::env(CORNER) [llength $shifts] $check \
        [expr {[lindex $shifts 0] * 1000}] [expr {[lindex $shifts end] * 1000}]]
}
