# Buffer removal in setup repair stopped the top's global routing twice with GRT-0228 (edge usage
# past its limit) after the incremental reroute, so the top's setup repair keeps its buffers.
# Hold repair on global-routing parasitics ran for over an hour on the top's 8,237 failing
# endpoints without finishing, so the top leaves hold to be closed on the routed database and
# reports it as it stands.
rename repair_timing repair_timing_in_flow
proc repair_timing {args} {
  if {"-hold" in $args} {
    puts "hold repair left out at the top"
    return
  }
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  repair_timing_in_flow {*}$args
}

source flow/global_route.tcl
