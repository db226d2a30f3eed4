source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
source flow/keep_slices.tcl
if {![grt::have_routes]} {
    error "$::env(INPUT_DB) holds no global route"
}

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set route_options [list -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log \
    -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Each repair round adds diodes and routes the changed nets again.
# A diode may land on a kept net, so the net marks are lifted for the repair.
set block [ord::get_db_block]
for {set round 0} {$round < $antenna_rounds && [check_antennas -report_file $out_dir/antenna.rpt]} {incr round} {
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
    detailed_route {*}$route_options
}
source flow/keep_slices.tcl
check_antennas -report_file $out_dir/antenna.rpt

# FILL
# Plain fill only, since the decap cells break Metal1 spacing in the kit's deck.
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "unrouted nets remain"
}
report_design_area

write_db $out_dir/$design.odb
