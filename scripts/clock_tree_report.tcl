source flow/common.tcl

# slow corner only
set input $::env(TREE_INPUT)
set output $::env(TREE_REPORT)
load_stage $input
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# the tree is judged without the constraints' on-chip variation, which
# scales every arrival by the same 5%
unset_timing_derate

set block [ord::get_db_block]
set failures {}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# every register clock pin, by clock and by kind
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        lappend failures "no database pin for $name"
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set kind macro
    } elseif {[gate_of $iterm] ne "NULL"} {
        set kind gated
    } else {
        set kind ungated
    }
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [list [get_name $clock] $kind] $pin
    }
}

# the gates' own clock pins
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    foreach clock [get_property $pin clocks] {
        dict lappend gate_pins [get_name $clock] $pin
    }
}

proc summary {arrivals} {
    if {[llength $arrivals] == 0} {
        return [list 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    return [list [llength $arrivals] [format %.3f $low] [format %.3f $high] [format %.3f $mean] [format %.3f [expr {$high - $low}]]]
}

set report [open $output w]
puts $report "domain\tsinks\tcount\tmin_ns\tmax_ns\tmean_ns\tskew_ns"
set shares {}
foreach domain $clock_domains {
    if {[llength [get_clocks -quiet $domain]] == 0} {
        lappend failures "no clock $domain in $::env(SDC_FILE)"
        continue
    }
    set registers {}
    foreach kind {ungated gated} {
        set key [list $domain $kind]
        set arrivals [lmap pin [expr {[dict exists $sinks $key] ? [dict get $sinks $key] : {}}] {arrival $pin}]
        dict set registers $kind $arrivals
        puts $report [join [list $domain $kind {*}[summary $arrivals]] \t]
    }
    set all [concat [dict get $registers ungated] [dict get $registers gated]]
    if {[llength $all] == 0} {
        lappend failures "no register sinks on $domain"
        continue
    }
    puts $report [join [list $domain all {*}[summary $all]] \t]
    set gates [expr {[dict exists $gate_pins $domain] ? [dict get $gate_pins $domain] : {}}]
    puts $report [join [list $domain gate_clock_pins {*}[summary [lmap pin $gates {arrival $pin}]]] \t]
    set key [list $domain macro]
    if {[dict exists $sinks $key]} {
        puts $report [join [list $domain macro_clock_pins {*}[summary [lmap pin [dict get $sinks $key] {arrival $pin}]]] \t]
    }
    set gated [llength [dict get $registers gated]]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    lappend shares [format "%s\t%d\t%d\t%.1f\t%.3f\t%.3f\t%s" $domain $gated [llength $all] \
        [expr {100.0 * $gated / [llength $all]}] $skew $clock_skew_target [expr {$skew <= $clock_skew_target ? "yes" : "no"}]]
}
puts $report ""
puts $report "domain\tgated_flops\tflops\tgated_pct\tskew_ns\ttarget_ns\twithin"
puts $report [join $shares \n]
close $report
puts [exec cat $output]

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "clock tree report on $input: [llength $failures] failures"
}
