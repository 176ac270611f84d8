source flow/common.tcl
load_stage $build_dir/4_pdn.odb

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

global_placement -density $place_density -timing_driven -routability_driven \
    -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1

# the placer treats the keep-out as dense rather than closed and can leave a
# cell there that a pad beside it pulls in, so move such cells to its west edge
set block [ord::get_db_block]
set keepout [lindex [$block getBlockages] 0]
set box [$keepout getBBox]
foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
        || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
        continue
    }
    puts "moving [$inst getName] out of the keep-out"
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - ([$cell xMax] - [$box xMin])}] $y
}

# clock gates
# a gate that the placer left farther than clock_gate_reach from the centre
# of the registers it clocks is moved beside the register nearest that
# centre, so that its branch of the tree starts among its registers; the
# centre itself can fall on a macro, from where legalization would carry the
# gate hundreds of microns away. The line clock's gate drives a pad and stays.
set gate_report [open $report_dir/clock_gates.tsv w]
puts $gate_report "gate\tregisters\tdistance_um\tspread_um\tmoved"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] drives nothing"
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    if {[llength $points] == 0} {
        puts $gate_report "[$inst getName]\t0\t-\t-\tno"
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set spread [tcl::mathfunc::max {*}[lmap point $points {expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}}]]
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    set moved [expr {$distance > $clock_gate_reach * $dbu}]
    if {$moved} {
        set nearest [lindex [lsort -real -index 0 [lmap point $points {
            list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] {*}$point
        }]] 0]
        $inst setLocation [expr {round([lindex $nearest 1] - [$box getDX] / 2.0)}] \
            [expr {round([lindex $nearest 2] - [$box getDY] / 2.0)}]
    }
    puts $gate_report [format "%s\t%d\t%.1f\t%.1f\t%s" [$inst getName] [llength $points] \
        [expr {$distance / $dbu}] [expr {$spread / $dbu}] [expr {$moved ? "yes" : "no"}]]
}
close $gate_report
global_connect

estimate_parasitics -placement
report_group_slack $report_dir/global_place_slack.tsv
report_worst_paths $report_dir/global_place_timing.txt

write_db $build_dir/5_1_global_place.odb
