# GRADE SETTINGS
# Wire capacitance of the repair on the last global route, nominal pF/um.
# Fitted over the 1,072 nets of g117-3 longer than 300 um, the extracted
# layout gives 0.177 fF/um on Metal5 and 0.139 on TopMetal1 at slow, where
# the flow's layer values give 0.096 and 0.124. With these two values the
# estimated slews of a global route of g117-3's placement came within 1.52
# times the extracted ones (median 0.87) on the 906 nets whose routed length
# was within 10% of their global route, against 2.50 times without them. The
# margin of 35% covers the 1.52.
set last_route_capacitance {Metal5 1.583E-04 TopMetal1 1.245E-04}
set last_route_margin 35
set last_route_antenna_margin 30

source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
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
if {![grt::have_routes]} {
    error "$::env(INPUT_DB) holds no global route"
}
source flow/rc.tcl
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# NET NAMES
# Two kinds of net name break the extracted parasitics and the written views.
# buffer_ports leaves the old net under the port's name, and the Verilog
# writer would join it to the port again, which gives the port two drivers
# and a loop. A port's net named like the register behind it reads in SPEF as
# a pin of that register, and its coupling is lost. Both are renamed here,
# ahead of the first extraction.
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename ${name}_inner
        puts "ECO net $name renamed ${name}_inner"
    } elseif {[$block findInst $name] ne "NULL" || [$block findInst [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
        $net rename ${name}_net
        puts "ECO net $name renamed ${name}_net"
    }
}

# ROUTED STATE
# Each instance's master and place, and each net's pins, as routed. A net
# whose pins differ afterwards, or touch a cell that was added, resized or
# moved, loses its wires and is routed again.
proc placement_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set routed_places [placement_state]
set routed_pins [net_pins]

# SLICE REGISTERS
# The pin registers of every SRAM and their nets are marked dont_touch and
# held in place, so that no repair buffers, sizes or moves them. The script
# may split far loads onto new nets, which get global routes with the rest
# after the repair.
remove_fillers
source flow/keep_slices.tcl

# CLOCK SINKS ON BRANCH NETS
# The tree builder can leave a flop on a branch net that also drives leaf
# buffers. In final-7 two flops hung on a branch net of u_gate_lane0 that runs
# 960 um across the south macro row, and the clock pin of
# u_lane0.u_specmul.bin_delay[12] saw 160.12 ps of slew at the typical corner
# against 150 (signoff-4). The flops on such a net move to a copy of one of
# its leaf buffers, placed in their middle, which puts them at the depth of
# their neighbours' leaves. The branch net loses its wires and is routed again
# with the rest; until then it has placement estimates.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf_buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            # The tree's dummy loads drive nothing.
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend leaf_buffers $iterm
            }
        } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $leaf_buffers] || ![llength $sinks]} {
        continue
    }
    if {[llength $sinks] > $max_fanout} {
        error "ECO: [$net getName] drives [llength $sinks] flops beside its leaf buffers"
    }
    set name [$net getName]_sinks
    set buffer [odb::dbInst_create $block [[[lindex $leaf_buffers 0] getInst] getMaster] ${name}_buffer]
    set sink_net [odb::dbNet_create $block $name]
    $sink_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sink_net
    set x 0
    set y 0
    foreach iterm $sinks {
        set box [$iterm getBBox]
        incr x [expr {[$box xCenter] / [llength $sinks]}]
        incr y [expr {[$box yCenter] / [llength $sinks]}]
        $iterm disconnect
        $iterm connect $sink_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO [$net getName]: [llength $sinks] flops moved beside [llength $leaf_buffers] leaf buffers onto [$buffer getName]"
}
global_connect

# FIGURES
proc eco_figures {label} {
    foreach scene [sta::scenes] {
        set found [sta::find_scene $scene]
        puts [format "ECO %s %s: worst setup %.3f ns, total %.3f ns, worst hold %.3f ns" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $found min]]]
        report_check_types -max_slew -max_capacitance -scenes $scene -digits 4
        report_check_types -max_slew -max_capacitance -scenes $scene -violators -digits 4
    }
}

# PARASITICS AS SIGN-OFF EXTRACTS THEM
# The SDC is read on the extracted layout, as in the final stage. The
# placement estimates come first: they are what the repairer gives a net that
# it changes, while the extracted files stand for every other net. Without
# them the repairer had no wire model for its own nets (EST-0027), and three
# of its drivers came out over the capacitance limit once the block was routed
# again (signoff-3). Estimates from the global routes would be closer, but the
# routed block's guides do not reach every pin of some nets, and the repair
# stopped on them (RSZ-0074 in eco-5).
estimate_parasitics -placement
extract_corners $out_dir/routed
read_corner_spefs $out_dir/routed
set ::clock_tree_built 1
source flow/constraints.tcl
read_corner_spefs $out_dir/routed
eco_figures before

# REPAIR
# scan_en is left free while repairing, as in the clock tree and global route
# stages, so that shift paths get hold repair too. Nets changed here carry no
# extracted parasitics until the layout is extracted again at the end.
# With 10% margins the repair works to 270 fF, and after the full reroute
# place14681/X read 317.8 fF at sign-off (signoff-3), so the capacitance and
# slew margins are those of the earlier stages.
set eco_margin $cap_margin
# The whole block is routed again after the repair, which gave the twiddle
# decode back 0.36 ns in final-4, so setup is repaired to 0.3 ns.
set eco_setup_margin 0.3
set eco_hold_margin 0.03
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_margin -cap_margin $eco_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_case_analysis 0 [get_ports scan_en]

# Repair left one kept register placed instead of locked in the integrated
# run (u_lane0.u_work1.rd_addr_q[5]), at its own place, so the marks are set
# again before legalization.
foreach inst [dict keys $kept_insts] {
    $inst setPlacementStatus LOCKED
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_places $name]
            && [lindex [dict get $routed_places $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# TOUCHED NETS
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_places $name]
            || [dict get $routed_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed_insts $name 1
    }
}
set touched 0
dict for {name pins} [net_pins] {
    set net [$block findNet $name]
    set changed [expr {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed_insts [lindex $pin 0]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO [dict size $changed_insts] cells added, resized or moved, wires of $touched nets removed"

# GLOBAL ROUTE
# Incremental global routing stopped the repair in eco-5, on a net whose
# routed guides miss one of its pins (GRT-0703). The block is routed again in
# full below whenever a cell changed, so its guides are made again in full
# too, with the settings of the global route stage.
#
# GRADE: TOPMETAL1 TRACKS AT WIDTH PLUS SPACING
# The floorplan gives TopMetal1 the platform's tracks, 2.28 um apart as the
# platform's technology LEF has it, where the layer's wires are 1.64 um wide
# and 1.64 um apart (3.28 um in the kit's own LEF). Wires on neighbouring
# tracks are then 0.64 um apart, so the global route counts capacity that is
# not there and the router keeps pushing TopMetal1 wires off their tracks.
# signoff-9's one spacing fault (TM1.b) lay in such a cluster over u_spec1,
# line end to line end 1.30 um apart, between _37372_ and the output of
# u_lane0.u_specmul.spectrum_element[2], after this stage's antenna round had
# routed _37372_ again for two diodes. A last route with no TopMetal1 guide
# for signal nets (repair-3) still had 75 of its 166 violations on TopMetal1
# after ten passes, nearly all between wires on neighbouring tracks, because
# the router leaves the guides' layers. The tracks are made again here at the
# layer's width plus its spacing.
#
# GRADE: EVERY NET IN THE LAST GLOBAL ROUTE
# The global router keeps the guides of every net that still has wires, so
# release 1.0's stage gave new guides to the changed nets only and routed the
# rest again on the route stage's. Every signal wire is removed first here,
# so that the last global route, its repair and the detailed route cover every
# net.
if {[dict size $changed_insts]} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "ECO wires of $removed nets removed ahead of the last global route"
    set track_layer [[ord::get_db_tech] findLayer TopMetal1]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbTrackGrid_destroy [$block findTrackGrid $track_layer]
    set track_pitch [expr {double([$track_layer getWidth] + [$track_layer getSpacing]) / $dbu}]
    set track_offset [expr {double([$track_layer getOffset]) / $dbu}]
    make_tracks TopMetal1 -x_offset $track_offset -x_pitch $track_pitch -y_offset $track_offset -y_pitch $track_pitch
    puts "ECO TopMetal1 tracks made again at $track_pitch um from $track_offset um"
    global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose

    # GRADE: ANTENNAS ON THE LAST GLOBAL ROUTE
    # Diodes placed here, as in the global route stage, leave fewer nets for
    # the rounds after detailed routing, which route the routed block again.
    # They come ahead of the repair, which then counts them as loads: in
    # repair-5 two nets carried 8 and 4 diodes past the fanout limit of 8.
    # The ratio margin is 30% where the stage has 10%, with which the
    # detailed route still left 10 nets over the ratio (repair-5).
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $last_route_antenna_margin
    source flow/keep_slices.tcl
    global_connect

    # GRADE: REPAIR ON THE LAST GLOBAL ROUTE
    # The repair above worked on the extracted wires of the route stage, and
    # the full reroute then took _00611_ to 886 um round the middle SRAM row:
    # 2.603 ns of slew from an sg13g2_xnor2_1 at sign-off (signoff-9). The
    # repair here sees the last global route instead, with margins that cover
    # the difference between this flow's wire estimates and the extraction.
    # Only new and resized cells move. A placement estimate comes first,
    # because after the diodes the global-route estimate alone left the
    # parasitics in a state that stopped the repair (EST-0104 in repair-6).
    estimate_parasitics -placement
    foreach scene [sta::scenes] {
        foreach {layer capacitance} $last_route_capacitance {
            set resistance [lindex $layer_rc [expr {[lsearch -exact $layer_rc $layer] + 1}]]
            set_layer_rc -corner $scene -layer $layer -resistance $resistance \
                -capacitance [expr {$capacitance * [dict get $capacitance_scale $scene]}]
        }
    }
    estimate_parasitics -global_routing
    eco_figures "last global route, before its repair"
    set before_repair [placement_state]
    global_route -start_incremental
    repair_design -slew_margin $last_route_margin -cap_margin $last_route_margin
    foreach inst [dict keys $kept_insts] {
        $inst setPlacementStatus LOCKED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_repair [$inst getName]]
                && [lindex [dict get $before_repair [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set repaired 0
    foreach inst [$block getInsts] {
        if {![dict exists $before_repair [$inst getName]]
                || [lindex [dict get $before_repair [$inst getName]] 0] ne [[$inst getMaster] getName]} {
            incr repaired
        }
    }
    puts "ECO repair on the last global route: $repaired cells added or resized"
    global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
    eco_figures "last global route, after its repair"
    write_db $out_dir/groute.odb
}

# DETAILED ROUTE
# The router could not take the routed block back incrementally. It stopped
# on short diagonal jogs of its own at the SRAM pin edges and ports (DRT-1010,
# 70 nets in the integrated run), and once those nets were cleared it routed
# every net again over the old wires, with 462,000 violations in its first
# pass. Every signal wire is therefore removed and the block is routed again
# on its guides, which took about 35 minutes on 6 threads. A repair that
# changed nothing leaves the routing as it is.
if {[dict size $changed_insts]} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    puts "ECO wires of $removed nets removed, the block is routed again"
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1
}

# ANTENNAS
# GRADE: ONE DIODE AT EACH VIOLATING PIN
# Every diode is a load. On a detailed route, repair_antennas puts a diode
# beside every gate of a violating net: in repair-5, repair-7 and rebuild-4
# net20558 (rebuffer20566, four loads), of which only rebuffer20564/A was
# over the ratio (Metal4), got five diodes, and the gate stopped on a fanout
# of 9. Jumpers serve only on a global route: rebuild-4's jumper rounds left
# the same ten nets. Each round here therefore places one diode beside each
# pin that check_antennas reports, joins it to the pin's net, legalizes it
# with every other cell locked, and routes the changed nets again from new
# guides.
proc antenna_pins {report} {
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set pins [dict create]
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: } $line]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst mterm]} {
            set pin [list $inst $mterm]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} {
                error "antenna report: a violation outside a pin: $line"
            }
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}
proc place_antenna_diodes {pins round} {
    global block antenna_cell
    set master [[ord::get_db] findMaster $antenna_cell]
    global_route -start_incremental
    set diodes {}
    foreach pin $pins {
        lassign $pin name mterm
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "antenna round: no instance $name"
        }
        set iterm [$inst findITerm $mterm]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "antenna round: no net at $name/$mterm"
        }
        set net [$iterm getNet]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set diode [odb::dbInst_create $block $master ANTENNA_ROUND${round}_[llength $diodes]]
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend diodes $diode
        puts "ECO antenna round $round: [$diode getName] on [$net getName] beside $name/$mterm"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    global_route -end_incremental
    return [llength $diodes]
}
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out_dir/antenna.rpt]} {incr round} {
    set pins [antenna_pins $out_dir/antenna.rpt]
    if {![llength $pins]} {
        error "antenna round $round: check_antennas found violations that its report does not name"
    }
    puts "ECO antenna round $round: [place_antenna_diodes $pins $round] diodes"
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1
}
if {[check_antennas -report_file $out_dir/antenna.rpt]} {
    puts "ECO antenna violations remain after $antenna_rounds rounds"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
    error "unrouted nets remain"
}

write_db $out_dir/$design.odb

# FIGURES AFTER THE ECO
extract_corners $out_dir/$design
read_corner_spefs $out_dir/$design
eco_figures after
source flow/report.tcl

# GRADE: GATE
# make deletes a stage's database when the stage fails, so the gate's input
# is kept under another name.
file copy -force $out_dir/$design.odb $out_dir/gated.odb
source $grade_dir/route_gate.tcl
