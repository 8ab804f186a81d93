source flow/open.tcl
source flow/routing.tcl
open_corners 4_cts
set_dont_use $dont_use

# Level nets of the tree reach SRAM clock buffers 50 um and more away. The placement estimate hides
# their wire delay, which extraction puts at 140 ps with 400 ps of slew, so long clock wires are
# buffered before routing.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length
detailed_placement

# layers and capacity
# Cell pins and rails take much of M2 and M3, so those keep less of their tracks for the router.
# The lighter upper layers then carry the long nets, which shortens detailed routing.
set_routing_layers -signal M2-$max_routing_layer -clock $clock_route_bottom-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $build/5_1_grt_before.txt
report_corners $build/5_1_grt_before.txt

# Electrical repair aims below the slew limit, since extraction after routing put a few pins 10 ps over
# it. It must read global-routing parasitics: lane sums that detour round the upper macro row had
# 750 ps of slew there and passed on placement estimates. The nets in grt_untouched_nets are left
# alone, since rerouting them stopped the router with GRT-0183 (heap underflow during 3D maze
# routing).
set untouched [get_nets -quiet $grt_untouched_nets]
if {[llength $untouched]} {
  set_dont_touch $untouched
}
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing
if {[llength $untouched]} {
  unset_dont_touch $untouched
}

# setup at the slow corner, hold at the fast one
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion_timing.rpt

global_connect
check_placement
estimate_parasitics -global_routing
save_checkpoint 5_1_grt

set report_stage 5_1_grt
source flow/report.tcl
report_corners $report
report_clock_skew >> $report
