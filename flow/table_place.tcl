source flow/settings.tcl
set out_dir $::env(STAGE_DIR)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TWIDDLE PART REGISTERS AT THEIR DECODE
# Global placement puts the twiddle table's decode in the control band, where
# it finds room, and the part_* registers that capture it up to 800 um to the
# east, nearer the unfold and the lanes. Each decode output then drives a
# long wire from a minimum-size gate: after repair at global route the net
# into u_twiddle.part_sin_q[1] still took 2.6 ns (groute-5), and the decode
# missed setup by 0.320 ns at sign-off (signoff-3). The cycle after the part
# registers holds only the choice of part, the unfold and the negation, so
# each part register is moved here to the gate that drives it through any
# buffers, and the buffers are removed. The long wire then lies in that
# short cycle. Detailed placement legalizes the registers in the next stage,
# and its repair buffers the nets again where needed.
set moved 0
set buffers {}
foreach inst [$block getInsts] {
    if {![string match {u_twiddle.part_[sc]*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set net [[$inst findITerm D] getNet]
    set driver ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} {
        error "TABLE: [$inst getName] has no driver on its data input"
    }
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "TABLE %s: moved %.1f um to its driver %s" [$inst getName] \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [$driver getName]]
    incr moved
}
# Bits that are constant over a part were removed in synthesis.
if {$moved < 100} {
    error "TABLE: only $moved part registers found"
}
puts "TABLE $moved part registers moved"
if {[llength $buffers]} {
    set cells {}
    foreach name [lsort -unique $buffers] {
        set cell [get_cells -quiet [string map {\\ ""} $name]]
        if {[llength $cell] != 1} {
            error "TABLE: buffer $name not found"
        }
        lappend cells $cell
    }
    puts "TABLE [llength $cells] buffers removed from the part registers' inputs"
    remove_buffers {*}$cells
}
write_db $out_dir/$design.odb
