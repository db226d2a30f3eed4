source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)

# LIBRARIES AND NETLIST
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc flow/acq.sdc

# SYNTHESIS BUFFERS
# ABC buffers for its own load model. They are removed here and the placed
# design is buffered again from real distances.
remove_buffers

# SCAN FLOPS
# odb can't swap masters whose pins differ, so each flop is made again as its
# scan twin under the same name. SCE joins scan_en here, and SCD stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_flop_map [$master getName]]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    set plain_area [expr {$plain_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    set scan_area [expr {$scan_area + [$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
}
puts "FLOORPLAN scan flops replace [format %.0f $plain_area] um2 of flops with [format %.0f $scan_area] um2"

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        set site_width [ord::dbu_to_microns [$site_object getWidth]]
        set row_height [ord::dbu_to_microns [$site_object getHeight]]
    }
}
set derived_height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set derived_width [expr {$site_width * round($core_area / $derived_height / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "FLOORPLAN standard cells with scan flops        [format %10.0f $cell_area] um2"
puts "FLOORPLAN macros                                [format %10.0f $macro_area] um2"
puts "FLOORPLAN core at [format %.0f [expr {100 * $core_utilization}]]% utilization              [format %10.0f $core_area] um2"
puts "FLOORPLAN derived core at $core_aspect to 1             [format %.2f $derived_width] x [format %.2f $derived_height] um"
puts "FLOORPLAN frozen core                           [format %.2f $core_width] x [format %.2f $core_height] um"
puts "FLOORPLAN frozen core utilization               [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts "FLOORPLAN die with margins of $core_margin_x and $core_margin_y um    [format %.2f $die_width] x [format %.2f $die_height] um"

# OUTLINE AND ROWS
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
# The platform's own tracks miss the cell pin grid. Metal1 to Metal5 use the
# cells' pitches instead, and TopMetal2 gets no tracks because the chip owns it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# TIE CELLS
# One tie cell drives every constant in the netlist. Each load gets its own
# before placement, within the fanout limit and next to the pin it holds.
set tie_low_pin [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
set tie_high_pin [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation 2 $tie_low_pin
repair_tie_fanout -separation 2 $tie_high_pin

report_design_area
write_db $out_dir/$design.odb
