source flow/settings.tcl
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails meet TopMetal1 straps directly. The TopMetal1 straps are the
# block's supply pins, and TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch \
    -offset [expr {$top_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# SRAM GRID
# The SRAM supplies are upright Metal4 pins. Metal5 straps across each macro
# reach them and climb to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_layer]

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
write_db $out_dir/$design.odb
