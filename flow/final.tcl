# Final database and timing

source flow/load.tcl
set ::clock_tree_built 1
load_stage detail_route {slow fast}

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
set report $report_dir/final_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "wrote $report"
report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3
report_design_area
