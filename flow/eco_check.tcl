source flow/common.tcl

# decides whether a further functional ECO round is needed: it reads the
# routed database with its extracted parasitics as the ECO does, and exits
# with 10 on a setup or hold miss at either corner or a macro input over its
# edge target, with 0 when every one is met, and with 1 on any error
load_stage_corners $::env(ECO_INPUT)
set_propagated_clock [all_clocks]
set spef_base [file rootname $::env(ECO_SPEF)]
read_spef -corner slow ${spef_base}_max.spef
read_spef -corner fast ${spef_base}_min.spef
# with two corners loaded the forwarded line_clk mixes their latencies, and
# the line bus was balanced by hand at one corner
set_false_path -to [get_ports $line_bus_ports]

set name $::env(ECO_NAME)
report_group_slack $report_dir/${name}_check_slow.tsv slow
report_group_slack $report_dir/${name}_check_hold_fast.tsv fast min
report_group_slack $report_dir/${name}_check_hold_slow.tsv slow min

proc worst_slack_over_corners {delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no timed path for $delay delay"
    }
    return $worst
}
set setup [worst_slack_over_corners max]
set hold [worst_slack_over_corners min]
set slow_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength [get_property $pin clocks]] == 0 && [get_property $pin slew_max] > $macro_input_slew_target} {
            incr slow_pins
        }
    }
}
set miss [expr {$setup < 0 || $hold < 0 || $slow_pins > 0}]
set report [open $report_dir/${name}_check.txt w]
puts $report [format "worst_setup_ns %.4f\nworst_hold_ns %.4f\nslow_macro_inputs %d\nround_needed %d" \
    $setup $hold $slow_pins $miss]
close $report
puts [exec cat $report_dir/${name}_check.txt]
exit [expr {$miss ? 10 : 0}]
