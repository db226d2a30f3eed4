source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
source flow/constraints.tcl
source flow/rc.tcl
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, balanced apart
# from the registers at their pins. Their clock pins are taken off the clock
# nets here and hung on the leaf nets of their wrapper's registers afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_names && [$iterm getNet] ne "NULL"} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -balance_levels -repair_clock_nets -apply_ndr none

# SRAMS ONTO THE REGISTER LEAVES
# A wrapper's registers can hang on many leaves, whose arrivals spread by
# about 300 ps. Each macro joins the leaf whose arrival lies nearest the middle
# of that spread, so that no register is clocked far from its macro. Where the
# leaf is full, a copy of its buffer on the same parent net drives the macro
# alone, so the macro stays at the depth of its registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clocked {}
foreach iterm $macro_clock_pins {
    dict lappend clocked [$iterm getInst] $iterm
}
dict for {macro pins} $clocked {
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string first $wrapper. [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set name [string map {\\ "" [ \\[ ] \\]} [$inst getName]]
            dict set leaves [[$clock_pin getNet] getName] [get_property [get_pins $name/CLK] arrival_max_rise]
        }
    }
    set arrivals [lsort -real [dict values $leaves]]
    set middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
    set leaf ""
    dict for {net arrival} $leaves {
        if {$leaf eq "" || abs($arrival - $middle) < $distance} {
            set leaf $net
            set distance [expr {abs($arrival - $middle)}]
        }
    }
    puts "CTS [$macro getName]: [dict size $leaves] leaves from [format %.3f [lindex $arrivals 0]] to [format %.3f [lindex $arrivals end]] ns, $leaf at [format %.3f [dict get $leaves $leaf]] ns"
    set leaf_net [$block findNet $leaf]
    set loads [expr {[llength [$leaf_net getITerms]] - 1}]
    if {$loads + [llength $pins] <= $max_fanout} {
        foreach iterm $pins {
            $iterm connect $leaf_net
        }
        puts "CTS [$macro getName] joins $leaf ($loads registers)"
        continue
    }
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    if {[llength [$parent_net getITerms]] > $max_fanout} {
        error "CTS: [$parent_net getName] has no room for a buffer for [$macro getName]"
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] [$macro getName]_clock_buffer]
    set copy_net [odb::dbNet_create $block [$macro getName]_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent_net
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach iterm $pins {
        $iterm connect $copy_net
        set box [$iterm getBBox]
        incr x [expr {[$box xCenter] / [llength $pins]}]
        incr y [expr {[$box yCenter] / [llength $pins]}]
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts "CTS [$macro getName] gets [$copy getName] beside [$leaf_buffer getName] on [$parent_net getName]"
}
global_connect

# LONG CLOCK WIRES
# A few registers at the west edge hang on a trunk net of about 1,000 um,
# whose slew exceeds the clock limit at the typical corner. The macro pins
# were joined by odb, so the estimates are made again first.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
source flow/constraints.tcl
# The flow times scan_en as a free input, so that setup and hold are repaired
# on the scan paths too. Sign-off holds it at 0 and 1 in modes func and shift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# LEGALIZATION
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out_dir/$design.odb
source flow/report.tcl
