source flow/common.tcl

# one mode a session, because each mode has its own constraints
set mode $::env(SLACK_MODE)
if {$mode eq "shift"} {
    set ::env(SDC_FILE) $shift_sdc
}
set ::clock_tree_built 1
load_stage_corners $::env(SLACK_INPUT)
set_propagated_clock [all_clocks]
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    set spef_base [file rootname $::env(SLACK_SPEF)]
    read_spef -corner slow ${spef_base}_max.spef
    read_spef -corner fast ${spef_base}_min.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# the flow times the line bus at one corner in its own stage, because with
# two corners loaded the forwarded line_clk mixes their latencies
if {$mode eq "func"} {
    set_false_path -to [get_ports $line_bus_ports]
}

set prefix $::env(SLACK_OUT)
foreach corner {slow fast} {
    report_group_slack ${prefix}_setup_$corner.tsv $corner
    report_group_slack ${prefix}_hold_$corner.tsv $corner min
}
