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
    set path $out_dir/$design.$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $path

    # SUPPLY PINS
    # write_timing_model lists VDD and VSS as signal inputs. They are written
    # as supply pins, as in the kit's own views, so that the chip's netlist
    # leaves them out and its tools take them for the block's supplies.
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> volts]} {
        error "timing_view.tcl: $path has no nominal voltage"
    }
    foreach {name type} {VDD primary_power VSS primary_ground} {
        set found [regsub "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}\n" $text \
            "\n    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n" text]
        if {$found != 1} {
            error "timing_view.tcl: $path lists $name $found times as a plain input"
        }
    }
    regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n" text

    # AREA
    # The command gives its own sum of areas, written without a semicolon.
    # The macro takes its whole outline.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    if {[regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $outline_area;\n" text] != 1} {
        error "timing_view.tcl: $path has no cell area"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel

    source flow/input_ocv.tcl
} else {
    write_sdc -no_timestamp $out_dir/$design.$::env(MODE).sdc
}
