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
