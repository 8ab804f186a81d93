source flow/open.tcl
source flow/routing.tcl
open_corners 5_1_grt
set_dont_use $dont_use

set_routing_layers -signal M2-$max_routing_layer -clock $clock_route_bottom-$max_routing_layer
detailed_route -output_drc $build/5_2_route_drc.rpt -output_maze $build/5_2_route_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]

global_connect
save_checkpoint 5_2_route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/5_2_route.spef
report_extracted 5_2_route $build/5_2_route.spef
set file [open $build/5_2_route_report.txt a]
puts $file "router violations: $violations"
close $file
if {$violations > 0} {
  error "detailed routing ends with $violations violations"
}
