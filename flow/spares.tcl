source flow/common.tcl
load_stage $build_dir/5_7_line_hold.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# instances are the logic, macros and pads, without fill, pad spacers and bond pads
proc functional {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        return [expr {[$master getType] ni {PAD_SPACER}}]
    }
    return [expr {[$master isCore] && [$master getType] eq "CORE"}]
}
set instance_count 0
foreach inst [$block getInsts] {
    incr instance_count [functional $inst]
}
set spare_total [expr {int(ceil($spare_fraction * $instance_count / (1.0 - $spare_fraction)))}]

# the nearest point in a row, so that a cluster over a macro or the
# keep-out moves to the logic beside it
proc nearest_row_point {x y} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set px [expr {max([$box xMin], min([$box xMax] - 20 * $::dbu, $x))}]
        set py [expr {max([$box yMin], min([$box yMax], $y))}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$box xMin] $px [$box yMin]]
        }
    }
    return [lrange $best 2 3]
}

# cluster sites on a square grid over the core
set pitch [expr {$spare_grid * $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $rows}]
        if {$x > [$keepout xMin] && $y < [$keepout yMax]} {
            continue
        }
        lappend sites [nearest_row_point $x $y]
    }
}
set per_cluster [expr {int(ceil(double($spare_total) / [llength $sites]))}]

# each cluster holds one flip-flop after its gates, with clock, data and
# reset tied low, so that it sits in reset
proc add_cluster {cluster x y} {
    set masters {}
    for {set index 0} {$index < $::per_cluster} {incr index} {
        lappend masters [lindex $::spare_cells [expr {$index % [llength $::spare_cells]}]]
    }
    lappend masters $::spare_flop
    set cells {}
    set index 0
    foreach master_name $masters {
        set master [$::db findMaster $master_name]
        set name spare_${cluster}_$index
        incr index
        set inst [odb::dbInst_create $::block $master $name]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set tie [odb::dbInst_create $::block [$::db findMaster [lindex $::tie_low 0]] ${name}_tie_[[$iterm getMTerm] getName]]
                $tie setLocation [expr {round($x)}] [expr {round($y)}]
                $tie setPlacementStatus PLACED
                set net [odb::dbNet_create $::block ${name}_[[$iterm getMTerm] getName]]
                [$tie findITerm [lindex $::tie_low 1]] connect $net
                $iterm connect $net
                lappend cells $tie
            }
        }
        lappend cells $inst
    }
    return $cells
}

set clusters {}
foreach site $sites {
    lappend clusters [add_cluster [llength $clusters] {*}$site]
}
detailed_placement

# every cell must lie within spare_reach of a cluster; where one does not,
# another cluster goes beside it
proc cluster_centre {cells} {
    set x 0.0
    set y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc farthest_cell {clusters} {
    set centres [lmap cells $clusters {cluster_centre $cells}]
    set worst [list 0.0 NULL]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isCore] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $inst $x $y]
        }
    }
    return $worst
}

set reach [expr {$spare_reach * $dbu}]
while {1} {
    lassign [farthest_cell $clusters] distance inst x y
    if {$distance <= $reach} {
        break
    }
    puts "[$inst getName] lies [format %.0f [expr {$distance / $dbu}]] um from a spare cluster"
    lappend clusters [add_cluster [llength $clusters] {*}[nearest_row_point $x $y]]
    detailed_placement
}

set spares {}
foreach cells $clusters {
    lappend spares {*}$cells
}
# dont_touch cells are skipped by global_connect, so the supplies come first;
# the flip-flops stay free, because the tree builder stops on a dont_touch
# register (ODB-0370)
global_connect
set held [lmap inst $spares {expr {[[$inst getMaster] getName] eq $spare_flop ? [continue] : [$inst getName]}}]
set_dont_touch [get_cells $held]
check_placement -verbose

set spare_logic [llength [lsearch -all -glob -not [lmap inst $spares {$inst getName}] *_tie_*]]
set report [open $report_dir/spares.txt w]
puts $report "instances $instance_count"
puts $report "clusters [llength $clusters]"
puts $report "spare_cells $spare_logic"
puts $report "spare_flops [llength [lsearch -all [lmap inst $spares {[$inst getMaster] getName}] $spare_flop]]"
puts $report "spare_tie_cells [expr {[llength $spares] - $spare_logic}]"
puts $report [format "spare_pct %.2f" [expr {100.0 * $spare_logic / ($instance_count + $spare_logic)}]]
puts $report "grid_um $spare_grid"
puts $report [format "worst_distance_um %.1f" [expr {$distance / $dbu}]]
close $report
puts [exec cat $report_dir/spares.txt]

write_db $build_dir/5_8_spares.odb
