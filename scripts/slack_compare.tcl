source flow/common.tcl

# the ECO's view of the final database: slow corner on max RC, fast on min RC
set mode $::env(COMPARE_MODE)
set ::clock_tree_built 1
if {$mode eq "shift"} {
    set ::env(SDC_FILE) $shift_sdc
}
load_stage_corners $build_dir/6_final.odb
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/6_final_max.spef
read_spef -corner fast $build_dir/6_final_min.spef

set out [open $::env(COMPARE_OUT) w]
foreach {side corner} {max slow min fast} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        puts $out [join [list $side [format %.4f [get_property $path slack]] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
    }
}
close $out
