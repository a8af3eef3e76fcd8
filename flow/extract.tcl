set checkpoint $::env(EXTRACT_CHECKPOINT)
source [file dirname [info script]]/common.tcl

# A session of its own, because extraction drops the router's patches from the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$checkpoint.spef
