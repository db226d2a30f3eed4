source flow/settings.tcl
set_thread_count 1
set out_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/$design.abstract.lef

# OBSTRUCTIONS
# The abstract obstructs each used layer only up to the highest shape, which
# on final-2 left a 10.7 um strip along the north edge open on every layer.
# Every layer from Metal1 to the block's top routing layer is obstructed over
# the whole outline instead, and TopMetal2 stays free for the chip's grid.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    append obstruction "    LAYER [$layer getName] ;\n      RECT $outline ;\n"
    if {[$layer getName] eq $max_routing_layer} {
        break
    }
}
append obstruction "  END\n"

set channel [open $out_dir/$design.abstract.lef]
set text [read $channel]
close $channel
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
    error "views.tcl: the abstract has no obstruction section to replace"
}
set channel [open $out_dir/$design.lef w]
puts -nonewline $channel $text
close $channel
file delete $out_dir/$design.abstract.lef
