source flow/common.tcl

# extraction drops the router's patches from the database in memory, so it
# runs in a session that writes only the SPEF files
load_stage $::env(EXTRACT_INPUT)
write_parasitics $::env(EXTRACT_SPEF)
