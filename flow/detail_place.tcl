source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
source flow/constraints.tcl
source flow/rc.tcl
set_dont_use $dont_use_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_en and
# test_mode get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name input_$port -net_name ${port}_buffered -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [expr {[$box yMax] + 20000}]]]
}

# SLICE REGISTERS
source flow/keep_slices.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# DETAILED PLACEMENT
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# MACROS
# check_placement judges the standard cells, so every macro is held here to
# the core, the manufacturing grid and the other macros' outlines.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        error "macro [$macro getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# SUPPLIES
# Buffers from the repair steps come without supply connections.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out_dir/$design.odb
source flow/report.tcl

# SHIFT MODE CONSTRAINTS
# The stage runs in mode func. The SDC is read once more in mode shift, so
# that a name or an endpoint missed only there also stops the flow.
set ::env(MODE) shift
source flow/constraints.tcl
