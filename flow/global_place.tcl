source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
# The scan chains are stitched after this stage, and every SCD pin is still
# open, so only the names in the SDC are checked here.
set check_endpoints 0
source flow/constraints.tcl
source flow/rc.tcl
set_dont_use $dont_use_place

# ROUTING MODEL
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
    -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/$design.odb
