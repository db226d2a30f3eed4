source flow/settings.tcl
set_thread_count 1
set corner $::env(CORNER)
set out_dir $::env(STAGE_DIR)

# ONE CORNER
# Each session loads one corner alone. With both loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output, which hides hold
# misses at the chip.
switch $corner {
    slow_1p08V_125C { set libs $slow_libs }
    fast_1p32V_m40C { set libs $fast_libs }
    default { error "timing_view.tcl: no corner $corner" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source flow/constraints.tcl

# VIEW
if {$::env(VIEW) eq "liberty"} {
    # write_timing_model adds its own load index to the SDC's 20 fF, which
    # made every clock-to-output arc 27 ps slow at slow_1p08V_125C. The load is
    # set to 0 first, and the SPEF is read again so that the new load is timed.
    set_load 0 [all_outputs]
    read_spef $::env(SPEF)
    write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/$design.$corner.lib
} else {
    write_sdc -no_timestamp $out_dir/$design.$::env(MODE).sdc
}
