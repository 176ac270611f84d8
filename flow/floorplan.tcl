source flow/common.tcl

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
read_libraries
read_verilog $build_dir/1_synth.v
link_design $::env(TOP)
read_constraints
set_dont_use $dont_use_cells

# one tie cell for each tied pin, made first so that the area counts them
repair_tie_fanout -separation $tie_separation [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation $tie_separation [get_lib_pins sg13g2_tiehi/L_HI]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# cell area with every flip-flop counted as its scan twin
set cell_area 0.0
set cell_count 0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore]} {
        continue
    }
    set name [$master getName]
    if {[regsub {^sg13g2_df} $name sg13g2_sdf twin]} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "no scan twin $twin for [$inst getName]"
        }
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
}
if {[llength $macros] != 6} {
    error "expected six $sram_master macros, found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {6 * $macro_width * $macro_height}]

# core from the pad ring: 16 sites of 80 um a side set the die, and the core
# keeps the pad-to-core gap on the site and row grids
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set core_site [$lib findSite $site]
    }
}
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]
set io_offset [expr {$io_bondpad_size + $io_sealring_offset}]
set ring_depth [expr {$io_offset + $io_site_length}]
set pad_width 80.0
set die_width [expr {2 * $ring_depth + $pad_sites_per_side * $pad_width}]
set die_height $die_width
set core_x [snap_up [expr {$ring_depth + $pad_to_core}] $site_width]
set core_y [snap_up [expr {$ring_depth + $pad_to_core}] $row_height]
set core_width [snap_down [expr {$die_width - $ring_depth - $pad_to_core - $core_x}] $site_width]
set core_height [snap_down [expr {$die_height - $ring_depth - $pad_to_core - $core_y}] $row_height]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]

# the logic and macros must fit the core at the target utilization, or the
# die would have to grow past the pad ring
set needed_area [expr {($cell_area + $macro_area) / $target_utilization + $keepout_size * $keepout_size}]
set core_area [expr {$core_width * $core_height}]
if {$needed_area > $core_area} {
    error [format "logic needs %.0f um2 of core at %.0f%%, the pad ring leaves %.0f" \
        $needed_area [expr {100 * $target_utilization}] $core_area]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top] -site $site

# the platform's tracks miss the cells' pin grid, so Metal1 to Metal5 get
# tracks at the cell pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply connections, made before the pad ring so that abutting pad pins join VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $io_site_length
make_fake_io_site -name IOLibCSite -width $io_site_length -height $io_site_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

set supply_cells {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set pad_map [open flow/pad_map.tsv]
gets $pad_map
set placed_pads {}
while {[gets $pad_map line] >= 0} {
    lassign [split $line \t] side site pad cell
    if {$pad eq "-"} {
        continue
    }
    if {[dict exists $supply_cells $pad]} {
        set candidates [lsearch -all -inline -glob \
            [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $cell ? [$inst getName] : [continue]}}] \
            *_$side]
        if {[llength $candidates] != 1} {
            error "pad map: no single $cell instance for the $side side"
        }
        set inst [$block findInst [lindex $candidates 0]]
    } else {
        set bterm [$block findBTerm $pad]
        if {$bterm eq "NULL"} {
            error "pad map: $pad is not a port"
        }
        set inst NULL
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL"} {
            error "pad map: no pad cell on port $pad"
        }
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "pad map: $pad is a [[$inst getMaster] getName], not a $cell"
    }
    if {$side in {north south}} {
        set row_length [expr {$die_width - 2 * $ring_depth}]
    } else {
        set row_length [expr {$die_height - 2 * $ring_depth}]
    }
    set pitch [expr {$row_length / $pad_sites_per_side}]
    set location [expr {round($ring_depth + ($site - 0.5) * $pitch - $pad_width / 2)}]
    place_pad -row IO_[string toupper $side] -location $location [$inst getName]
    lappend placed_pads [list $side $site $pad $cell [$inst getName] $location]
}
close $pad_map

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 *u_pad_* -offset [list 5.0 [expr {-$io_bondpad_size}]]
remove_io_rows
global_connect

# macros in one column against the west core edge, as three facing pairs:
# lane A, connection memory and lane B from north to south. The upper macro
# of a pair is R0 with its pins south and the lower one MX with its pins
# north, so each pair shares one channel. Every macro sits on the row grid,
# so the channel is what the core height leaves, rounded down to whole rows.
set column_x [snap_up $macro_west_margin $site_width]
set stack_free [expr {$core_height - 2 * $macro_edge_margin - 2 * $macro_back_gap - 6 * $macro_height}]
set pair_pitch [snap_down [expr {$macro_height + $stack_free / 3}] $row_height]
set back_pitch [snap_up [expr {$macro_height + $macro_back_gap}] $row_height]
set channel_height [expr {$pair_pitch - $macro_height}]
set stack_height [expr {3 * $pair_pitch + 2 * $back_pitch + $macro_height}]
set bottom_margin [snap_down [expr {($core_height - $stack_height) / 2}] $row_height]
set macro_y [dict create]
set y $bottom_margin
foreach {pair pattern} {south *u_tsi_b.* middle *u_cm_bank* north *u_tsi_a.*} {
    set members [lsort [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}}]]
    if {[llength $members] != 2} {
        error "macro pair $pair: expected two instances matching $pattern, found [llength $members]"
    }
    set lower_y $y
    set upper_y [expr {$lower_y + $pair_pitch}]
    foreach name $members orient {MX R0} offset [list $lower_y $upper_y] {
        place_macro -macro_name $name -location [list [expr {$core_x + $column_x}] [expr {$core_y + $offset}]] \
            -orientation $orient -exact
        [$block findInst $name] setPlacementStatus FIRM
    }
    dict set macro_y $pair [list $lower_y $upper_y]
    set y [expr {$upper_y + $back_pitch}]
}
set top_margin [expr {$core_height - ($y - $back_pitch + $macro_height)}]

# keep-out for the process monitor
set keepout [list [to_dbu [expr {$core_right - $keepout_size}]] [to_dbu $core_y] [to_dbu $core_right] [to_dbu [expr {$core_y + $keepout_size}]]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cut_rows leaves rows under a placement blockage, so trim them by hand. The
# rows stop one site short of the keep-out, because cells draw NWell and pSD
# up to 0.24 um past their outline, and the keep-out must hold nothing but
# fill. Above it the row grid already leaves 2.4 um.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set trim_x1 [expr {$keepout_x1 - [to_dbu $site_width]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $trim_x1} {
        continue
    }
    set row_site [$row getSite]
    set sites [expr {($trim_x1 - [$box xMin]) / [$row_site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
    }
}

# reports
set report [open $report_dir/floorplan.txt w]
puts $report "die_um $die_width $die_height"
puts $report [format "core_um %.3f %.3f %.3f %.3f" $core_x $core_y $core_right $core_top]
puts $report [format "core_size_um %.3f %.3f" $core_width $core_height]
puts $report "cells $cell_count"
puts $report "flip_flops $flop_count"
puts $report "cell_area_scan_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "needed_core_area_um2 [format %.0f $needed_area]"
puts $report "utilization_less_keepout_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_size * $keepout_size)}]]"
puts $report "utilization_whole_core_pct [format %.2f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $report [format "column_x_um %.3f %.3f" [expr {$core_x + $column_x}] [expr {$core_x + $column_x + $macro_width}]]
puts $report [format "channel_height_um %.3f" $channel_height]
puts $report [format "stack_margins_um %.3f %.3f" $bottom_margin $top_margin]
foreach pair {north middle south} {
    lassign [dict get $macro_y $pair] lower upper
    puts $report [format "macro_pair_%s_y_um %.3f %.3f" $pair [expr {$core_y + $lower}] [expr {$core_y + $upper}]]
}
close $report

set pads [open $report_dir/pads_placed.tsv w]
puts $pads "side\tsite\tpad\tcell\tinstance\toffset_um"
foreach entry $placed_pads {
    puts $pads [join $entry \t]
}
close $pads

write_db $build_dir/2_floorplan.odb
