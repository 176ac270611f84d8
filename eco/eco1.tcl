source flow/common.tcl
load_stage $::env(ECO_START)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the 1.0 database"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the 1.0 database"
    }
    return $inst
}

# the ECO names nets of the 1.0 netlist, so each is checked against the
# cell that drives it there before anything is changed
proc driven_by {name master} {
    set net [find_net $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "net $name is not driven by $master in the 1.0 database"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}

# a spare is free while its output drives nothing
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# the cluster nearest to the logic that holds a free spare of every master
# in the list, and those spares
proc nearest_spares {masters logic} {
    set x 0.0
    set y 0.0
    foreach inst $logic {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx / [llength $logic]}]
        set y [expr {$y + $cy / [llength $logic]}]
    }
    set clusters [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster] && [free_spare $inst]} {
            dict lappend clusters $cluster $inst
        }
    }
    set best ""
    dict for {cluster insts} $clusters {
        set chosen {}
        foreach master $masters {
            set found ""
            foreach inst $insts {
                if {[[$inst getMaster] getName] eq $master && $inst ni $chosen} {
                    set found $inst
                    break
                }
            }
            if {$found eq ""} {
                break
            }
            lappend chosen $found
        }
        if {[llength $chosen] != [llength $masters]} {
            continue
        }
        set distance [distance_um [list $x $y] [centre [lindex $chosen 0]]]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cluster $chosen]
        }
    }
    if {$best eq ""} {
        error "no cluster holds a free $masters"
    }

    # the spare stage marks every spare dont_touch
    foreach inst [lindex $best 2] {
        $inst setDoNotTouch 0
    }
    return [lindex $best 2]
}

# a spare input leaves its tie cell, which keeps its net so that the cell
# stays in the netlist, and joins a net of the logic
proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# the flop's data pin moves from its 1.0 next-state net to a new one
proc move_data_pin {flop net} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# what the 1.0 layout holds before the change
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

set changes {}

# error counters
# in 1.0 each counter's bit 0 takes zero while its clearing write is decoded,
# so a mux on that select gives it the event instead, and the other bits
# stay zero as before
# counter register, clearing-write net and its driver, event net, its
# driver and its polarity; the clearing writes are taken ahead of the fanout
# buffers that carry them to the 16 bits, which already drive eight loads
set counters {
    ingress_overflows _06061_ sg13g2_nor2_1 _06074_ sg13g2_xor2_1 high
    egress_underruns _06120_ sg13g2_nor2_1 _06145_ sg13g2_xor2_1 high
    realigns _06183_ sg13g2_nor2_1 _02795_ sg13g2_nand2_1 low
}
foreach {counter clear_name clear_master event_name event_master polarity} $counters {
    set flop [find_inst [format {u_core.u_regs.%s\[0\]_reg} $counter]]
    set clear [driven_by $clear_name $clear_master]
    set event [driven_by $event_name $event_master]
    set logic [list $flop [[net_driver $clear] getInst] [[net_driver $event] getInst]]

    # realign_start is only at hand inverted, so an inverter restores it
    if {$polarity eq "low"} {
        lassign [nearest_spares {sg13g2_inv_4 sg13g2_mux2_1} $logic] inverter mux
        set restored [new_net eco1_${counter}_event]
        connect_input $inverter A $event
        [$inverter findITerm Y] connect $restored
        set event $restored
        set cells [list $inverter $mux]
    } else {
        set mux [nearest_spares {sg13g2_mux2_1} $logic]
        set cells [list $mux]
    }

    set next [new_net eco1_${counter}_next]
    set old_next [move_data_pin $flop $next]
    connect_input $mux A0 $old_next
    connect_input $mux A1 $event
    connect_input $mux S $clear
    [$mux findITerm X] connect $next
    lappend changes [list $counter $cells $logic]
}

# version
# bit 0 of the read data register also loads 1 on a read of VERSION; in 1.0
# that read loads 0 there, so an OR of (VERSION decoded and read) onto the
# next-state net is enough
set flop [find_inst {u_core.u_regs.reg_rdata\[0\]_reg}]
set decode_high [driven_by net9690 sg13g2_dlygate4sd3_1]
set decode_low [driven_by _02851_ sg13g2_nor2_1]
set read [driven_by _06252_ sg13g2_nor2b_1]
set logic [list $flop [[net_driver $decode_high] getInst] [[net_driver $decode_low] getInst] [[net_driver $read] getInst]]
lassign [nearest_spares {sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_inv_4} $logic] and_gate aoi inverter
set version [new_net eco1_version_read]
set next_inverted [new_net eco1_reg_rdata_0_next_n]
set next [new_net eco1_reg_rdata_0_next]
set old_next [move_data_pin $flop $next]
connect_input $and_gate A $decode_high
connect_input $and_gate B $decode_low
[$and_gate findITerm X] connect $version
connect_input $aoi A1 $version
connect_input $aoi A2 $read
connect_input $aoi B1 $old_next
[$aoi findITerm Y] connect $next_inverted
connect_input $inverter A $next_inverted
[$inverter findITerm Y] connect $next
lappend changes [list version [list $and_gate $aoi $inverter] $logic]

# no net that gained a load may break the fanout limit
tee -quiet -variable fanout_report {report_check_types -max_fanout -violators}
if {[string match *VIOLATED* $fanout_report]} {
    puts $fanout_report
    error "the ECO breaks the fanout limit"
}

# metal only: every cell where it was, of the same master, none added or removed
set cells_after [dict create]
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    error "the ECO changed the cells of the 1.0 layout"
}

# every net whose pins changed or that is new is routed again
set rerouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $nets_before [$net getName]]
        || [dict get $nets_before [$net getName]] ne [net_pins $net])} {
        lappend rerouted $net
    }
}
set unloaded_ties 0
dict for {name pins} $nets_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "the ECO removed net $name of the 1.0 layout"
    }
    if {[llength [$net getITerms]] == 1 && [llength $pins] > 1} {
        incr unloaded_ties
    }
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_db $build_dir/7_1_netlist.odb

global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set drc_report $report_dir/eco1_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
if {![file exists $drc_report]} {
    error "the router wrote no violation report $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# a diode would add a cell, so an antenna violation stops the ECO
set antenna_nets [check_antennas -report_file $report_dir/eco1_antennas.txt]
global_connect

set report [open $report_dir/eco1.txt w]
foreach change $changes {
    lassign $change item cells logic
    foreach cell $cells {
        set far [tcl::mathfunc::max {*}[lmap inst $logic {distance_um [centre $cell] [centre $inst]}]]
        puts $report [format "%s %s %s cluster %s farthest_logic_um %.1f" $item [$cell getName] \
            [[$cell getMaster] getName] [lindex [split [$cell getName] _] 1] $far]
    }
}
puts $report "rerouted_nets [llength $rerouted]"
puts $report "rerouted [lsort [lmap net $rerouted {$net getName}]]"
puts $report "tie_nets_without_load $unloaded_ties"
puts $report "router_violations $violations"
puts $report "antenna_nets $antenna_nets"
close $report
puts [exec cat $report_dir/eco1.txt]

write_db $build_dir/7_2_route.odb
if {$violations > 0 || $antenna_nets > 0} {
    error "$violations routing violations and $antenna_nets antenna nets after the ECO"
}
