source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc flow/acq.sdc
source $platform_dir/setRC.tcl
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

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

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

write_db $out_dir/$design.odb
source flow/report.tcl
