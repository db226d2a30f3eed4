yosys -import
source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set include_dirs $::env(RTL_INCLUDE)
set mapping_lib [lindex $slow_libs 0]

# LIBRARIES
# The kit's cells and SRAMs are read as black boxes so that the RTL can instantiate them.
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}

# ELABORATION
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
foreach dir $include_dirs {
    lappend slang_args -I $dir
}
foreach name [concat $macro_names sg13g2_slgcp_1] {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Flattening leaves several names on one net and keeps the shallowest. A mark on
# each register's own wire keeps that name instead, so that a wrapper's pin
# registers stay rd_data_q and wr_data_q rather than taking the name of a lane net.
setattr -set register_name 1 {t:$*dff*} {%co:+[Q]} {w:*} %i

# Every SRAM keeps its own pin registers. Flat synthesis would otherwise merge
# equal address registers of two banks into one flop between the macro rows.
foreach macro [split [string trim [tee -q -s result.string select -list {t:RM_IHPSG13_*}]] "\n"] {
    set wrapper [string map [list $design/ "" .u_macro ""] $macro]
    setattr -set keep 1 {t:$*dff*} "c:\$driver\$$wrapper.*" %i
}
# Equal registers, such as the two lanes' code addresses, would be merged under
# one name, which leaves the other register without a partner in the RTL
# comparison. Every other register is held apart through synthesis, and the
# hold is lifted before mapping so that unused and constant flops still go.
setattr -set keep 1 -set merge_guard 1 {t:$*dff*} {a:keep} %d

# -nordff keeps registers out of ROM read ports. Otherwise the twiddle table's
# index register is moved behind the table, which leaves the lanes' index mux
# and the whole table decode in one cycle.
synth -flatten -nordff -top $design -run :fine
synth -nordff -top $design -run fine:
chformal -remove
delete t:\$print
opt -purge

# MERGE GUARD LIFTED
setattr -unset keep {a:merge_guard}
setattr -unset merge_guard
opt_dff
opt_clean -purge

# REGISTER NAMES
# Each flop takes the name of the register bit it holds, so that later stages find the SRAM pin registers by name.
splitnets
yosys rename -wire -move-to-cell t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $mapping_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script flow/abc.script -liberty $mapping_lib {*}$dont_use_args \
    -constr $constraints -D $synth_clock_ps
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# CHECKS AND OUTPUT
tee -o $out_dir/check.rpt check -mapped
check -assert -mapped
tee -o $out_dir/stat.rpt stat -liberty $mapping_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# CELLS BY KIND
proc count {selection} {
    regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
    return $number
}
set channel [open $out_dir/cells.rpt w]
set counted 0
foreach {kind pattern} {
    flop        t:sg13g2_*df*
    clock_gate  t:sg13g2_*lgcp*
    tie         t:sg13g2_tie*
    buffer      t:sg13g2_buf_*
    inverter    t:sg13g2_inv_*
} {
    set number [count $pattern]
    incr counted $number
    puts $channel [format "%-12s %7d" $kind $number]
}
set all [count t:sg13g2_*]
puts $channel [format "%-12s %7d" logic [expr {$all - $counted}]]
puts $channel [format "%-12s %7d" "all cells" $all]
puts $channel [format "%-12s %7d" macro [count t:RM_IHPSG13_*]]
close $channel
