source flow/settings.tcl

set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_DIR)

# Liberty of the corner, as the flow reads it
switch $corner {
    slow_1p08V_125C {
        set libs $slow_libs
    }
    typ_1p20V_25C {
        set libs [list \
            $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $kit_lib_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $kit_lib_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
    }
    fast_1p32V_m40C {
        set libs $fast_libs
    }
    default {
        error "unknown corner $corner"
    }
}
foreach lib $libs {
    read_liberty $lib
}

read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# port model
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out_dir/$::env(TOP)_$corner.lib
report_checks -path_delay max -format end -group_path_count 3
