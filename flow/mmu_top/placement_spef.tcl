source $::env(FLOW_COMMON)/load.tcl

read_libraries slow
read_db $::env(SPEF_DB)
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
