# READ CONSTRAINTS
# OpenSTA only warns when a get_* in the SDC matches nothing, and then drops
# the constraint. The messages are captured here so that such a name stops the
# stage instead.
tee -variable constraint_messages {read_sdc flow/acq.sdc}
set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].* not found\.$} $constraint_messages]
if {[llength $unmatched]} {
    error "flow/acq.sdc in mode $::env(MODE): [llength $unmatched] names match nothing"
}

# CHECK CONSTRAINTS
if {(![info exists check_endpoints] || $check_endpoints) && ![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "flow/acq.sdc in mode $::env(MODE): unconstrained endpoints or unclocked registers"
}
