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
