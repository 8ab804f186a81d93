# Buffer removal in setup repair stopped the top's global routing twice with GRT-0228 (edge usage
# past its limit) after the incremental reroute, so the top's setup repair keeps its buffers.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  repair_timing_with_removal {*}$args
}

source flow/global_route.tcl
