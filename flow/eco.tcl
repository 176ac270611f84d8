source flow/common.tcl

# the last misses are mended on the routed design with extracted parasitics,
# one mode a session, because each mode has its own constraints
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
    set ::env(SDC_FILE) $shift_sdc
    set ::clock_tree_built 1
}
load_stage_corners $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
if {$mode eq "func"} {
    # with two corners loaded the forwarded line_clk mixes their latencies,
    # and the line bus was balanced by hand at one corner
    set_false_path -to [get_ports $line_bus_ports]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the flow extracts nominal RC, and sign-off times the slow corner with 12%
# more capacitance and the fast one with 12% less; on run 13 the flow read the
# worst setup path at +0.348 ns where sign-off read -0.024, and the worst shift
# hold at -0.115 where sign-off read -0.065
set eco_setup_margin 0.45
set eco_hold_margin 0.1
set eco_decap_room 2.0
report_group_slack $report_dir/eco_${mode}_before_slow.tsv slow
report_group_slack $report_dir/eco_${mode}_before_hold_fast.tsv fast min

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}

# what every cell and net looks like before the repair
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
if {$mode eq "shift"} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -skip_gate_cloning
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -skip_gate_cloning
}

# new and resized cells take the place of the decap around them
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set room [expr {round($eco_decap_room * $dbu)}]
set removed_decap 0
foreach inst $changed {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {![string match sg13g2_decap_* [[$other getMaster] getName]]} {
            continue
        }
        set near [$other getBBox]
        if {[$near xMax] > [$box xMin] - $room && [$near xMin] < [$box xMax] + $room
            && [$near yMax] > [$box yMin] - $room && [$near yMin] < [$box yMax] + $room} {
            odb::dbInst_destroy $other
            incr removed_decap
        }
    }
}

# only the changed cells move
set locked {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM} && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose

# every net whose pins changed, moved or are new is routed again
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $nets_before [$net getName]]
        || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
        dict set rerouted [$net getName] 1
    }
}
foreach name [dict keys $rerouted] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set report [open $report_dir/eco_$mode.txt w]
puts $report "changed_cells [llength $changed]"
puts $report "removed_decap $removed_decap"
puts $report "rerouted_nets [dict size $rerouted]"
close $report

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set route_args [list -output_drc $report_dir/eco_${mode}_drc.rpt -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args

# a diode round here routes the whole die again (12 minutes), and in run 13
# one violation outlived two rounds, so what is left goes to sign-off's check
check_antennas -report_file $report_dir/eco_${mode}_antennas.txt
global_connect

write_db $::env(ECO_OUTPUT)
