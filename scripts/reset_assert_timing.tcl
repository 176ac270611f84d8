source flow/common.tcl

# one corner a session, as sign-off times them
set corner $::env(RESET_CORNER)
set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
set ::clock_tree_built 1
load_stage $::env(RESET_INPUT) $libs
set_propagated_clock [all_clocks]
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
    read_spef $::env(RESET_SPEF)
} else {
    estimate_parasitics -placement
}

# registers of the chip reset in the core domain: every flop whose reset pin
# lies on the net tree behind the core reset synchronizer
set block [ord::get_db_block]
set chip_flops [dict create]
set nets [list [[[$block findInst u_core.u_core_reset_sync.stage2_reg] findITerm Q] getNet]]
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                dict set chip_flops [string map {\\ ""} [$inst getName]] 1
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
if {[dict size $chip_flops] == 0} {
    puts "FAIL $corner: no register found on the core chip reset"
    exit 1
}

# the datapath reset is asserted by a core_clk edge of datapath_hold, and its
# clear reaches further registers through the clear arcs of the datapath
# flops, which the timer leaves untimed unless told to follow them. The mask
# rises on the same edge as the hold and stays high while the clear spreads,
# so it is held at 1 at the two mask cells.
if {[info exists ::env(RESET_CLEAR_ARCS)] && $::env(RESET_CLEAR_ARCS) eq "0"} {
    set sta_preset_clear_arcs_enabled 0
} else {
    set sta_preset_clear_arcs_enabled 1
}
if {![info exists ::env(RESET_MASK_HELD)] || $::env(RESET_MASK_HELD) ne "0"} {
    set_case_analysis 1 [get_pins {u_core.u_lookup.u_lookup_mask/A u_core.u_lookup.u_frame_mask/A}]
}

set source [get_cells u_core.u_regs.datapath_hold_reg]
set through [get_pins u_core.u_core_datapath_reset_sync.stage2_reg/Q]
set failed 0
set report [open $::env(RESET_REPORT) w]
puts $report "corner\tcheck\tclass\tendpoint\tslack_ns"

foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $source -through $through -path_delay $delay -sort_by_slack \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $corner $check: no path from datapath_hold through the core datapath reset"
        set failed 1
        continue
    }
    set chip 0
    set other 0
    set worst ""
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set class [expr {[dict exists $chip_flops [lindex [split $name /] 0]] ? "chip" : "other"}]
        puts $report [format "%s\t%s\t%s\t%s\t%.3f" $corner $check $class $name $slack]
        if {$class eq "chip"} {
            incr chip
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_name $name
            }
        } else {
            incr other
        }
    }
    if {$chip == 0} {
        puts "PASS $corner $check: no register of the chip reset reached through the clear arcs ($other other endpoints)"
        continue
    }
    set line [format "%s %s: %d registers of the chip reset reached through the clear arcs, worst slack %.3f ns at %s (%d other endpoints)" \
        $corner $check $chip $worst $worst_name $other]
    if {$worst < 0} {
        puts "FAIL $line"
        set failed 1
    } else {
        puts "PASS $line"
    }
}
close $report

if {$failed} {
    exit 1
}
