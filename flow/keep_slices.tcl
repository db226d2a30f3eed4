set block [ord::get_db_block]
set pass_through {^sg13g2_(buf_[0-9]+|dlygate\w+|inv_[0-9]+)$}
set slice_reach [expr {60 * [$block getDbUnitsPerMicron]}]
set split_master [[ord::get_db] findMaster sg13g2_buf_2]

# PIN PATHS
# Every signal pin of an SRAM, its clock aside, is traced to its register
# through buffers, delay cells and inverters.
set kept_insts {}
set kept_nets {}
set register_outputs {}
set launch_nets {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
                || [[$iterm getMTerm] getName] in $macro_clock_names} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && [[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                    dict set kept_insts $inst 1
                    dict set kept_nets $net 1
                }
            }
            continue
        }
        for {set step 0} {$step < 64} {incr step} {
            set source ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set source $pin
                }
            }
            if {$source eq ""} {
                break
            }
            set inst [$source getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isSequential]} {
                dict set kept_insts $inst 1
                dict set kept_nets $net 1
                dict set register_outputs $net $source
                break
            }
            if {![regexp $pass_through $master]} {
                break
            }
            dict set kept_insts $inst 1
            dict set kept_nets $net 1
            dict set launch_nets $net 1
            set net [[$inst findITerm A] getNet]
        }
    }
}

# FAR LOADS
# A pin register's output may also feed a scan hop or a port buffer hundreds
# of microns away, which would stretch the SRAM net with it. Loads beyond
# 60 um are moved behind a buffer beside the register.
set splits 0
dict for {net source} $register_outputs {
    if {[$net isDoNotTouch]} {
        continue
    }
    set origin [$source getBBox]
    set far {}
    foreach load [$net getITerms] {
        if {$load eq $source || [dict exists $kept_insts [$load getInst]]} {
            continue
        }
        set box [$load getBBox]
        if {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter]) > $slice_reach} {
            lappend far $load
        }
    }
    foreach bterm [$net getBTerms] {
        error "keep_slices: [$net getName] of a pin register reaches port [$bterm getName] unbuffered"
    }
    if {![llength $far]} {
        continue
    }
    set register [$source getInst]
    set split [odb::dbInst_create $block $split_master [$register getName]_split]
    set split_net [odb::dbNet_create $block [$register getName]_split]
    [$split findITerm A] connect $net
    [$split findITerm X] connect $split_net
    foreach load $far {
        $load disconnect
        $load connect $split_net
    }
    $split setLocation [$origin xCenter] [$origin yCenter]
    $split setPlacementStatus PLACED
    incr splits
}
global_connect

# MARKS
# Placement is locked and the nets are dont_touch. A dont_touch mark on the
# registers themselves would stop repair_design at any net that feeds one of
# their D or SCD pins (RSZ-3006), and the tree builder at their clock pins. The
# SRAM inputs need about 0.4 ns of hold at the fast corner, which only delay
# cells in front of them give, so the clock tree stage sets keep_launch_nets
# to 0 for its repair and sources this file again after it.
if {![info exists keep_launch_nets]} {
    set keep_launch_nets 1
}
foreach inst [dict keys $kept_insts] {
    $inst setPlacementStatus LOCKED
}
foreach net [dict keys $kept_nets] {
    set launch [expr {[dict exists $register_outputs $net] || [dict exists $launch_nets $net]}]
    $net setDoNotTouch [expr {$keep_launch_nets || !$launch}]
}
puts "SLICES kept [dict size $kept_insts] cells and [dict size $kept_nets] nets at the SRAM pins, $splits far loads split off"
