set report_dir $::env(STAGE_DIR)

# CELLS BY KIND
set kinds {
    macro       {^RM_IHPSG13_}
    flop        {^sg13g2_s?df}
    clock_gate  {^sg13g2_s?lgcp}
    tie         {^sg13g2_tie}
    delay       {^sg13g2_dlygate}
    buffer      {^sg13g2_buf_}
    inverter    {^sg13g2_inv_}
    antenna     {^sg13g2_antenna}
    logic       {^sg13g2_}
}
set counts [dict create]
set areas [dict create]
foreach kind [dict keys $kinds] {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach {kind pattern} $kinds {
        if {[regexp $pattern [$master getName]]} {
            dict incr counts $kind
            dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1.0e6}]
            break
        }
    }
}
set channel [open $report_dir/cells.rpt w]
set total 0
foreach kind [dict keys $kinds] {
    puts $channel [format "%-12s %7d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    if {$kind ne "macro"} {
        incr total [dict get $counts $kind]
    }
}
puts $channel [format "%-12s %7d" "all cells" $total]
close $channel
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set used 0.0
foreach kind [dict keys $kinds] {
    set used [expr {$used + [dict get $areas $kind]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) / $dbu * [$core dy] / $dbu)}]

# TIMING BY GROUP
# Each group is a set of endpoints or start points, named by pin pattern.
set groups {
    "SRAM read capture"          -to   {.*\.rd_data_q\[\d+\]/D}
    "SRAM inputs"                -to   {.*u_macro/[AB]_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?}
    "bank mapping into address"  -to   {.*\.(rd_addr_q|wr_addr_q|addr_q)\[\d+\]/D}
    "butterfly, lane 0"          -to   {u_lane0\.u_fft\..*/D}
    "butterfly, lane 1"          -to   {u_lane1\.u_fft\..*/D}
    "multiply pass, lane 0"      -to   {u_lane0\.u_specmul\..*/D}
    "multiply pass, lane 1"      -to   {u_lane1\.u_specmul\..*/D}
    "peak, lane 0"               -to   {u_lane0\.u_peak\..*/D}
    "peak, lane 1"               -to   {u_lane1\.u_peak\..*/D}
    "sequencer"                  -to   {u_seq\..*/D}
    "capture"                    -to   {u_capture\..*/D}
    "code generator"             -to   {u_codegen\..*/D}
    "twiddle table"              -to   {u_twiddle\..*/D}
    "AHB slave"                  -to   {u_ahb\..*/D}
    "sample port in"             -from {smp_.*}
    "channel manager in"         -from {cm_(req_valid|req_data.*|res_ready)}
    "channel manager out"        -to   {cm_(req_ready|res_valid|res_data.*)}
    "AHB in"                     -from {h(resetn|sel|addr.*|trans.*|write|size.*|wdata.*|ready)}
    "AHB out"                    -to   {h(readyout|rdata.*|resp)}
}
set channel [open $report_dir/timing.rpt w]
set summary [list [format "%-28s %6s %9s  %s" group points "slack ns" "worst endpoint"]]
foreach {name direction pattern} $groups {
    if {[string match "*port*" $name] || [string match "*in" $name] || [string match "*out" $name]} {
        set points [get_ports -quiet -regexp $pattern]
    } else {
        set points [get_pins -quiet -regexp $pattern]
    }
    if {![llength $points]} {
        lappend summary [format "%-28s %6d %9s  %s" $name 0 - "no such points in this netlist"]
        continue
    }
    set ends [find_timing_paths $direction $points -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend summary [format "%-28s %6d %9s  %s" $name [llength $points] - "unconstrained"]
        continue
    }
    set worst [lindex $ends 0]
    lappend summary [format "%-28s %6d %9.3f  %s" $name [llength $points] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    puts $channel "\n==== $name"
    report_checks $direction $points -path_delay max -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 > $report_dir/path.tmp
    set path_channel [open $report_dir/path.tmp]
    puts $channel [read $path_channel]
    close $path_channel
}
file delete $report_dir/path.tmp
close $channel

set channel [open $report_dir/summary.rpt w]
puts $channel "worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $channel "total negative setup slack [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts $channel "corner $scene worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
}
set sram_inputs [get_pins -quiet -regexp {.*u_macro/[AB]_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?}]
foreach scene [sta::scenes] {
    set paths [find_timing_paths -to $sram_inputs -path_delay min -scenes $scene -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $channel "corner $scene worst hold slack at SRAM inputs [format %.3f [get_property $path slack]] ns ([get_full_name [get_property $path endpoint]])"
    }
}
puts $channel "utilization [format %.1f $utilization]% (cells and macros over the core)"
puts $channel ""
puts $channel [join $summary "\n"]
close $channel

report_design_area
report_worst_slack -max
report_tns
