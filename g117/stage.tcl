# The grade runs the release's stage scripts under this wrapper. Its settings
# are read right after the release's, and its SDC stands in for the release's,
# so that no file of the release changes.
set grade_dir [file dirname [info script]]
rename source release_source
proc source {args} {
    set result [uplevel 1 [list release_source {*}$args]]
    if {[lindex $args end] eq "flow/settings.tcl"} {
        uplevel 1 [list release_source $::grade_dir/settings.tcl]
    }
    return $result
}
if {[info commands read_sdc] ne ""} {
    rename read_sdc release_read_sdc
    proc read_sdc {args} {
        set args [lmap arg $args {expr {$arg eq "flow/acq.sdc" ? "$::grade_dir/acq.sdc" : $arg}}]
        uplevel 1 [list release_read_sdc {*}$args]
    }
}

source $::env(STAGE_SCRIPT)
