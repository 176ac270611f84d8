source flow/common.tcl
load_stage_corners $build_dir/5_8_spares.odb
set_propagated_clock [all_clocks]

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

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/global_route_antennas.txt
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
