# Parasitics of a routed stage

# Extraction drops the router's patches from the database in memory, so this session saves nothing.
source [file dirname [info script]]/openroad.tcl

open_stage $::env(BUILD_DIR)/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(BUILD_DIR)/$::env(STAGE).spef
