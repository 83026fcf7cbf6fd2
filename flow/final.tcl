# Final database and timing

source flow/load.tcl
set ::clock_tree_built 1
load_stage eco {slow fast}

# Write the final database and its DEF for streaming
check_placement
save_stage final
write_def $build_dir/final.def
puts "wrote $build_dir/final.def"

# Extract the routed wires and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
write_timing_report final 1
