source flow/settings.tcl

set view $::env(VIEWS_CHECK)
set top $::env(TOP)
set problems {}
set ignored {}

# every reader message is a problem
proc read_view {args} {
    set log ""
    set failed [catch {tee -quiet -variable log $args} message]
    foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log] {
        if {![string match {\[*} $line]} {
            continue
        }
        if {[regexp {\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id] && $id in $::ignored} {
            continue
        }
        lappend ::problems $line
    }
    if {$failed} {
        lappend ::problems "[lindex $args 0] [lindex $args end]: $message"
    }
    return [expr {!$failed}]
}

proc finish {detail} {
    if {[llength $::problems] > 0} {
        foreach problem [lrange $::problems 0 19] {
            puts "  $problem"
        }
        puts "FAIL view $::view: [llength $::problems] problems, $detail"
        exit 1
    }
    puts "PASS view $::view: $detail"
}

proc read_cell_views {} {
    read_view read_lef $::tech_lef
    foreach lef $::lef_files {
        read_view read_lef $lef
    }
    foreach lib $::slow_libs {
        read_view read_liberty $lib
    }
}

switch $view {
    abstract {
        # abstract and port models
        read_view read_lef $tech_lef
        set lef_ok [read_view read_lef $::env(VIEWS_LEF)]
        set master [[ord::get_db] findMaster $top]
        if {!$lef_ok || $master eq "NULL"} {
            lappend problems "no macro $top in $::env(VIEWS_LEF)"
            finish "LEF abstract does not load"
        }
        set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set lef_size [format "%.2f x %.2f um" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        set delays {}
        foreach lib $::env(VIEWS_LIBS) {
            if {![read_view read_liberty $lib]} {
                continue
            }
            set file [open $lib]
            set text [read $file]
            close $file
            if {![regexp {library\s*\(\s*"?([^\s")]+)} $text -> library]} {
                lappend problems "[file tail $lib]: no library name"
                continue
            }

            # first clock-to-output delay
            if {[regexp {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} $text -> delay]} {
                lappend delays $delay
            } else {
                lappend problems "[file tail $lib]: no clock-to-output arc"
            }
            set names [lmap pin [get_lib_pins -quiet $library/$top/*] {get_name $pin}]
            # bus bits only
            set lib_pins {}
            foreach name $names {
                if {[lsearch -exact [lmap other $names {string range $other 0 [string length $name]}] "$name\["] < 0} {
                    lappend lib_pins $name
                }
            }
            if {[lsort $lib_pins] ne $lef_pins} {
                lappend problems "[file tail $lib]: [llength $lib_pins] pins, which differ from the LEF abstract"
            }
        }

        # slow to fast
        foreach slower [lrange $delays 0 end-1] faster [lrange $delays 1 end] {
            if {$faster >= $slower} {
                lappend problems "corner delays $delays do not fall from the first corner to the last"
                break
            }
        }

        # board netlist around the chip
        set board $::env(VIEWS_DIR)/board.v
        set widths [dict create]
        foreach name $lef_pins {
            if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
                dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
            } else {
                dict set widths $name 0
            }
        }
        set out [open $board w]
        puts $out "module board ([join [dict keys $widths] {, }]);"
        dict for {port width} $widths {
            puts $out [expr {$width ? "  inout \[[expr {$width - 1}]:0\] $port;" : "  inout $port;"}]
        }
        puts $out "  $top chip ([join [lmap port [dict keys $widths] {format ".%s(%s)" $port $port}] {, }]);"
        puts $out "endmodule"
        close $out
        read_view read_verilog $board
        read_view link_design board
        finish "$top $lef_size, [llength $lef_pins] pins, [llength $::env(VIEWS_LIBS)] corner models, first clock-to-output delay [join $delays {, }] ns"
    }
    netlist {
        read_cell_views
        read_view read_verilog $::env(VIEWS_NETLIST)
        read_view link_design $top
        set block [ord::get_db_block]
        set count [expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}]
        finish "[file tail $::env(VIEWS_NETLIST)] links, $count instances"
    }
    lvs_netlist {
        # LVS reads this netlist with the cells' layouts, so it links on LEF
        # alone, and no Liberty cell is expected for the physical cells
        set ignored {ORD-2011}
        read_view read_lef $tech_lef
        foreach lef $lef_files {
            read_view read_lef $lef
        }
        read_view read_verilog $::env(VIEWS_NETLIST)
        read_view link_design $top
        set block [ord::get_db_block]
        set count [expr {$block eq "NULL" ? 0 : [llength [$block getInsts]]}]
        finish "[file tail $::env(VIEWS_NETLIST)] links on LEF, $count instances"
    }
    spef {
        read_cell_views
        read_view read_verilog $::env(VIEWS_NETLIST)
        read_view link_design $top
        read_view read_spef $::env(VIEWS_SPEF)
        tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
            lappend problems "cannot read the annotation report"
        } else {
            # a driver without a load has no net to extract, and a port joins its
            # pad cell on the bond pad without a wire
            set unloaded 0
            set on_pad 0
            set missing {}
            foreach name [split [string trim $listed] \n] {
                set name [string trim $name]
                set pin [get_pins -quiet $name]
                set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
                if {[llength $net] == 0 || $net eq "NULL"} {
                    incr unloaded
                    continue
                }
                set pins [get_pins -quiet -of_objects $net]
                set ports [get_ports -quiet -of_objects $net]
                if {[llength $pins] + [llength $ports] < 2} {
                    incr unloaded
                    continue
                }
                set inside 0
                foreach other $pins {
                    if {![string match sg13g2_IOPad* [get_property [get_cells -of_objects $other] ref_name]]} {
                        set inside 1
                    }
                }
                if {$inside} {
                    lappend missing $name
                } else {
                    incr on_pad
                }
            }
            if {[llength $missing] > 0} {
                lappend problems "[llength $missing] driven nets without parasitics, first [lindex $missing 0]"
            }
            if {$partial > 0} {
                lappend problems "$partial drivers with partial parasitics"
            }
            set detail "$count drivers without parasitics ($unloaded without a load, $on_pad between a port and its pad)"
        }
        finish "[file tail $::env(VIEWS_SPEF)] annotates [file tail $::env(VIEWS_NETLIST)], [expr {[info exists detail] ? $detail : {}}]"
    }
    sdc {
        read_cell_views
        read_view read_verilog $::env(VIEWS_NETLIST)
        read_view link_design $top
        read_view read_sdc $::env(VIEWS_SDC)
        finish "[file tail $::env(VIEWS_SDC)] reads on [file tail $::env(VIEWS_NETLIST)], [llength [all_clocks]] clocks"
    }
    default {
        lappend problems "unknown view $view"
        finish "nothing checked"
    }
}
