source flow/common.tcl
load_stage_corners $build_dir/5_4_detail_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the macros leave the tree while it is built and join it early afterwards,
# because the SRAM's clock-to-output leaves little of the period for A_DOUT
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    foreach pin $macro_clock_pins {
        [$macro findITerm $pin] disconnect
    }
}

# the clock muxes' test inputs leave it as well, and are tapped afterwards
# where shift mode needs them
set clock_muxes [lmap inst [$block getInsts] {
    expr {[string match $clock_mux_pattern [$inst getName]] ? $inst : [continue]}
}]
if {[llength $clock_muxes] == 0} {
    error "no instance matches clock_mux_pattern $clock_mux_pattern"
}
foreach mux $clock_muxes {
    [$mux findITerm $clock_mux_test_pin] disconnect
}

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
    -sink_clustering_buffer $cts_sink_buffer {*}$cts_dummy_load -repair_clock_nets

# a register far from its branch gets a slow edge at the typical corner, so
# long clock wires get a buffer
repair_clock_nets -max_wire_length $cts_max_wire

# where a clock's sinks lie close together the tree builder can hang all
# leaf buffers on the root without branch buffers (the SPI clock's 16 on one
# root), and the kit's fanout limit of 8 holds on clocks too, so such a
# buffer's loads are split into groups by position, each behind a buffer of
# the same size
proc buffer_group {inst net group name} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]) / $::dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $::dbu}]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] \
        -load_pins [lmap load $group {get_pins [lindex $load 2]}] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_out
}

set split_index 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] <= $cts_max_fanout} {
        continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {([llength $loads] + $cts_max_fanout - 1) / $cts_max_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        buffer_group $inst $net [lrange $loads $first [expr {$first + $size - 1}]] clock_split_$split_index
        incr split_index
    }
    puts "[$inst getName]: [llength $loads] loads split into $groups groups"
}

# spread leaves
# a FIFO word's 18 flops lie in the channels on both sides of a macro, and the
# tree builder can hang flops of two channels on one leaf buffer, whose wire
# then gives them a slow edge (218 ps at the typical corner over 400 um). A
# leaf whose flops span more than cts_leaf_span is split at the widest gap
# along its longer side, each part behind a buffer of the leaf buffer's size
# at its centre, until every part is within the span.
proc leaf_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            return {}
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return $loads
}

proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set spread_report [open $report_dir/cts_spread_leaves.tsv w]
puts $spread_report "net\tloads\tspan_um\tparts"
set limit [expr {$cts_leaf_span * $dbu}]
set spread_index 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set loads [leaf_loads $net]
    if {[llength $loads] < 2} {
        continue
    }
    set span [tcl::mathop::+ {*}[load_span $loads]]
    if {$span <= $limit} {
        continue
    }
    set parts [list $loads]
    set done {}
    while {[llength $parts] > 0} {
        set part [lindex $parts 0]
        set parts [lrange $parts 1 end]
        if {[llength $part] < 2 || [tcl::mathop::+ {*}[load_span $part]] <= $limit} {
            lappend done $part
            continue
        }
        lassign [load_span $part] width height
        set axis [expr {$width >= $height ? 0 : 1}]
        set part [lsort -integer -index $axis $part]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $part]} {incr i} {
            set gap [expr {[lindex $part $i $axis] - [lindex $part [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        lappend parts [lrange $part 0 [expr {$cut - 1}]] [lrange $part $cut end]
    }
    foreach part $done {
        buffer_group $inst $net $part leaf_split_$spread_index
        incr spread_index
    }
    puts $spread_report [format "%s\t%d\t%.1f\t%d" [$net getName] [llength $loads] [expr {$span / double($dbu)}] \
        [llength $done]]
}
close $spread_report
puts "spread leaves: $spread_index buffers, listed in $report_dir/cts_spread_leaves.tsv"

# far registers
# a branch buffer can drive a register beside its leaf buffers, and the
# split above takes only nets of registers, so such a register can hang
# hundreds of um from its driver, across a macro, with a slow edge. Each
# register on a mixed net farther than half the leaf span from the driver
# gets a buffer of the driver's size at its side, shared with the net's
# other far registers within the leaf span of it.
set far_report [open $report_dir/cts_far_registers.tsv w]
puts $far_report "net\tdriver\tregisters\tdistance_um"
set far_limit [expr {$cts_leaf_span * $dbu / 2}]
set far_index 0
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] driver_x driver_y
    set far {}
    set mixed 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set mixed 1
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
            lappend far [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {!$mixed} {
        continue
    }
    while {[llength $far] > 0} {
        lassign [lindex $far 0] x0 y0
        set group {}
        set rest {}
        foreach load $far {
            lassign $load x y
            if {abs($x - $x0) + abs($y - $y0) <= $limit} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        puts $far_report [format "%s\t%s\t%s\t%.1f" [$net getName] [$inst getName] \
            [join [lmap load $group {lindex $load 2}] ,] \
            [expr {(abs($x0 - $driver_x) + abs($y0 - $driver_y)) / double($dbu)}]]
        buffer_group $inst $net $group far_register_$far_index
        incr far_index
    }
}
close $far_report
puts "far registers: $far_index buffers, listed in $report_dir/cts_far_registers.tsv"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches
# the tree builder hangs the gates on a tree of their own, so a gated branch
# can reach its registers well before or after the ungated registers of its
# domain. An early branch gets buffers between its gate and the branch, where
# they switch only while the gate is open, until its mean arrival meets the
# mean of the domain's ungated registers; a late branch is only reported.
proc mean_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

set ungated [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [gate_of $iterm] ne "NULL"} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend ungated [get_name $clock] $pin
    }
}
set targets [dict map {domain pins} $ungated {mean_arrival $pins}]

# the gates are balanced side by side: each round gives every branch that is
# still early one more buffer, and one estimate serves the round, since a
# buffer behind one gate changes no other branch's arrival
set branches {}
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set pins [lmap name [gated_pins $gate] {
        set pin [get_pins $name]
        expr {[get_property $pin is_register_clock] ? $pin : [continue]}
    }]
    set clocks [get_property [get_pins [$gate getName]/CLK] clocks]
    if {[llength $pins] == 0 || [llength $clocks] != 1 || ![dict exists $targets [get_name $clocks]]} {
        continue
    }
    set domain [get_name $clocks]
    set before [mean_arrival $pins]
    # gate, domain, registers, target, arrival before, buffers, arrival, last step
    lappend branches [list $gate $domain $pins [dict get $targets $domain] $before 0 $before 0.0]
}

set delay_index 0
for {set round 0} {$round < $gate_delay_buffers_max} {incr round} {
    set grown 0
    set next {}
    foreach branch $branches {
        lassign $branch gate domain pins target before buffers arrival added
        # one buffer at a time, until the next would overshoot by more than
        # it leaves short
        set grow [expr {$target - $arrival > max($gate_delay_tolerance, $added / 2)}]
        if {$grow} {
            lassign [$gate getLocation] x y
            set net [[$gate findITerm GCLK] getNet]
            set loads [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
            }]
            insert_buffer -buffer_cell $gate_delay_buffer -net [$net getName] -load_pins $loads \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name gate_delay_$delay_index -net_name gate_delay_${delay_index}_out
            incr delay_index
            incr buffers
            incr grown
        }
        lappend next [list $gate $domain $pins $target $before $buffers $arrival $added $grow]
    }
    if {$grown == 0} {
        break
    }
    estimate_parasitics -placement
    set branches [lmap branch $next {
        lassign $branch gate domain pins target before buffers arrival added grow
        if {$grow} {
            set now [mean_arrival $pins]
            set added [expr {$now - $arrival}]
            set arrival $now
        }
        list $gate $domain $pins $target $before $buffers $arrival $added
    }]
}

set balance [open $report_dir/cts_gate_balance.tsv w]
puts $balance "gate\tdomain\tregisters\ttarget_ns\tbefore_ns\tbuffers\tafter_ns"
foreach branch $branches {
    lassign $branch gate domain pins target before buffers arrival added
    puts $balance [format "%s\t%s\t%d\t%.3f\t%.3f\t%d\t%.3f" [$gate getName] $domain [llength $pins] \
        $target $before $buffers $arrival]
}
close $balance

# ungated leaves
# in a domain whose gated branches are late, the registers at its ports
# come early against the mean arrival of all its registers, from which port
# budgets count, so the ungated registers of such a domain on each leaf net
# get buffers of their own, one a round, until their mean arrival reaches
# the domain's mean plus an offset. A leaf can also carry lock-up latches or
# gate clock pins, which stay on it. The offset is the gap by which the
# gated registers' mean arrival here falls short of its value after routing
# and extraction (the ungated registers' mean arrival changes little between
# the two)
proc domain_registers {domain} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq $domain} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

set ungated_leaves {}
foreach domain $ungated_balance_clocks {
    if {![dict exists $ungated $domain]} {
        error "ungated_balance_clocks names $domain, which clocks no ungated register"
    }
    set target [expr {[mean_arrival [domain_registers $domain]] + [dict get $ungated_balance_offset $domain]}]
    set leaves [dict create]
    foreach pin [dict get $ungated $domain] {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            dict lappend leaves [[$driver getInst] getName] $pin
        }
    }
    dict for {leaf pins} $leaves {
        set before [mean_arrival $pins]
        # leaf, domain, registers, target, arrival before, buffers, arrival, last step
        lappend ungated_leaves [list $leaf $domain $pins $target $before 0 $before 0.0]
    }
}

set ungated_index 0
for {set round 0} {$round < $gate_delay_buffers_max} {incr round} {
    set grown 0
    set next {}
    foreach leaf $ungated_leaves {
        lassign $leaf driver domain pins target before buffers arrival added
        set grow [expr {$target - $arrival > max($gate_delay_tolerance, $added / 2)}]
        if {$grow} {
            set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            set xs {}
            set ys {}
            foreach pin $pins {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
            insert_buffer -buffer_cell $gate_delay_buffer -net [$net getName] -load_pins $pins \
                -location [list $x $y] \
                -buffer_name ungated_delay_$ungated_index -net_name ungated_delay_${ungated_index}_out
            incr ungated_index
            incr buffers
            incr grown
        }
        lappend next [list $driver $domain $pins $target $before $buffers $arrival $added $grow]
    }
    if {$grown == 0} {
        break
    }
    estimate_parasitics -placement
    set ungated_leaves [lmap leaf $next {
        lassign $leaf driver domain pins target before buffers arrival added grow
        if {$grow} {
            set now [mean_arrival $pins]
            set added [expr {$now - $arrival}]
            set arrival $now
        }
        list $driver $domain $pins $target $before $buffers $arrival $added
    }]
}

set balance [open $report_dir/cts_ungated_balance.tsv w]
puts $balance "leaf_driver\tdomain\tregisters\ttarget_ns\tbefore_ns\tbuffers\tafter_ns"
foreach leaf $ungated_leaves {
    lassign $leaf driver domain pins target before buffers arrival added
    puts $balance [format "%s\t%s\t%d\t%.3f\t%.3f\t%d\t%.3f" $driver $domain [llength $pins] \
        $target $before $buffers $arrival]
}
close $balance

# every buffer output of the core clock tree, from the pad onwards
set tree_outputs {}
set front [list [[lindex [pad_pin $macro_clock_port p2c] 1] getNet]]
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend tree_outputs $output
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}

# each macro hangs on the tree where it runs macro_clock_lead ahead of the
# registers that capture its A_DOUT, through a buffer of its own
set taps [open $report_dir/macro_clock_taps.tsv w]
puts $taps "macro\tdout_registers_ns\ttarget_ns\ttap_net\ttap_ns\tdistance_um"
set index 0
foreach macro $macros {
    set arrivals {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock ne "NULL"} {
                lappend arrivals [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register captures A_DOUT of [$macro getName]"
    }
    set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$capture - $macro_clock_lead}]

    set pin_box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach output $tree_outputs {
        set arrival [get_property [get_pins [[$output getInst] getName]/X] arrival_max_rise]
        lassign [[$output getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set fits [expr {$arrival + $clock_tap_delay <= $target}]
        set candidate [list $fits $distance $arrival $output]
        if {$best eq "" || ($fits && (![lindex $best 0] || $distance < [lindex $best 1]))
            || (!$fits && ![lindex $best 0] && $arrival < [lindex $best 2])} {
            set best $candidate
        }
    }
    lassign $best fits distance arrival output

    set buffer [odb::dbInst_create $block [$db findMaster $clock_tap_buffer] macro_clock_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$output getNet]
    set net [odb::dbNet_create $block macro_clock_${index}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $macro_clock_pins {
        [$macro findITerm $pin] connect $net
    }
    puts $taps [format "%s\t%.3f\t%.3f\t%s\t%.3f\t%.0f" [$macro getName] $capture $target \
        [[$output getNet] getName] $arrival [expr {$distance / double($dbu)}]]
    incr index
}
close $taps

# test clock taps
# in shift core_clk reaches each mux's domain through the mux's test input,
# so that input hangs where the domain's mean arrival in shift meets the
# mean of the core_clk registers, to which sign-off holds the port registers
# of every domain in that mode. The domain's tree below the mux is taken
# from its functional arrival, since both inputs pass the same tree, and a
# tap's own wire is estimated at clock_tap_wire_delay.
set scan_registers [domain_registers $scan_clock_port]
if {[llength $scan_registers] == 0} {
    error "no register is clocked by $scan_clock_port"
}
set scan_mean [mean_arrival $scan_registers]
set mux_taps {}
set index 0
foreach mux $clock_muxes {
    set name [$mux getName]
    set clocks [get_property [get_pins $name/X] clocks]
    if {[llength $clocks] != 1} {
        error "$name passes [llength $clocks] clocks in the functional mode"
    }
    set domain [get_name $clocks]
    set domain_mean [mean_arrival [domain_registers $domain]]
    set functional_input [get_property [get_pins $name/$clock_mux_functional_pin] arrival_max_rise]
    set target [expr {$scan_mean - $domain_mean + $functional_input}]

    set pin_box [[$mux findITerm $clock_mux_test_pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach output $tree_outputs {
        set arrival [get_property [get_pins [[$output getInst] getName]/X] arrival_max_rise]
        lassign [[$output getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set estimate [expr {$arrival + $clock_tap_delay + $clock_tap_wire_delay * $distance / $dbu / 1000.0}]
        set miss [expr {abs($estimate - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $estimate $distance $output]
        }
    }
    lassign $best miss estimate distance output

    set buffer [odb::dbInst_create $block [$db findMaster $clock_tap_buffer] test_clock_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$output getNet]
    set net [odb::dbNet_create $block test_clock_${index}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    [$mux findITerm $clock_mux_test_pin] connect $net
    lappend mux_taps [list $name $domain $domain_mean $functional_input $target [[$output getNet] getName] \
        $estimate [expr {$distance / double($dbu)}]]
    incr index
}

estimate_parasitics -placement
set taps [open $report_dir/test_clock_taps.tsv w]
puts $taps "mux\tdomain\tscan_mean_ns\tdomain_mean_ns\tfunctional_input_ns\ttarget_ns\ttap_net\testimate_ns\tdistance_um\ttest_input_ns\tshift_mean_ns"
foreach tap $mux_taps {
    lassign $tap name domain domain_mean functional_input target tap_net estimate distance
    set test_input [get_property [get_pins $name/$clock_mux_test_pin] arrival_max_rise]
    puts $taps [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%.3f\t%.0f\t%.3f\t%.3f" $name $domain $scan_mean \
        $domain_mean $functional_input $target $tap_net $estimate $distance $test_input \
        [expr {$domain_mean - $functional_input + $test_input}]]
}
close $taps
detailed_placement

# gate outputs
# the tree builder puts a gated branch's root buffer at the centre of the
# gate's registers, a FIFO word's 18 registers spread up to 500 um, and where
# that centre falls on a macro, legalization carries the buffer hundreds of
# um from its gate. The gate (sg13g2_slgcp_1, the weakest driver on the tree)
# would then drive that wire with a slow edge, so a buffer goes right at the
# output of each gate whose loads lie farther away than gate_output_reach
estimate_parasitics -placement
set gate_output_index 0
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set loads {}
    set reach 0
    set pad 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pad [expr {$pad || [[[$iterm getInst] getMaster] isPad]}]
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    # the line clock's gate drives its pad, which the line bus is balanced to
    if {$pad || $reach <= $gate_output_reach * $dbu} {
        continue
    }
    insert_buffer -buffer_cell $gate_output_buffer -net [$net getName] -load_pins $loads \
        -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]] \
        -buffer_name gate_output_$gate_output_index -net_name gate_output_${gate_output_index}_out
    incr gate_output_index
}
puts "gate outputs: $gate_output_index buffers"
detailed_placement

# port budgets count from the propagated clocks once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_clock_latency > $report_dir/cts_latency.txt

# scan_en is freed so that shift paths get their hold repair; the line bus
# is left out of repair here, because with two corners loaded each corner
# sees the other's latency of the forwarded line_clk, and it is balanced by
# hand at one corner in the next stage
unset_case_analysis [get_ports scan_en]
set_false_path -to [get_ports $line_bus_ports]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
buffer_macro_inputs macro_input_cts $report_dir/cts_macro_inputs.tsv
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
recover_power $report_dir/cts_power_recovery.tsv $setup_margin $slew_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
foreach corner {slow fast} {
    report_group_slack $report_dir/cts_slack_$corner.tsv $corner
    report_group_slack $report_dir/cts_hold_$corner.tsv $corner min
}
report_worst_paths $report_dir/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.txt
tee -quiet -file $report_dir/cts_area.txt report_design_area

write_db $build_dir/5_5_cts.odb
