source flow/settings.tcl

# TREE SETTINGS
# Release 1.0's tree was built of sg13g2_buf_16 throughout and drew a third of
# the block's power. Here the root and trunk take sg13g2_buf_8, and each leaf
# an sg13g2_buf_4 with at most 8 sinks. The builder's balancing buffers take
# the root's type.
set clock_root_buffer sg13g2_buf_8
set clock_tree_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8}
set wrapper_root_buffer sg13g2_buf_8

# SRAM CLOCK DRIVERS
# Each SRAM's clock pins get a driver of their own, hung higher in its
# wrapper's subtree than the capture registers, so that the registers at its
# outputs take their clock sram_capture_skew after the pins. The skew is held
# between the two bounds, and every pin register within sram_register_bound
# of the pins, inside the 150 ps of the SRAM clock rule with 20 ps left for
# the routed wires. The levels of a subtree lie about 180 ps apart at slow, so
# a driver may be a weaker buffer or a chain that ends in an sg13g2_buf_8,
# which keeps the pins' slew sharp. The drivers, with their wire, take 80 to
# 250 ps at slow.
set sram_clock_drivers {
    sg13g2_buf_8
    sg13g2_buf_4
    {sg13g2_buf_8 sg13g2_buf_8}
    {sg13g2_buf_4 sg13g2_buf_8}
    {sg13g2_buf_2 sg13g2_buf_8}
}
set sram_driver_delays {0.080 0.250}
set sram_capture_skew 0.100
set sram_capture_skew_bounds {0.060 0.140}
set sram_register_bound 0.130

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

# SLICE REGISTERS
# The nets into the SRAMs stay open to hold repair in this stage only.
set keep_launch_nets 0
source flow/keep_slices.tcl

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
set clocked {}
foreach iterm $macro_clock_pins {
    dict lappend clocked [$iterm getInst] $iterm
}

# CLOCK GATES
# The placer leaves each clock gate beside its enable logic in the control
# band, up to 1,800 um from the registers it clocks. Each gate is moved to the
# middle of its registers, so that its branch starts where its loads are.
foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set loads [[$gate findITerm GCLK] getNet]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$loads getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {$x + [$box xCenter]}]
            set y [expr {$y + [$box yCenter]}]
            incr count
        }
    }
    if {$count && $move_clock_gates} {
        $gate setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        puts "CTS [$gate getName] moved to the middle of its $count loads"
    }
}

# WRAPPER SUBTREES
# The main tree spread one wrapper's pin registers over leaves up to 450 ps
# apart. Each wrapper's pin registers get a buffer of their own at its pin
# edge, on the net that clocked them, and the tree builder builds their subtree
# below it.
set subtrees {}
dict for {macro pins} $clocked {
    set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
    set registers {}
    foreach inst [dict keys $kept_insts] {
        if {[string first $wrapper. [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
            lappend registers $inst
        }
    }
    if {!$wrapper_subtrees} {
        dict set subtrees $macro [list $registers ""]
        continue
    }
    set parent [[[lindex $registers 0] findITerm CLK] getNet]
    set x 0
    foreach iterm $pins {
        incr x [expr {[[$iterm getBBox] xCenter] / [llength $pins]}]
    }
    set y 0
    foreach inst $registers {
        incr y [expr {[[[$inst findITerm CLK] getBBox] yCenter] / [llength $registers]}]
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $wrapper_root_buffer] ${wrapper}_clock_root]
    set root_net [odb::dbNet_create $block ${wrapper}_clock]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $parent
    [$root findITerm X] connect $root_net
    foreach inst $registers {
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne $parent} {
            error "CTS: $wrapper has pin registers on more than one clock net"
        }
        $clock_pin disconnect
        $clock_pin connect $root_net
    }
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    dict set subtrees $macro [list $registers $root_net]
    puts "CTS $wrapper: [llength $registers] pin registers on [$root_net getName] from [$parent getName]"
}
global_connect

# CLOCK TREE
# Long nets are buffered inside the builder, ahead of its latency balancing,
# which then counts the new buffers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets -apply_ndr none

# CLOCK FANOUT
# The builder can give a subtree's root more branches than the kit's fanout
# limit of 8: clkbuf_0_u_snap_clock drove 16 in the sign-off run signoff-3.
# Each clock net over the limit gets copies of its driver, one for each group
# of at most max_fanout loads taken in order along the net's longer side,
# placed in the middle of its group. Every load of the net then gains the same
# one buffer, so the branches below stay balanced among themselves.
proc clock_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc split_clock_net {net} {
    global block max_fanout
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "CTS: clock net [$net getName] has [llength [clock_net_loads $net]] loads and no buffer that drives it"
    }
    set loads [clock_net_loads $net]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    if {$groups > $max_fanout} {
        error "CTS: clock net [$net getName] has [llength $loads] loads, more than one level of copies can take"
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend keyed [list $iterm [$box xCenter] [$box yCenter]]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set keyed [lsort -integer -index $axis $keyed]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [$net getName]_split$group
        set copy [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
        set copy_net [odb::dbNet_create $block $name]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $net
        [$copy findITerm X] connect $copy_net
        set x 0
        set y 0
        foreach member $members {
            lassign $member iterm member_x member_y
            $iterm disconnect
            $iterm connect $copy_net
            incr x [expr {$member_x / [llength $members]}]
            incr y [expr {$member_y / [llength $members]}]
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts "CTS [$net getName]: [llength $loads] loads shared among $groups copies of [$driver getName]"
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [clock_net_loads $net]] > $max_fanout} {
        split_clock_net $net
    }
}

# LONG CLOCK WIRES
# A few leaves still hang 1.0 to 1.3 mm from their branch point, with a clock
# pin slew up to 1.5 ns at global route. Only nets over clock_wire_length are
# split here, since a buffer added after the balancing makes its leaves late.
# The SRAM pins are not hung yet, so no buffer lands between them and their
# leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length

# SRAMS AHEAD OF THEIR CAPTURE REGISTERS
# The SRAM read paths set the grade's period, with no logic between DOUT and
# the capture registers. Each macro's clock pins get a driver of their own,
# from the net of its wrapper's subtree that puts them closest to
# sram_capture_skew ahead of the capture registers' mean arrival. Each
# candidate is tried and measured with placement parasitics.
proc pin_name {iterm} {
    set inst [string map {\\ "" [ \\[ ] \\]} [[$iterm getInst] getName]]
    return $inst/[[$iterm getMTerm] getName]
}
proc pin_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
proc subtree_nets {root_net} {
    set nets [list $root_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [clock_net_loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "CTS: clock net [$net getName] has no driver"
}
proc max_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
    return $latest
}
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}
# A driver is one buffer or a chain of them, all placed at the clock pins.
proc hang_macro {name net driver pins x y} {
    global block
    set buffers {}
    set input $net
    foreach master $driver {
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer$index]
        set output [odb::dbNet_create $block ${name}$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set input $output
    }
    foreach iterm $pins {
        $iterm connect $input
    }
    return $buffers
}
proc unhang_macro {buffers pins} {
    foreach iterm $pins {
        $iterm disconnect
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}
lassign $sram_capture_skew_bounds skew_low skew_high
lassign $sram_driver_delays driver_fastest driver_slowest
dict for {macro pins} $clocked {
    lassign [dict get $subtrees $macro] registers root_net
    set capture {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
                lappend capture [$load getInst]
            }
        }
    }
    if {![llength $capture]} {
        error "CTS: [$macro getName] drives no capture register"
    }
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {[$box xCenter] / [llength $pins]}]
        incr y [expr {[$box yCenter] / [llength $pins]}]
    }
    set name [$macro getName]_clock
    set capture_pins [lmap inst $capture {$inst findITerm CLK}]
    set register_pins [lmap inst $registers {$inst findITerm CLK}]
    estimate_parasitics -placement
    set capture_arrival [mean_arrival $capture_pins]

    # Candidates, from the subtree's root down, with room for one more load
    # and an arrival that a driver can bring into the bounds, and for each the
    # drivers from the fastest. A slower driver only makes the pins later, so
    # a net is left once the skew falls below the aim. Of the drivers tried,
    # the one nearest the aim wins, and no pin register may lag the pins by
    # more than sram_register_bound.
    set best ""
    foreach net [subtree_nets $root_net] {
        set lead [expr {$capture_arrival - [pin_arrival [net_driver $net]]}]
        if {[llength [clock_net_loads $net]] >= $max_fanout || $lead < $skew_low + $driver_fastest
                || $lead > $skew_high + $driver_slowest} {
            continue
        }
        foreach driver $sram_clock_drivers {
            set buffers [hang_macro $name $net $driver $pins $x $y]
            estimate_parasitics -placement
            set pin_time [pin_arrival [lindex $pins 0]]
            set skew [expr {[mean_arrival $capture_pins] - $pin_time}]
            set lag [expr {[max_arrival $register_pins] - $pin_time}]
            puts "CTS [$macro getName] from [$net getName] by $driver: capture registers [format %.3f $skew] ns\
                after the clock pins, the last pin register [format %.3f $lag] ns"
            unhang_macro $buffers $pins
            set score [expr {abs($skew - $sram_capture_skew)}]
            if {$skew >= $skew_low && $skew <= $skew_high && $lag <= $sram_register_bound
                    && ($best eq "" || $score < [lindex $best 2])} {
                set best [list $net $driver $score $skew]
            }
            if {$skew <= $sram_capture_skew} {
                break
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "CTS: [$macro getName] finds no driver within $sram_capture_skew_bounds and $sram_register_bound ns"
    }
    lassign $best net driver score skew
    hang_macro $name $net $driver $pins $x $y
    puts "CTS [$macro getName] hangs on [$net getName] by $driver, capture registers [format %.3f $skew] ns after the clock pins"
}
global_connect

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
# Setup reads about 0.6 ns worse at global route than here, so the repair
# after the tree works to tree_setup_margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $tree_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
set keep_launch_nets 1
source flow/keep_slices.tcl
estimate_parasitics -placement
global_connect

write_db $out_dir/$design.odb
source flow/report.tcl
