# Parasitics of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VFF_EXTRACT_INPUT).odb $::env(VFF_EXTRACT_INPUT).sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VFF_EXTRACT_SPEF)
puts "extract: $::env(VFF_EXTRACT_SPEF)"
