source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

proc read_libraries {{libs ""}} {
    if {$libs eq ""} {
        set libs $::slow_libs
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# every warning while reading the constraints is an error, because a
# pattern that matches nothing only warns and leaves its paths untimed
proc read_constraints {} {
    set failed [catch {tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]} message]
    if {$failed} {
        puts $sdc_log
        error $message
    }
    set problems [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $sdc_log]
    foreach line $problems {
        puts $line
    }
    if {[llength $problems] > 0} {
        error "[llength $problems] warnings while reading $::env(SDC_FILE)"
    }
}

proc load_stage {odb {libs ""}} {
    read_libraries $libs
    read_db $odb
    read_constraints
    set_dont_use $::dont_use_cells
    source $::platform_dir/setRC.tcl
    foreach {layer values} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
}

# repair sees the slow and the fast corner at once
proc load_stage_corners {odb} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $odb
    read_constraints
    set_dont_use $::dont_use_cells
    source $::platform_dir/setRC.tcl
    foreach {layer values} $::layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
}

# the rules hold one nominal model, and the max and min RC corners scale every
# capacitance by 1.12 and 0.88 in the unit line, as sign-off does (the slow
# corner reads the max file and the fast corner the min file)
proc write_parasitics {spef} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef

    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regexp -line -indices {^\*C_UNIT .*$} $text where]
        || ![regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} [string range $text {*}$where] -> value unit]} {
        error "no capacitance unit in $spef"
    }
    foreach {corner scale} {max 1.12 min 0.88} {
        set channel [open [file rootname $spef]_$corner.spef w]
        puts -nonewline $channel [string replace $text {*}$where [format "*C_UNIT %.6g %s" [expr {$value * $scale}] $unit]]
        close $channel
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_gate {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::clock_gate_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::repeater_masters $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        dict set ::repeater_masters $master [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return [dict get $::repeater_masters $master]
}
set repeater_masters [dict create]

# the clock gate that a clock pin hangs behind, through buffers and
# inverters only
proc gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_clock_gate $inst]} {
            return $inst
        }
        if {![is_repeater $inst]} {
            return NULL
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
                break
            }
        }
    }
    return NULL
}

# the register clock pins behind a gate, through buffers and inverters; a
# buffer that drives nothing is a load added by the tree builder
proc gated_pins {gate} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set front $next
    }
    return $pins
}

# the pad cell on a port, and its pin on the core side
proc pad_pin {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [list [$iterm getInst] [[$iterm getInst] findITerm $pin]]
        }
    }
    error "no pad on port $port"
}

# worst and total negative slack of each path group, which is one per
# clock plus the recovery, max delay and gated clock groups; max for setup,
# min for hold
proc report_group_slack {file {corner ""} {delay max}} {
    set report [open $file w]
    puts $report "group\twns_ns\ttns_ns\tfailing_endpoints"
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set paths [find_timing_paths -path_group [list $group] -path_delay $delay -sort_by_slack {*}$corner_args \
            -group_path_count 1000000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst eq ""} {
            puts $report "$group\t-\t0.000\t0"
        } else {
            puts $report [format "%s\t%.3f\t%.3f\t%d" $group $worst $total $failing]
        }
    }
    close $report
    puts [exec cat $file]
}

# power by group at one corner with the default activity, and the cell area
proc power_and_area {corner} {
    tee -quiet -variable text [list report_power -corner $corner -digits 6]
    set figures [dict create]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
            error "report_power printed no $group line"
        }
        dict set figures [string tolower $group]_mw [expr {$watts * 1e3}]
    }
    dict set figures logic_mw [expr {[dict get $figures total_mw] - [dict get $figures pad_mw] - [dict get $figures macro_mw]}]
    dict set figures area_um2 [expr {[rsz::design_area] * 1e12}]
    return $figures
}

# cells on paths with slack beyond the setup margin are downsized, and a
# driver that then breaks a slew or capacitance limit is repaired again
proc recover_power {file setup_margin slew_margin cap_margin} {
    set before [power_and_area slow]

    # buffers and inverters keep their size, because a long wire's repeater
    # sized down on placement estimates broke a macro pin's slew limit once
    # the wire was routed
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore] && ![$inst isDoNotTouch] && [is_repeater $inst]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -recover_power $::power_recovery_percent -setup_margin $setup_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set after [power_and_area slow]

    set report [open $file w]
    puts $report "figure\tbefore\tafter\tchange"
    dict for {figure value} $before {
        set now [dict get $after $figure]
        puts $report [format "%s\t%.3f\t%.3f\t%+.3f" $figure $value $now [expr {$now - $value}]]
    }
    close $report
    puts [exec cat $file]
}

proc report_worst_paths {file} {
    close [open $file w]
    foreach group [sta::path_group_names] {
        if {$group ne "unconstrained"} {
            report_checks -path_delay max -path_group [list $group] -fields {fanout cap slew} \
                -format full_clock_expanded >> $file
        }
    }
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
}

# a macro input whose edge at the slow corner is slower than the target gets
# a buffer of its own at the pin: the SRAM's inputs allow a far slower edge
# than a long wire into them leaves the driver, while the repair judges the
# driver's edge; each buffered pin is reported
proc buffer_macro_inputs {prefix file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file w]
    puts $report "pin\tslew_ns\tbuffer"
    set index 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $name]
            if {[llength [get_property $pin clocks]] > 0} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $::macro_input_slew_target} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set buffer ${prefix}_$index
            insert_buffer -buffer_cell $::macro_input_buffer -net [$net getName] -load_pins $pin \
                -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_out
            puts $report [format "%s\t%.3f\t%s" $name $slew $buffer]
            incr index
        }
    }
    close $report
    puts "$index macro inputs buffered, listed in $file"
    return $index
}

# slow data edges
# a weak gate on a long wire has a slow edge, which slows the next gate too,
# and the repair judges such a net by an estimate that can read well short of
# extraction where routes crowd around the macros, so every standard-cell
# output on a data net whose edge is over data_slew_target gets a buffer at
# the driver that takes all its loads; nets into pads, which the line bus
# balance sets by hand, and dont_touch cells are left alone
proc buffer_slow_drivers {prefix file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $file w]
    puts $report "driver\tslew_ns\tloads\tbuffer"
    set slow {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || [$net isSpecial] || [$net isDoNotTouch]} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew eq "" || $slew <= $::data_slew_target} {
                continue
            }
            lappend slow [list $iterm $name $slew]
        }
    }
    set index 0
    foreach entry $slow {
        lassign $entry iterm name slew
        set net [$iterm getNet]
        set loads {}
        set pad 0
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                set pad [expr {$pad || [[[$other getInst] getMaster] isPad]}]
                lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
        }
        if {$pad || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set buffer ${prefix}_$index
        insert_buffer -buffer_cell $::slow_driver_buffer -net [$net getName] -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $buffer -net_name ${buffer}_out
        puts $report [format "%s\t%.3f\t%d\t%s" $name $slew [llength $loads] $buffer]
        incr index
    }
    close $report
    puts "$index slow data edges buffered, listed in $file"
    return $index
}

# antenna diodes at the SRAMs: OpenROAD's antenna check counts none of the
# metal inside a macro, and the metal between an SRAM and the top's gates
# joins a diffusion only through whatever layers the route takes, so every
# input pin of a macro and every gate that a macro output drives needs a
# diffusion beside it: a diode, or for a pin the driving cell's own output.
# A target is covered where one lies within the reach of its diode's start,
# so a later round adds diodes only where a repair moved a pin to a new net
# or a gate away. The pads are left to the antenna check on the GDS: their
# core-side pins face the core edge, where for the south-east pads the
# keep-out begins, so a diode would land tens of um away, on nets of the
# line bus that are balanced by hand
proc hardened_cell {inst} {
    return [[$inst getMaster] isBlock]
}

# where a pin's diode starts: outside the cell on the side that the pin
# faces, past the halo where the rows begin, and inside the core
proc diode_start {inst x y width height} {
    set block [ord::get_db_block]
    set offset [expr {round(($::macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
        west  {set x [expr {[$box xMin] - $offset - $width}]}
        east  {set x [expr {[$box xMax] + $offset}]}
        south {set y [expr {[$box yMin] - $offset - $height}]}
        north {set y [expr {[$box yMax] + $offset}]}
    }
    set core [$block getCoreArea]
    return [list [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]]
}

# each target as {name iterm x y side}, with the diode's start in database
# units: for a pin outside the cell, for a gate at its east edge; inputs and
# outputs only, on nets that reach a standard cell
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    set height [$master getHeight]
    set targets {}
    foreach inst [$block getInsts] {
        if {![hardened_cell $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set gates {}
            set core_pins 0
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[hardened_cell $other_inst]} {
                    continue
                }
                incr core_pins
                if {$direction eq "OUTPUT" && [[$other_inst getMaster] getName] ne $::antenna_diode
                    && [$other isInputSignal]} {
                    lappend gates $other
                }
            }
            if {$core_pins == 0} {
                continue
            }
            if {$direction eq "INPUT"} {
                set box [$iterm getBBox]
                lappend targets [list $name $iterm {*}[diode_start $inst \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width $height] input]
            } elseif {$direction eq "OUTPUT"} {
                foreach gate $gates {
                    set box [[$gate getInst] getBBox]
                    lappend targets [list "[[$gate getInst] getName]/[[$gate getMTerm] getName]" $gate \
                        [$box xMax] [$box yMin] "driven by $name"]
                }
            }
        }
    }
    return $targets
}

# the distance in um from a point to a cell's outline
proc cell_distance {inst x y} {
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    return [expr {hypot($dx, $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the nearest diffusion that protects a target, as {distance_um cell}, or {}
# for none: a diode on its net, or for a macro pin the net's driver, if that
# is a standard cell
proc nearest_diffusion {iterm x y side} {
    set best {}
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[hardened_cell $inst]} {
            continue
        }
        if {[[$inst getMaster] getName] ne $::antenna_diode && !($side eq "input" && [$other isOutputSignal])} {
            continue
        }
        set distance [cell_distance $inst $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    return $best
}

# marks an interval of a row taken, keeping the row's intervals sorted
proc take_interval {rows index x0 x1} {
    lset rows $index 6 [lsort -integer -index 0 [concat [lindex $rows $index 6] [list [list $x0 $x1]]]]
    return $rows
}

# free places for diodes: every row segment with the cells that no
# legalization moves and the diodes already placed, as sorted intervals
proc diode_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] \
            [$row getOrient] {}]
    }
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {[hardened_cell $inst] || !($status in {FIXED FIRM LOCKED COVER}
            || [[$inst getMaster] getName] eq $::antenna_diode)} {
            continue
        }
        set box [$inst getBBox]
        set index 0
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set rows [take_interval $rows $index [$box xMin] [$box xMax]]
            }
            incr index
        }
    }
    return $rows
}

# the nearest free, site-aligned place for a diode of the given width to a
# start, within the reach, as {row_index x distance}, or {} for none
proc diode_place {rows x y width reach} {
    set best {}
    set index -1
    foreach row $rows {
        incr index
        lassign $row x0 y0 x1 y1 site orient taken
        set dy [expr {abs($y0 - $y)}]
        if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 2])} {
            continue
        }
        set first [expr {$x0 + max(0, round(double($x - $x0) / $site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found ""
            foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                if {$candidate < $x0 || $candidate + $width > $x1} {
                    continue
                }
                set free 1
                foreach interval $taken {
                    lassign $interval a b
                    if {$candidate < $b && $candidate + $width > $a} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set found $candidate
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {hypot($found - $x, $dy)}]
                if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                    set best [list $index $found $distance]
                }
                break
            }
        }
    }
    return $best
}

# adds a diode for each target that no diffusion covers, at the nearest free
# site to its start among the rows, with the given placement status, and
# returns the new diodes; a diode that finds no free site within the reach
# starts at its start, PLACED, for the legalization to place
proc add_macro_diodes {prefix {status PLACED}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    set reach [expr {round($::macro_diode_reach * $dbu)}]
    set rows [diode_rows]
    set added {}
    set unsited 0
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    foreach target [macro_diode_targets] {
        lassign $target name iterm x y side
        set nearest [nearest_diffusion $iterm $x $y $side]
        if {$nearest ne "" && [lindex $nearest 0] <= $::macro_diode_reach} {
            continue
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        if {$diode eq "NULL"} {
            error "cannot add diode ${prefix}_$index"
        }
        incr index
        set place [diode_place $rows $x $y $width $reach]
        if {$place eq ""} {
            incr unsited
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        } else {
            lassign $place row_index site_x
            set row [lindex $rows $row_index]
            $diode setOrient [lindex $row 5]
            $diode setLocation $site_x [lindex $row 1]
            set rows [take_interval $rows $row_index $site_x [expr {$site_x + $width}]]
            $diode setPlacementStatus $status
        }
        [$diode findITerm A] connect [$iterm getNet]
        lappend added $diode
    }
    puts "[llength $added] diodes added at macro pins and the gates that they drive, $unsited without a free site within the reach"
    return $added
}

# every target with its nearest diffusion and that one's distance from the
# diode's start; returns how many have none within the reach
proc report_macro_diodes {file} {
    set report [open $file w]
    puts $report "target\tside\tnet\tdiffusion\tdistance_um"
    set missing 0
    set targets [macro_diode_targets]
    foreach target $targets {
        lassign $target name iterm x y side
        set nearest [nearest_diffusion $iterm $x $y $side]
        if {$nearest eq ""} {
            set cell -
            set distance -
            incr missing
        } else {
            lassign $nearest distance inst
            set cell [$inst getName]
            if {$distance > $::macro_diode_reach} {
                incr missing
            }
            set distance [format %.2f $distance]
        }
        puts $report "$name\t$side\t[[$iterm getNet] getName]\t$cell\t$distance"
    }
    close $report
    puts "[llength $targets] diode targets at macros, $missing without a diffusion within $::macro_diode_reach um, listed in $file"
    return $missing
}
