source flow/common.tcl

# the last misses are mended on the routed design with extracted parasitics,
# one mode a session, because each mode has its own constraints
set mode $::env(ECO_MODE)
# the round's name goes on its reports and on the cells that it adds
set eco_name $::env(ECO_NAME)
if {$mode eq "shift"} {
    set ::env(SDC_FILE) $shift_sdc
    set ::clock_tree_built 1
}

load_stage_corners $::env(ECO_INPUT)
set_propagated_clock [all_clocks]

# the global-route estimate comes first, because it replaces every net's
# parasitics; it makes the global route the source from which the repair
# estimates each net that it creates or changes, while the extracted
# parasitics read over it stay on every other net
tee -quiet -variable estimate_log {estimate_parasitics -global_routing}

# a round on a database that an earlier round resized can find nets whose
# global routes miss a pin (EST-0026), and the resizer then stops on such a
# net or on one that it changes beside it (RSZ-0074), even after those nets
# are routed again, so such a round estimates the nets that it creates or
# changes from placement
set block [ord::get_db_block]
set stale_nets [lsort -unique [regexp -all -inline {in net \S+\.} $estimate_log]]
if {[llength $stale_nets] > 0} {
    puts "global routes miss pins of [llength $stale_nets] nets, so the repair estimates from placement"
    estimate_parasitics -placement
}
set spef_base [file rootname $::env(ECO_SPEF)]
read_spef -corner slow ${spef_base}_max.spef
read_spef -corner fast ${spef_base}_min.spef
if {$mode eq "func"} {
    # with two corners loaded the forwarded line_clk mixes their latencies,
    # and the line bus was balanced by hand at one corner
    set_false_path -to [get_ports $line_bus_ports]
}

set dbu [$block getDbUnitsPerMicron]

# with the max and min RC files this session reads every setup and hold slack
# as sign-off does on the same database, so the margins only cover what the
# ECO's own legalization and rerouting change
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# a repeater on a long wire can land on logic in a full channel, and with
# every other cell held the legalizer needs free sites within reach, so the
# decap goes from a wider margin than the cell itself needs
set eco_decap_room 10.0
report_group_slack $report_dir/${eco_name}_before_slow.tsv slow
report_group_slack $report_dir/${eco_name}_before_hold_fast.tsv fast min

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}

# a new or resized cell takes the place of the decap around it
proc remove_decap_near {inst room} {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $room}]
    set right [expr {[$box xMax] + $room}]
    set bottom [expr {[$box yMin] - $room}]
    set top [expr {[$box yMax] + $room}]
    set kept {}
    set removed 0
    foreach entry $::decaps {
        lassign $entry decap x0 y0 x1 y1
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            odb::dbInst_destroy $decap
            incr removed
        } else {
            lappend kept $entry
        }
    }
    set ::decaps $kept
    return $removed
}

# legalizes the given cells with every other placed cell held; where that
# fails (DPL-0036, a repeater in a full channel), the decap goes from three
# times the room, and then the logic cells within the room move too,
# clock-tree cells and registers aside, so that each step frees more sites
# than the one before (the moved cells' nets are routed again with the rest)
proc legalize_holding_others {moving} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {PLACED FIRM} && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    set failed [catch {detailed_placement} message]
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus [lindex $entry 1]
    }
    if {$failed} {
        puts "legalization failed: $message"
    }
    return [expr {!$failed}]
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc place_only {cells room {free_neighbours 1}} {
    set moving [dict create]
    foreach inst $cells {
        dict set moving $inst 1
    }
    if {[legalize_holding_others $moving]} {
        check_placement -verbose
        return
    }
    set removed 0
    foreach inst $cells {
        incr removed [remove_decap_near $inst [expr {3 * $room}]]
    }
    puts "legalization step 2: $removed decap cells removed within [expr {3 * $room}] database units"
    if {[legalize_holding_others $moving]} {
        check_placement -verbose
        return
    }
    if {!$free_neighbours} {
        error "the ECO's cells could not be legalized with the decap within [expr {3 * $room}] database units removed"
    }
    set boxes [lmap inst $cells {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
            [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]
    }]
    set freed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"
            || [[$inst getMaster] isBlock] || [on_clock_net $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area left bottom right top
            if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                dict set moving $inst 1
                incr freed
                break
            }
        }
    }
    puts "legalization step 3: $freed neighbouring logic cells free to move"
    if {![legalize_holding_others $moving]} {
        error "the ECO's cells could not be legalized"
    }
    check_placement -verbose
}

proc router_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no violation report $file"
    }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# what every cell and net looks like before the repair
set cells_before {}
set decaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set cells_before [$inst getName] [list $master [$inst getLocation]]
    if {[string match sg13g2_decap_* $master]} {
        set box [$inst getBBox]
        lappend decaps [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# slew and capacitance keep the flow's margins, so that a diode added below
# does not push a long net over its limit
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
buffer_macro_inputs macro_input_$eco_name $report_dir/${eco_name}_macro_inputs.tsv
buffer_slow_drivers slow_edge_$eco_name $report_dir/${eco_name}_slow_edges.tsv
if {$mode eq "shift"} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -skip_gate_cloning
} else {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent \
        -skip_buffer_removal -skip_gate_cloning
}

# a diode beside each macro pin and each gate that a macro drives where the
# repair moved one to a new net with no diffusion beside it, which the
# legalization below places with the repair's cells
add_macro_diodes ${eco_name}_macro_diode

# wire capacitance of every net that the repair created or changed, as the
# repair saw it
proc wire_capacitance {net} {
    tee -quiet -variable text [list report_net -corner slow -digits 5 [$net getName]]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> capacitance]} {
        error "report_net printed no wire capacitance for [$net getName]"
    }
    return $capacitance
}
set repaired_nets 0
set without_wire 0
set parasitics [open $report_dir/${eco_name}_parasitics.tsv w]
puts $parasitics "net\tpins\twire_pf_slow"
foreach net [$block getNets] {
    if {[$net isSpecial] || ([dict exists $nets_before [$net getName]]
        && [dict get $nets_before [$net getName]] eq [net_pins $net])} {
        continue
    }
    set capacitance [wire_capacitance $net]
    incr repaired_nets
    incr without_wire [expr {$capacitance == 0}]
    puts $parasitics [format "%s\t%d\t%s" [$net getName] [$net getITermCount] $capacitance]
}
close $parasitics
puts "parasitics of the repaired nets: $repaired_nets nets, $without_wire without wire capacitance"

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
    incr removed_decap [remove_decap_near $inst $room]
}
place_only $changed $room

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

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set drc_report $report_dir/${eco_name}_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1]
detailed_route {*}$route_args
set violations [router_violations $drc_report]

# antenna diodes
# a diode goes beside every gate that breaks the rule, and only the diode
# moves and only its net is routed again, because repair_antennas on the
# incremental global routes moved other wires until the router found a pin
# without access (DRT-1231)
set eco_antenna_rounds 3
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    set antenna_report $report_dir/${eco_name}_antennas_round$round.txt
    set violating_nets [check_antennas -report_file $antenna_report]
    if {$violating_nets == 0} {
        break
    }

    # gates that break the rule, by net
    set gates {}
    set channel [open $antenna_report]
    foreach line [split [read $channel] \n] {
        regexp {^\s*Net:\s+(\S+)} $line -> net_name
        regexp {^\s*Pin:\s+(\S+)} $line -> pin_name
        if {[string match *VIOLATED* $line]} {
            dict set gates $net_name $pin_name 1
        }
    }
    close $channel
    if {[dict size $gates] != $violating_nets} {
        error "$antenna_report lists [dict size $gates] nets with violations, check_antennas counted $violating_nets"
    }

    global_route -start_incremental
    set new_diodes {}
    dict for {net_name pins} $gates {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no net $net_name from $antenna_report"
        }
        foreach pin_name [dict keys $pins] {
            set gate [$block findInst [string range $pin_name 0 [string last / $pin_name]-1]]
            if {$gate eq "NULL"} {
                error "no instance for $pin_name from $antenna_report"
            }
            set diode [odb::dbInst_create $block $diode_master ${eco_name}_diode_[incr diodes]]
            if {$diode eq "NULL"} {
                error "cannot add diode ${eco_name}_diode_$diodes"
            }
            set box [$gate getBBox]
            $diode setOrient [$gate getOrient]
            $diode setLocation [$box xMax] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr removed_decap [remove_decap_near $diode $room]
            lappend new_diodes $diode
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # the diodes' round reroutes only the diodes' nets, so no other cell moves
    place_only $new_diodes $room 0
    global_route -end_incremental

    detailed_route {*}$route_args
    set violations [router_violations $drc_report]
}
set antenna_nets [check_antennas -report_file $report_dir/${eco_name}_antennas.txt]
set diodes_missing [report_macro_diodes $report_dir/${eco_name}_macro_diodes.tsv]
global_connect

set report [open $report_dir/$eco_name.txt w]
puts $report "changed_cells [llength $changed]"
puts $report "repaired_nets $repaired_nets"
puts $report "repaired_nets_without_wire_capacitance $without_wire"
puts $report "removed_decap $removed_decap"
puts $report "rerouted_nets [dict size $rerouted]"
puts $report "antenna_diodes $diodes"
puts $report "antenna_nets_left $antenna_nets"
puts $report "macro_diode_targets_without_diffusion $diodes_missing"
puts $report "router_violations $violations"
close $report
puts [exec cat $report_dir/$eco_name.txt]

write_db $::env(ECO_OUTPUT)
