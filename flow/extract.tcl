source flow/setup.tcl

# EXTRACTION IN A SESSION OF ITS OWN
# extract_parasitics drops the router's patches from the database in memory, so a session that
# goes on to write the database takes its parasitics from this one instead.
read_libraries SS
read_db $::env(EXTRACT_DB)
set_layer_parasitics
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
