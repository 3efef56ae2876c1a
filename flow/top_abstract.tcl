source flow/top_setup.tcl
file mkdir $abstract_dir

read_db $::env(PARTITION_DB)
set name [[ord::get_db_block] getName]

# Occupied layers are blocked whole, so the top crosses a partition on M7 alone.
write_abstract_lef -bloat_occupied_layers $abstract_dir/$name.lef
