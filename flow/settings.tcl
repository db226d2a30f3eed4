# PLATFORM
set design acq
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_names {
    RM_IHPSG13_2P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macro_lefs {}
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach name $macro_names {
    lappend macro_lefs $sram_dir/lef/$name.lef
    lappend slow_libs $sram_dir/lib/${name}_slow_1p08V_125C.lib
    lappend fast_libs $sram_dir/lib/${name}_fast_1p32V_m55C.lib
}
set site CoreSite
# THREADS in the environment pins another count, for runs side by side.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# SYNTHESIS
set synth_clock_ps 9430
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
# The RTL instantiates its own sg13g2_slgcp_1 clock gates. Flops map to plain
# flops here and become scan flops in the floorplan stage.
set dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
}

# SCAN
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains_acq 7
set scan_chains_hclk 1

# FLOORPLAN
# The outline was fixed at RTL freeze from the synthesized area with scan flops
# at 54% utilization and 1.6 to 1. The floorplan stage still prints the size
# derived from the netlist beside it.
set core_width 2658.24
set core_height 1663.20
set core_utilization 0.54
set core_aspect 1.6
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set routing_adjustment 0.3

# MACROS
set macro_column_gap 60.0
set macro_halo 10.0
set row_cut_halo_y 1.0
set control_channel 150.0

# PINS
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_width 0.30
set pin_depth 1.00

# SLICES
set slice_free_rows 1

# POWER GRID
set rail_width 0.44
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 30.0
set strap_offset 10.0
set top_layer TopMetal1
set top_width 4.0
set top_pitch 75.6
# A row shorter than this may miss every TopMetal1 strap, and its rails would
# float, so such rows are removed.
set row_min_length [expr {$top_pitch + $top_width}]

# PLACEMENT
set dont_use_place {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
}
set place_density 0.62
# Extracted, derated wires at sign-off read up to 5% over the Liberty slew
# limit where placement estimates were just inside it. repair_design works to
# 80% of the slew and capacitance limits.
set slew_margin 20
set cap_margin 20
set port_buffer sg13g2_buf_4
set setup_margin 0.0
set place_pad_global 1
set place_pad_detail 0
set max_fanout 8

# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most
# 8 sinks. The trunk is buffered every 200 um, and the clock gates stand in the
# middle of their registers, which took the mean insertion at the slow corner
# from 3.96 to 3.53 ns. Each SRAM wrapper's pin registers hang on a subtree of
# their own, from a wrapper_root_buffer at the pin edge.
set macro_clock_names {A_CLK B_CLK}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 50
set clock_buffer_distance 200
# Clock nets of 300 to 600 um are left whole. Split after the tree builder's
# balancing, they spread the register arrivals over 1.5 ns at the slow corner.
set clock_wire_length 600
set move_clock_gates 1
set wrapper_subtrees 1
set wrapper_root_buffer sg13g2_buf_8
# Endpoints held at the margin in groute-2 lost up to 0.116 ns of hold by
# sign-off at the fast corner on data paths between two clock branches, with
# the wire estimates of flow/rc.tcl, and up to 0.051 ns on scan hops within a
# branch. The chains keep to one branch, so the data paths set the margin.
set hold_margin 0.15

# ROUTING
set layer_adjustments {
    Metal2    0.65
    Metal3    0.50
    Metal4    0.15
    Metal5    0.15
    TopMetal1 0.15
}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
