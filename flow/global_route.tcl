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
set ::clock_tree_built 1
source flow/constraints.tcl
# scan_en stays free in the flow, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
source flow/rc.tcl
set_dont_use $dont_use_place
set block [ord::get_db_block]

# MACRO ANTENNA DIODES
# The SRAM abstracts carry no antenna areas, so the router can't judge a net
# that crosses a macro edge. Each macro input driven by logic, and each gate
# that a macro output drives, gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net iterm} {
    global block diode_master diodes
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diodes]]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
}
# The diodes join the kept nets at the SRAM pins, so those nets' marks are
# lifted for this step.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $net $load
                }
            }
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
                set tied 1
            }
        }
        if {!$tied} {
            add_diode $net $iterm
        }
    }
}
puts "GRT $diodes diodes at macro pins"
global_connect
source flow/keep_slices.tcl
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Metal2 and Metal3 carry the cells' pin access and the buses out of the macro
# channels, so they are derated most. Nothing routes above TopMetal1.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED ESTIMATES
# The twiddle decode, repaired here to 0.000 ns, read -0.477 ns once the
# routed block was extracted (groute-b4 and eco-3 of final-4), so setup is
# repaired to route_setup_margin.
set route_setup_margin 0.3
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
global_connect

# ANTENNAS
# A diode may land on a kept net, so the net marks are lifted for the repair.
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
source flow/keep_slices.tcl
check_placement -verbose
estimate_parasitics -global_routing

write_db $out_dir/$design.odb
source flow/report.tcl
