source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/10_repair.odb
file mkdir $build_dir/final

# fill
# Filler cells only, since decap cells put M1 shapes next to wires that are already routed. SLVT rows need fillers of
# their own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog $build_dir/final/$design.v

# parasitics from the platform's extraction rules, one set for both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
