source flow/common.tcl
load_stage $build_dir/3_scan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers $supply_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# the SRAM supplies are upright Metal4 pins, crossed by Metal5 straps
define_pdn_grid -macro -name sram_grid -cells $sram_master -orient {R0 MX} -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# every core supply pad feeds the core ring on its own side. The pad ring's
# own supply rails are TopMetal1 along each side, and the stock connection to
# pads only joins them where they run in TopMetal1's direction, on the west
# and east, so each pad gets a link of its own from its rail to its ring.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set link_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_reach [expr {round(0.95 * $dbu)}]
set via_cut [expr {round(0.9 * $dbu)}]
set via_space [expr {round(1.06 * $dbu)}]

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

# a cut goes where it keeps the TopVia2 spacing to every via that the grid
# already has there, since the links overlap the ring where straps cross it
proc grid_vias {net} {
    set taken {}
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getBlockVia]
            }
            if {[[$via getTopLayer] getName] eq "TopMetal2"} {
                lappend taken [box_list $shape]
            }
        }
    }
    return $taken
}

proc add_vias {swire box} {
    set taken $::taken_vias
    set added {}
    lassign $box x1 y1 x2 y2
    set columns [expr {($x2 - $x1 - 2 * $::via_reach) / $::via_pitch + 1}]
    set rows [expr {($y2 - $y1 - 2 * $::via_reach) / $::via_pitch + 1}]
    set x0 [expr {($x1 + $x2 - ($columns - 1) * $::via_pitch) / 2}]
    set y0 [expr {($y1 + $y2 - ($rows - 1) * $::via_pitch) / 2}]
    set keep [expr {$::via_cut / 2 + $::via_space}]
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x0 + $i * $::via_pitch}]
            set y [expr {$y0 + $j * $::via_pitch}]
            set clear 1
            foreach other $taken {
                lassign $other ox1 oy1 ox2 oy2
                if {$x + $keep > $ox1 && $x - $keep < $ox2 && $y + $keep > $oy1 && $y - $keep < $oy2} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set cut [odb::dbSBox_create $swire $::link_via $x $y STRIPE]
                lappend added [box_list $cut]
            }
        }
    }
    lappend ::taken_vias {*}$added
}

set report [open $report_dir/supply_links.tsv w]
puts $report "pad\tnet\tside\tlayer\tx_um\ty_um"
foreach {master net_name pin} {sg13g2_IOPadVdd VDD vdd sg13g2_IOPadVss VSS vss} {
    set net [$block findNet $net_name]
    set taken_vias [grid_vias $net]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set pad [box_list [$inst getBBox]]
        lassign $pad px1 py1 px2 py2
        if {$px2 <= [$core xMin]} {
            set side west
        } elseif {$px1 >= [$core xMax]} {
            set side east
        } elseif {$py2 <= [$core yMin]} {
            set side south
        } else {
            set side north
        }
        set vertical [expr {$side in {north south}}]

        # the pad's own TopMetal1 rail on its core side, found in the master,
        # whose core side is its top edge
        set height [[$inst getMaster] getHeight]
        set near -1
        set pin_tops {}
        foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                if {$layer eq "TopMetal1" && [$geometry yMax] > $near} {
                    set near [$geometry yMax]
                    set far [$geometry yMin]
                } elseif {$layer eq "TopMetal2"} {
                    lappend pin_tops [$geometry yMax]
                }
            }
        }
        set rail_near [expr {$height - $near}]
        set rail_far [expr {$height - $far}]
        switch $side {
            west {set rail [list [expr {$px2 - $rail_far}] $py1 [expr {$px2 - $rail_near}] $py2]}
            east {set rail [list [expr {$px1 + $rail_near}] $py1 [expr {$px1 + $rail_far}] $py2]}
            south {set rail [list $px1 [expr {$py2 - $rail_far}] $px2 [expr {$py2 - $rail_near}]]}
            north {set rail [list $px1 [expr {$py1 + $rail_near}] $px2 [expr {$py1 + $rail_far}]]}
        }

        # the ring of this net on the pad's side
        set ring {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set box [box_list $shape]
                lassign $box x1 y1 x2 y2
                set outside [expr {$side eq "west" ? $x2 <= [$core xMin] : $side eq "east" ? $x1 >= [$core xMax] :
                    $side eq "south" ? $y2 <= [$core yMin] : $y1 >= [$core yMax]}]
                set long [expr {$vertical ? $x2 - $x1 > [$core dx] : $y2 - $y1 > [$core dy]}]
                if {$outside && $long} {
                    set ring $box
                    set ring_layer [[$shape getTechLayer] getName]
                }
            }
        }
        if {$ring eq {}} {
            error "no $net_name ring segment on the $side side"
        }

        # the link runs from the rail across the ring, on the layer that
        # crosses nothing of the other net
        set half [expr {round($pad_link_width * $dbu / 2)}]
        set middle [expr {$vertical ? ($px1 + $px2) / 2 : ($py1 + $py2) / 2}]
        lassign $rail rx1 ry1 rx2 ry2
        lassign $ring gx1 gy1 gx2 gy2
        switch $side {
            west {set link [list $rx1 [expr {$middle - $half}] $gx2 [expr {$middle + $half}]]}
            east {set link [list $gx1 [expr {$middle - $half}] $rx2 [expr {$middle + $half}]]}
            south {set link [list [expr {$middle - $half}] $ry1 [expr {$middle + $half}] $gy2]}
            north {set link [list [expr {$middle - $half}] $gy1 [expr {$middle + $half}] $ry2]}
        }
        set link_layer [expr {$net_name eq "VSS" && $vertical ? "TopMetal1" : "TopMetal2"}]
        odb::dbSBox_create $swire [$tech findLayer $link_layer] {*}$link STRIPE
        # a pad with its own TopMetal2 pin on the core side (the VDD pad) joins
        # its rail to that pin with TopVia2 cuts of its own under the link, so
        # the link only overlaps the pin there; another cut would break TV2.a
        # and TV2.b against the pad's cuts, which sign-off does not read
        set own_pin 0
        foreach top $pin_tops {
            if {$top > $far} {
                set own_pin 1
            }
        }
        if {$link_layer ne "TopMetal1" && !$own_pin} {
            add_vias $swire [overlap $link $rail]
        }
        if {$link_layer ne $ring_layer} {
            add_vias $swire [overlap $link $ring]
        }
        lassign $link lx1 ly1 lx2 ly2
        puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" [$inst getName] $net_name $side $link_layer \
            [expr {($lx1 + $lx2) / 2.0 / $dbu}] [expr {($ly1 + $ly2) / 2.0 / $dbu}]]
    }
}
close $report


write_db $build_dir/4_pdn.odb
