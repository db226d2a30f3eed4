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
# may split far loads onto new nets, so incremental global routing starts
# ahead of it, and those nets get global routes too.
remove_fillers
global_route -start_incremental
source flow/keep_slices.tcl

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
# The SDC is read on the extracted layout, as in the final stage.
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
set eco_margin 10
set eco_setup_margin 0.02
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
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# WIRES AT MACRO PINS AND PORTS
# The router leaves short diagonal jogs on some nets at the SRAM pin edges and
# at the ports, and refuses to read them back (DRT-1010). In the integrated
# run they were on 70 such nets, reported a few dozen at a time, so the wires
# of every net on a macro pin or a port are removed and routed again on their
# guides.
set edge_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set at_edge [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set at_edge 1
        }
    }
    if {$at_edge} {
        odb::dbWire_destroy [$net getWire]
        incr edge_nets
    }
}
puts "ECO wires of $edge_nets nets at macro pins and ports removed"

# DETAILED ROUTE
# The router can stop on wires of untouched nets that it wrote itself:
# DRT-1010 (a non-orthogonal wire, seen at the SRAM pins of final-2) or
# DRT-1231 (a pin without an access point). The wires of the nets it names are
# removed and it runs again. If it stops once more, or names no net, every
# signal wire is removed and the block is routed again on its guides.
set route_options [list -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1]
proc remove_wires {names} {
    global block
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {$names eq "all" || [dict exists $names [$net getName]]} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    return $removed
}
# tee runs its command as a list in its own scope, so the options are
# substituted here.
if {[catch {tee -variable route_messages [list detailed_route {*}$route_options]} message]} {
    set stopped [dict create]
    foreach {line name} [regexp -all -inline -line {\[ERROR DRT-(?:1010|1231)\].* net (\S+)$} $route_messages] {
        dict set stopped $name 1
    }
    puts "ECO detailed route stopped ($message), wires of [remove_wires $stopped] nets removed"
    if {![dict size $stopped] || [catch {detailed_route {*}$route_options} message]} {
        puts "ECO detailed route stopped again ($message), wires of [remove_wires all] nets removed"
        detailed_route {*}$route_options
    }
}

# ANTENNAS
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out_dir/antenna.rpt]} {incr round} {
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}
check_antennas -report_file $out_dir/antenna.rpt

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
