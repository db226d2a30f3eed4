source flow/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
source flow/rc.tcl
extract_corners $::env(SPEF_PREFIX)
