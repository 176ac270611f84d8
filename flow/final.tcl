source flow/common.tcl
load_stage $build_dir/6_6_eco_round2.odb
set_propagated_clock [all_clocks]

# plain filler after routing, since decap cells beside wires can break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
report_macro_diodes $report_dir/final_macro_diodes.tsv

set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
            lappend physical $master
        }
    }
}

write_db $build_dir/6_final.odb
write_verilog -include_pwr_gnd $build_dir/6_final_lvs.v
write_verilog -remove_cells $physical $build_dir/6_final.v

# the stream takes its fill around the keep-out from the kit's script, so the
# DEF goes without routing obstructions
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/6_final.def

# the router's patches are gone after extraction, so it comes last
write_parasitics $build_dir/6_final.spef
read_spef $build_dir/6_final_max.spef

report_group_slack $report_dir/final_slack_slow.tsv
report_worst_paths $report_dir/final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.txt
tee -quiet -file $report_dir/final_area.txt report_design_area
tee -quiet -append -file $report_dir/final_area.txt report_cell_usage
