source flow/common.tcl
load_stage_corners $build_dir/5_8_spares.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

# repair with routed parasitics, under the same exceptions as after the tree
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports $line_bus_ports]
repair_design -slew_margin $slew_margin -cap_margin $route_cap_margin
buffer_macro_inputs macro_input_route $report_dir/global_route_macro_inputs.tsv
buffer_slow_drivers slow_edge_route $report_dir/global_route_slow_edges.tsv
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt

# hold buffers can take back some of the setup repair, so setup goes again
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_timing.rpt

# power recovery
estimate_parasitics -global_routing
global_route -start_incremental
recover_power $report_dir/global_route_power_recovery.tsv $route_setup_margin $slew_margin $route_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_power.rpt

# diodes at the macro pins and at the gates that a macro drives, after the
# repairs that can move a pin to a new net: each takes a free site near its
# start and is held there while the logic is legalized around it, and a
# further round covers the targets that legalization moved out of reach
proc place_macro_diodes {prefix} {
    for {set round 0} {$round < 3} {incr round} {
        set diodes [add_macro_diodes $prefix LOCKED]
        if {[llength $diodes] == 0} {
            break
        }
        detailed_placement
        foreach diode $diodes {
            $diode setPlacementStatus PLACED
        }
    }
}

global_route -start_incremental
place_macro_diodes macro_diode
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_diodes.rpt

# the logic that the diodes pushed aside is routed again, often around a
# macro, so setup is repaired once more, and a target that a new buffer put
# on another net gets its diode
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
place_macro_diodes macro_diode_timing
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_diode_timing.rpt

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin

# clock leaves over the fanout limit
# an antenna diode counts as a load, so a clock buffer that one takes past the
# fanout limit gets a twin on the same input net, which takes the diodes and
# the half of the other loads farther east
set twins [open $report_dir/global_route_clock_twins.tsv w]
puts $twins "buffer\tloads\ttwin_loads"
global_route -start_incremental
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= $cts_max_fanout} {
        continue
    }
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set upstream [llength [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$upstream >= $cts_max_fanout} {
        error "[$buffer getName] drives [llength $loads] loads, and its input net has $upstream loads already"
    }
    set diodes {}
    set others {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
            lappend diodes $iterm
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend others [list $x $iterm]
        }
    }
    set others [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}]
    set moved [concat $diodes [lrange $others [expr {[llength $others] / 2}] end]]

    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
    $twin setOrient [$buffer getOrient]
    $twin setLocation {*}[$buffer getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts $twins "[$buffer getName]\t[llength $loads]\t[llength $moved]"
}
close $twins
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_twins.rpt

# jumpers only from here, so that no diode loads a clock net again
repair_antennas $antenna_diode -jumper_only -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.txt
report_macro_diodes $report_dir/global_route_macro_diodes.tsv
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_group_slack $report_dir/global_route_slack_$corner.tsv $corner
    report_group_slack $report_dir/global_route_hold_$corner.tsv $corner min
}
report_worst_paths $report_dir/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_drv.txt
tee -quiet -file $report_dir/global_route_area.txt report_design_area

write_db $build_dir/6_1_global_route.odb
