# WIRE ESTIMATES BY CORNER
# The layer values are the platform's, which were fitted to the nominal
# extraction rules. Sign-off extracts once with those rules and then scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, resistance
# unchanged, so the estimates are scaled the same way. A single-corner stage
# times the slow Liberty and takes the slow values. Every value is set with
# -corner, because set_layer_rc without it also writes the database's layer
# and via resistances.
set capacitance_scale {slow 1.12 fast 0.88 default 1.12}
set layer_rc {
    Metal1    8.54576E-03 1.0E-10
    Metal2    2.53519E-03 1.69121E-04
    Metal3    1.54329E-03 1.82832E-04
    Metal4    6.31424E-04 1.66454E-04
    Metal5    6.84051E-04 8.57431E-05
    TopMetal1 1.28049E-05 1.10850E-04
}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}
# Cut resistances in ohms, as in the technology LEF and at sign-off.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

foreach scene [sta::scenes] {
    set scale [dict get $capacitance_scale $scene]
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $scene -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via ohms} $cut_resistances {
        if {$via ne "Cont"} {
            set_layer_rc -corner $scene -via $via -resistance [expr {$ohms / 1000.0}]
        }
    }
    set_wire_rc -corner $scene -signal -resistance [lindex $signal_wire_rc 0] \
        -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}]
    set_wire_rc -corner $scene -clock -resistance [lindex $clock_wire_rc 0] \
        -capacitance [expr {[lindex $clock_wire_rc 1] * $scale}]
}

# EXTRACTION BY CORNER
# The routed layout is extracted once at nominal RC into PREFIX.spef. Each
# corner's file is a copy whose capacitance unit carries the corner's scale,
# which is how sign-off writes its own.
set spef_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

proc extract_corners {prefix} {
    global platform_dir cut_resistances capacitance_scale spef_corners
    set tech [ord::get_db_tech]
    foreach {layer ohms} $cut_resistances {
        [$tech findLayer $layer] setResistance $ohms
    }
    if {![info exists ::rcx_corner_defined]} {
        define_process_corner -ext_model_index 0 nominal
        set ::rcx_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $prefix.spef

    set channel [open $prefix.spef]
    set text [read $channel]
    close $channel
    set unit [string first "\n*C_UNIT 1 PF\n" $text]
    if {$unit < 0} {
        error "$prefix.spef has no line '*C_UNIT 1 PF'"
    }
    foreach {scene name} $spef_corners {
        set channel [open $prefix.$name.spef w]
        puts -nonewline $channel [string replace $text $unit [expr {$unit + 13}] \
            "\n*C_UNIT [dict get $capacitance_scale $scene] PF\n"]
        close $channel
    }
}

proc read_corner_spefs {prefix} {
    global spef_corners
    foreach {scene name} $spef_corners {
        read_spef -corner $scene $prefix.$name.spef
    }
}
