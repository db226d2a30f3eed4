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

# MODE SHIFT
# The other stages time mode func, where rst_acq_n has no hold check. In mode
# shift the pin clears the engine through the synchronizer's bypass, so its
# removal checks are repaired here, on the global route.
set ::env(MODE) shift
set ::clock_tree_built 1
source flow/constraints.tcl
source flow/rc.tcl
set_dont_use $dont_use_place
source flow/keep_slices.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
report_check_types -recovery -removal -violators

# HOLD AND REMOVAL REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -recovery -removal -violators

write_db $out_dir/$design.odb
source flow/report.tcl
