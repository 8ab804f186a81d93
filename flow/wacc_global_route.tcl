source flow/wacc_clock.tcl
source flow/wacc_clock_fixes.tcl

# Buffer removal in setup repair stopped the top's global routing twice with GRT-0228 (edge usage
# past its limit) after the incremental reroute, so the top's setup repair keeps its buffers.
# Inside the incremental reroute every inserted buffer runs the global router over the whole top
# again, and hold repair there ran for over an hour. Hold is therefore repaired after that reroute
# (repair_hold_on_routes below), on the global-routing parasitics written out and read back.
rename repair_timing repair_timing_in_flow
set hold_pending 0
proc repair_timing {args} {
  if {"-hold" in $args} {
    set ::hold_pending 1
    return
  }
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  repair_timing_in_flow {*}$args
}

# The tree was balanced on placement estimates, and global routing moved its register groups up to
# 150 ps apart, since leaf nets route on M2 and M3 and the estimate took them on M5. Once electrical
# repair has been routed, the gate trees are padded again on global-routing parasitics before timing
# repair. As for hold, those parasitics are read back from a file, so that delay stages can also
# leave the database: with the router's parasitics in the resizer that stopped with EST-0104.
proc balance_clock_tree {pass} {
  global build
  file delete {*}[glob -nocomplain $build/5_1_grt_balance_*.spef]
  estimate_parasitics -global_routing -spef_file $build/5_1_grt_balance.spef
  global_route_in_flow -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_1_grt_balance_$corner.spef
  }
  pad_gate_trees "pass $pass"
  detailed_placement
  global_route_in_flow -end_incremental
  estimate_parasitics -global_routing
}

# Port inputs count from the registers' mean clock arrival. The merge group's tree put the output
# queue's leaves 175 ps before it at global routing, which left tile_ready 160 ps short, so early
# port registers move to later taps before timing repair.
#
# Its arrivals are read on parasitics written out and read back, as in the balance passes: on the
# final revision's top a delay stage that the second balance pass had taken out of the database
# stopped the first retap buffer on the router's parasitics with EST-0104.
proc retap_early_port_registers {} {
  global build
  file delete {*}[glob -nocomplain $build/5_1_grt_retap_*.spef]
  estimate_parasitics -global_routing -spef_file $build/5_1_grt_retap.spef
  global_route_in_flow -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_1_grt_retap_$corner.spef
  }
  delay_early_port_registers [clock_taps]
  detailed_placement
  global_route_in_flow -end_incremental
  estimate_parasitics -global_routing
}

# Left to the fix stage, hold took 11,949 buffers on top-route-4 and a reroute of the whole top,
# which moved the gate trees' balance. The balance passes after electrical repair move the groups
# by up to 165 ps, so hold is repaired last, at the fast corner, on the balanced tree's
# global-routing parasitics. With those read from a file, the resizer estimates only the nets that
# it makes, and the global router reroutes them once at the end. On top-route-5 global routing
# read the worst hold 9 ps below extraction at FF (-71.9 against -62.8 ps), so the margin is 10 ps.
# On top-route-10 hold repaired here to 10 ps (+9.0 ps after it) read -3.3 ps on the routed
# extraction, and the fix stage, which repairs to 15 ps, took 1,735 hold cells in its first round.
# A margin of 27 ps (the fix stage's 15 ps and that 12.3 ps gap) took 7,699 hold cells on the final
# revision's top and stopped at the resizer's buffer limit (RSZ-0060), so the margin stays 10 ps.
set top_route_hold_margin 10
proc repair_hold_on_routes {} {
  global build top_route_hold_margin route_slew_margin
  file delete {*}[glob -nocomplain $build/5_1_grt_hold_*.spef]
  estimate_parasitics -global_routing -spef_file $build/5_1_grt_hold.spef
  global_route_in_flow -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_1_grt_hold_$corner.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  file delete $build/5_1_grt_before_hold.txt
  report_corners $build/5_1_grt_before_hold.txt
  set protected [begin_hold_repair]
  repair_timing_in_flow -hold -hold_margin $top_route_hold_margin
  end_hold_repair $protected
  repair_design -slew_margin $route_slew_margin
  detailed_placement
  global_route_in_flow -end_incremental -congestion_report_file $build/5_1_grt_congestion_hold.rpt
  estimate_parasitics -global_routing
  read_constraints
  set_propagated_clock [all_clocks]
}

set electrical_repair_routed 0
rename global_route global_route_in_flow
proc global_route {args} {
  global_route_in_flow {*}$args
  if {"-end_incremental" in $args && $::electrical_repair_routed && $::hold_pending} {
    set ::hold_pending 0
    repair_hold_on_routes
  }
  if {"-end_incremental" in $args && !$::electrical_repair_routed} {
    set ::electrical_repair_routed 1
    balance_clock_tree 1
    balance_clock_tree 2
    retap_early_port_registers
    # The balance passes move the register groups' arrivals (by up to 165 ps in top-grt-5), so
    # the port budgets are read again, from the register nearest the new mean on global-routing
    # parasitics, before timing repair.
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

source flow/global_route.tcl
