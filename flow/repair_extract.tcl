source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the wires it reads, so it runs in a session whose database is not saved.
load_stage $build_dir/9_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
