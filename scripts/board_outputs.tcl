set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set failures 0

proc fail {message} {
    puts "FAIL board outputs: $message"
    incr ::failures
}

proc ns {value} { format %.4f $value }

# ports by mode
# func.sdc holds scan_en low, so scan_out is constant there and its pad is
# timed in shift mode instead
set line_ports {line_clk line_fp}
foreach bus {line_a_data line_b_data} {
    for {set bit 0} {$bit < 8} {incr bit} { lappend line_ports "$bus\[$bit\]" }
}
set mode_ports [dict create func [concat $line_ports spi_miso] shift {scan_out[0] scan_out[1]}]

# one session for each mode and corner
proc run_sessions {} {
    set timing $::env(BOARD_TIMING)
    set logs $::env(BOARD_LOGS)
    file mkdir $logs
    set every [concat {*}[dict values $::mode_ports]]
    set rows {}
    foreach corner $::corners {
        foreach {mode ports} $::mode_ports {
            set log $logs/${mode}_$corner.log
            # a corner's SPEF can be replaced, to try the script on a bad one
            set spef ""
            if {[info exists ::env(BOARD_SPEF_$corner)]} { set spef $::env(BOARD_SPEF_$corner) }
            set status [catch {
                exec env BOARD_SESSION=1 BOARD_RUN=$timing/$mode/$corner BOARD_PORTS=$ports BOARD_EVERY=$every \
                    BOARD_SPEF=$spef openroad -no_init -no_splash -exit -threads 1 [info script] > $log 2>@1
            }]
            set file [open $log]
            set text [read $file]
            close $file
            foreach line [split $text \n] {
                if {[string match "FAIL *" $line]} { puts $line; incr ::failures }
                if {[string match "CHECK *" $line]} { puts "$mode $corner: [string range $line 6 end]" }
                if {[string match "row\t*" $line]} { dict set rows [lindex [split $line \t] 1] $corner [lrange [split $line \t] 2 end] }
            }
            if {$status || ![string match "*SESSION DONE*" $text]} { fail "$mode $corner session failed, see $log" }
        }
    }
    return $rows
}

# the table, ports by corner
proc print_table {rows} {
    set out [open $::env(BOARD_LOGS)/board_outputs.tsv w]
    puts $out [join {port corner cell load_fF transition_rise transition_fall delay_rise delay_fall} \t]
    puts ""
    puts "Output pads at the board load, transition 10-90% at the pad pin and delay c2p to pad, rise/fall in ns"
    puts [format "%-16s %-20s %-24s %-24s %-24s" port cell {*}$::corners]
    foreach port [concat {*}[dict values $::mode_ports]] {
        set cells {}
        set cell -
        foreach corner $::corners {
            if {![dict exists $rows $port $corner]} {
                fail "$port has no figures at $corner"
                lappend cells missing
                continue
            }
            lassign [dict get $rows $port $corner] cell load slew_rise slew_fall delay_rise delay_fall
            puts $out [join [list $port $corner $cell $load $slew_rise $slew_fall $delay_rise $delay_fall] \t]
            lappend cells [format "%.2f/%.2f  %.2f/%.2f" $slew_rise $slew_fall $delay_rise $delay_fall]
        }
        puts [format "%-16s %-20s %-24s %-24s %-24s" $port $cell {*}$cells]
    }
    close $out

    # by kind, the largest figure over the bits
    puts ""
    puts [format "%-24s %-24s %-24s %-24s" kind {*}$::corners]
    foreach {kind pattern} {line_clk line_clk line_fp line_fp line_a_data/line_b_data line_?_data* spi_miso spi_miso scan_out scan_out*} {
        set cells {}
        foreach corner $::corners {
            set worst {}
            dict for {port figures} $rows {
                if {![string match $pattern $port] || ![dict exists $figures $corner]} continue
                set new [lrange [dict get $figures $corner] 2 end]
                if {$worst eq ""} { set worst $new }
                set worst [lmap old $worst new $new { expr {max($old, $new)} }]
            }
            lappend cells [expr {$worst eq "" ? "missing" : [format "%.2f/%.2f  %.2f/%.2f" {*}$worst]}]
        }
        puts [format "%-24s %-24s %-24s %-24s" $kind {*}$cells]
    }
}

proc signoff_setting {script name} {
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    set file [open $script]
    foreach line [split [read $file] \n] {
        if {[regexp "^set ::so::$name \(.+\)\$" $line -> value]} {
            set result [$reader eval [list set ::so::$name] $value]
            interp delete $reader
            close $file
            return $result
        }
    }
    close $file
    error "no ::so::$name in $script"
}

proc report_value {command pattern} {
    sta::redirect_string_begin
    eval $command
    set text [sta::redirect_string_end]
    if {![regexp -line $pattern $text -> value]} { error "cannot read '$command'" }
    return $value
}

# the pad driving a port, found from the port's net in the timing graph
proc port_pad {name} {
    set port [sta::find_pin $name]
    if {$port eq "NULL" || $port eq ""} { error "port $name is missing" }
    if {[get_property $port direction] ne "output"} { error "$name is not an output" }
    set edges [get_timing_edges -to $port]
    if {[llength $edges] != 1} { error "$name is not driven by one pin" }
    set pad [get_property [lindex $edges 0] from_pin]
    set cell [get_property [get_cells -of_objects $pad] ref_name]
    if {![string match sg13g2_IOPad* $cell]} { error "$name is driven by $cell, not by a pad" }
    set edges [get_timing_edges -to $pad]
    if {[llength $edges] != 1} { error "pad [get_full_name $pad] has [llength $edges] arcs into its pad pin" }
    set core [get_property [lindex $edges 0] from_pin]
    return [list $port $pad $core [lindex $edges 0] $cell]
}

# the delay in a report line: the wire into the pad's input and the pad arc, derated
proc expected_delay {core arc side edge derate} {
    set rise [dict get {^ rise v fall} $edge]
    set wire [lindex [get_timing_edges -to $core] 0]
    expr {$derate * ([get_property $wire delay_${side}_$rise] + [get_property $arc delay_${side}_$rise])}
}

proc session {} {
    set run $::env(BOARD_RUN)
    set script $run/sta.tcl
    set libs [signoff_setting $script libs]
    set odb [signoff_setting $script odb]
    set spef [expr {$::env(BOARD_SPEF) ne "" ? $::env(BOARD_SPEF) : [signoff_setting $script spef]}]

    # sign-off's list names the SRAM library twice
    foreach lib [lsort -unique $libs] { read_liberty $lib }
    read_db $odb

    # effective.sdc was written in fF, while the libraries' unit is pF
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $run/effective.sdc
    set_operating_conditions -analysis_type on_chip_variation

    # the SPEF goes after the SDC, as in sign-off, because a net's reduced
    # model is kept once the SDC has asked for an arrival
    if {[catch { read_spef $spef } message]} { error "SPEF $spef did not load: $message" }

    set derates {}
    set file [open $run/effective.sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} { dict set derates $side $value }
    }
    close $file
    if {[dict size $derates] != 2} { error "no early and late derate in $run/effective.sdc" }

    # figures of each port
    set pads {}
    foreach port [get_ports -filter "direction == output" *] {
        if {[get_full_name $port] ni $::env(BOARD_EVERY)} { fail "output [get_full_name $port] is not in the table" }
    }
    foreach name $::env(BOARD_PORTS) {
        if {[catch { port_pad $name } found]} { fail $found; continue }
        lassign $found port pad core arc cell
        if {[sta::pin_sim_logic_value $port] in {0 1}} { fail "$name is constant in this mode"; continue }
        set net [get_full_name [$core net]]
        set wire [report_value [list report_net -digits 4 $net] {Wire capacitance: ([0-9.]+)}]
        if {$wire == 0} { fail "net $net into [get_full_name $core] has no parasitics"; continue }
        set load [sta::format_capacitance [sta::port_ext_pin_cap [lindex [get_ports $name] 0] max] 1]
        if {$load != 8000} { fail "$name load is $load fF, not 8000 fF" }
        puts [join [list row $name $cell $load \
            [ns [get_property $pad slew_max_rise]] [ns [get_property $pad slew_max_fall]] \
            [ns [get_property $arc delay_max_rise]] [ns [get_property $arc delay_max_fall]]] \t]
        dict set pads [get_full_name $pad] [list $core $arc]
    }

    # the same pad lines in sign-off's setup and hold reports: after
    # "data arrival time" a setup path is the early capture clock, a hold path the late one
    set compared 0
    foreach {report first second} {setup.rpt late early hold.rpt early late} {
        set file [open $run/$report]
        set side $first
        foreach line [split [read $file] \n] {
            if {[string match "Startpoint:*" $line]} { set side $first }
            if {[string match "*data arrival time" $line]} { set side $second }
            if {![regexp {^\s*\d+\s+[0-9.]+\s+([0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+([v^])\s+(\S+)\s+\(\S+\)$} $line \
                    -> slew delay edge pin] || ![dict exists $pads $pin]} continue
            lassign [dict get $pads $pin] core arc
            set minmax [dict get {late max early min} $side]
            set rise [dict get {^ rise v fall} $edge]
            set mine_slew [get_property [sta::find_pin $pin] slew_${minmax}_$rise]
            set mine_delay [expected_delay $core $arc $minmax $edge [dict get $derates $side]]
            if {abs($mine_slew - $slew) > 0.00006 || abs($mine_delay - $delay) > 0.00006} {
                fail "$report $pin $edge $side: slew $slew delay $delay, here [ns $mine_slew] [ns $mine_delay]"
            }
            incr compared
        }
        close $file
    }
    puts "CHECK $compared pad lines of setup.rpt and hold.rpt compared in slew and derated delay"

    # worst slack of each port against sta.tsv
    set signoff {}
    set file [open $run/sta.tsv]
    foreach line [split [read $file] \n] {
        lassign [split $line \t] kind side - - slack endpoint
        if {$kind ne "slack" || $endpoint ni $::env(BOARD_PORTS)} continue
        if {![dict exists $signoff $endpoint $side] || $slack < [dict get $signoff $endpoint $side]} {
            dict set signoff $endpoint $side $slack
        }
    }
    close $file
    set compared 0
    dict for {endpoint sides} $signoff {
        dict for {side slack} $sides {
            set mine [get_property [sta::find_pin $endpoint] slack_$side]
            if {abs($mine - $slack) > 0.00001} { fail "$endpoint $side slack $mine, sta.tsv $slack" }
            incr compared
        }
    }
    if {$compared == 0} { fail "no slack of these ports in $run/sta.tsv" }
    puts "CHECK $compared port slacks compared with sta.tsv"
}

if {[info exists ::env(BOARD_SESSION)]} {
    if {[catch session message]} { fail $message }
    if {$failures} { exit 1 }
    puts "SESSION DONE"
    exit 0
}

print_table [run_sessions]
if {$failures} {
    puts "FAIL board outputs: $failures failures"
    exit 1
}
