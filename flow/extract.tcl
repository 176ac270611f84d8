source flow/common.tcl

# extraction drops the router's patches from the database in memory, so it
# runs in a session that writes only the SPEF
load_stage $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
