source flow/common.tcl

set stage $::env(TRIAL_STAGE)
set out $::env(TRIAL_OUT)
set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_lib_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_lib_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# typical corner, placement parasitics
if {$stage eq "cts"} {
    set ::clock_tree_built 1
}
load_stage $::env(TRIAL_ODB) $typ_libs
if {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# activity of the simulated window on every pin that the run saw
source $::env(TRIAL_ACTIVITY)
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[info exists trial_activity($name)]} {
        sta::set_power_pin_activity $pin {*}$trial_activity($name)
        incr annotated
    }
}
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "activity on %d of %d pins (%.1f%%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $::env(TRIAL_MIN_SHARE)} {
    error [format "activity on %.1f%% of the database's pins, below %.0f%%" \
        [expr {100.0 * $share}] [expr {100.0 * $::env(TRIAL_MIN_SHARE)}]]
}
report_activity_annotation

# power by group
tee -quiet -variable text {report_power -digits 6}
puts $text
set figures [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
        error "report_power printed no $group line"
    }
    dict set figures [string tolower $group]_mw [expr {$watts * 1e3}]
}
dict set figures logic_mw [expr {[dict get $figures total_mw] - [dict get $figures pad_mw] - [dict get $figures macro_mw]}]

# standard cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
dict set figures cells $cells
dict set figures stdcell_area_um2 $area
dict set figures annotated_pct [expr {100.0 * $share}]

set file [open $out w]
puts $file "figure\tvalue"
dict for {figure value} $figures {
    puts $file [format "%s\t%.6g" $figure $value]
}
close $file
puts [exec cat $out]
