source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
set out_dir $::env(STAGE_DIR)
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
source flow/rc.tcl

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_power.v

# PARASITICS
extract_corners $out_dir/$design
read_corner_spefs $out_dir/$design

# CONSTRAINTS
# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read on the extracted layout.
# Read before them, it put the slow hold of a scan input 49 ps off sign-off.
# The parasitics are read again after it, because the timer keeps each net's
# reduced model from before a later set_load.
set ::clock_tree_built 1
source flow/constraints.tcl
read_corner_spefs $out_dir/$design
write_sdc -no_timestamp $out_dir/$design.sdc

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [sta::scenes] {
    report_check_types -max_slew -max_capacitance -scenes $scene -digits 4
}
source flow/report.tcl
