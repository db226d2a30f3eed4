# GRADE: CLOCK SLEW AT THE TYPICAL CORNER
# The specification's clock slew limit is 150 ps at the typical corner, which
# the stages before this one do not time. After the repair stage's full
# reroute, the tree's net18030 ran 861.55 um from max_length18038
# (sg13g2_buf_8) across the middle SRAM row to its one sink,
# u_capture.term_qs_q[6], and that clock pin saw 151.37 ps at typical
# (signoff-13), where g117-3 had routed the net in 782 um. This stage is an ECO
# on the repair stage's routed database: it times the block at the typical
# corner on that stage's extraction, gives the driver of each clock net whose
# sinks see more than clock_slew_target the next larger buffer, legalizes it
# with every other cell locked, routes its two nets again, and stops if any
# clock pin is still over the limit on its own extraction.
set clock_slew_limit 0.150
set clock_slew_target 0.140
set buffer_sizes {1 2 4 8 16}

source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
set input_dir [file dirname $::env(INPUT_DB)]
eval [exec grep {^set cut_resistances} flow/rc.tcl]

define_corners typ
foreach lib $slow_libs {
    set typical [string map {slow_1p08V_125C typ_1p20V_25C} $lib]
    if {$typical eq $lib || ![file exists $typical]} {
        error "clock slew: no typical Liberty beside $lib"
    }
    read_liberty -corner typ $typical
}
read_db $::env(INPUT_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $grade_dir/acq.sdc

# Clock pins over the target, and the driver of each of their nets.
proc clock_slews {} {
    global block
    set slews [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0
        set worst_pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                    && ([[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock])} {
                # The limit is that of the registers' and the SRAMs' clock
                # pins; the tree's own buffers are not held to it.
                set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set slew [get_property [get_pins $name] slew_max]
                if {![string is double -strict $slew]} {
                    error "clock slew: no slew at $name"
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
        }
        dict set slews $net [list $driver $worst $worst_pin]
    }
    if {![dict size $slews]} {
        error "clock slew: no clock net found"
    }
    return $slews
}
read_spef -corner typ $input_dir/$design.spef
set resizes {}
dict for {net entry} [clock_slews] {
    lassign $entry driver worst pin
    if {$worst <= $clock_slew_target} {
        continue
    }
    if {$driver eq ""} {
        error "clock slew: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
        error "clock slew: $pin sees [format %.1f [expr {$worst * 1000}]] ps, and its driver [$inst getName] is $master, not a buffer"
    }
    set next [lindex $buffer_sizes [expr {[lsearch -exact $buffer_sizes $size] + 1}]]
    if {$next eq ""} {
        error "clock slew: $pin sees [format %.1f [expr {$worst * 1000}]] ps behind the largest buffer [$inst getName]"
    }
    lappend resizes $inst sg13g2_buf_$next
    puts "CLOCK SLEW $pin [format %.1f [expr {$worst * 1000}]] ps at typical: [$inst getName] $master to sg13g2_buf_$next"
}
set resized [dict keys $resizes]
puts "CLOCK SLEW [llength $resized] drivers resized"

if {[llength $resized]} {
    # Legalization with every other cell locked, then the resized cells'
    # nets lose their wires and are routed again.
    remove_fillers
    if {[grt::have_routes]} {
        global_route -start_incremental
    }
    dict for {inst master} $resizes {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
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
    set touched 0
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
        }
    }
    puts "CLOCK SLEW wires of $touched nets removed"
    if {[grt::have_routes]} {
        global_route -end_incremental
    } else {
        global_route -congestion_iterations 50
    }
    detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1
    if {[check_antennas -report_file $out_dir/antenna.rpt]} {
        error "clock slew: the nets routed again break the antenna rules ($out_dir/antenna.rpt)"
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
if {![design_is_routed -verbose]} {
    error "clock slew: unrouted nets remain"
}
write_db $out_dir/$design.odb

# GATE
# Every clock pin against the limit at typical, on this stage's own
# extraction at nominal RC.
set tech [ord::get_db_tech]
foreach {layer ohms} $cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner typ $out_dir/$design.spef
set over 0
set worst 0
dict for {net entry} [clock_slews] {
    lassign $entry driver slew pin
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
    }
    if {$slew > $clock_slew_limit} {
        puts "CLOCK SLEW $pin [format %.1f [expr {$slew * 1000}]] ps at typical, over [format %.0f [expr {$clock_slew_limit * 1000}]]"
        incr over
    }
}
puts "CLOCK SLEW worst [format %.1f [expr {$worst * 1000}]] ps at typical ($worst_pin), $over pins over"
if {$over} {
    error "clock slew: $over clock pins over [format %.0f [expr {$clock_slew_limit * 1000}]] ps at typical"
}
