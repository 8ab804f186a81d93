source flow/wacc_clock.tcl
source flow/wacc_clock_fixes.tcl

# Buffer removal in setup repair stopped the top's global routing twice with GRT-0228 (edge usage
# past its limit) after the incremental reroute, so the top's setup repair keeps its buffers.
# Inside the incremental reroute every inserted buffer runs the global router over the whole top
# again. Hold repair, which inserts hundreds of buffers, ran for over an hour there, and slew repair
# with a 35% margin had not ended after 20 minutes. The top leaves hold and the last slew misses to
# the fix stage on the routed database, which works on extracted parasitics.
rename repair_timing repair_timing_in_flow
proc repair_timing {args} {
  if {"-hold" in $args} {
    puts "hold repair left to the fix stage at the top"
    return
  }
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  repair_timing_in_flow {*}$args
}

# The tree was balanced on placement estimates, and global routing moved its register groups up to
# 150 ps apart, since leaf nets route on M2 and M3 and the estimate took them on M5. Once electrical
# repair has been routed, each head buffer and clone is padded again on global-routing parasitics,
# up to the slices' registers or the latest group, before timing repair.
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 17.0

proc register_sinks {buffer} {
  set sinks {}
  foreach iterm [sinks_below $buffer] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc delay_stages {buffer count} {
  global delay_buffer
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$buffer getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set input [$buffer findITerm A]
    insert_clock_buffer $delay_buffer [[$input getNet] getName] [list $input] \
      [list [expr {double($x) / $units}] [expr {double($y) / $units}]] clock_delay_routed
  }
}

proc balance_clock_tree {pass} {
  global delay_step
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  set insertion [slice_insertion_delay]
  set slice_arrival [mean_arrival [slice_clock_pins]]
  set target [expr {$slice_arrival + $insertion}]
  set latest 0.0
  set arrivals [dict create]
  foreach head [group_heads] {
    set sinks [register_sinks $head]
    if {[llength $sinks] == 0} {
      continue
    }
    set arrival [mean_arrival $sinks]
    dict set arrivals $head $arrival
    puts [format "pass %d: %s, %d registers at %.1f ps" $pass [$head getName] [llength $sinks] $arrival]
    if {![string match *column_* [$head getName]]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  puts [format "pass %d: slice clock pins at %.1f ps, slice registers at %.1f ps, latest group at %.1f ps" \
    $pass $slice_arrival $target $latest]

  global_route_in_flow -start_incremental
  # a late group delays the slices' branches, and with them the slices' own P1 registers
  set shift 0
  if {$latest > $target + $delay_step / 2.0} {
    set shift [expr {round(($latest - $target) / $delay_step)}]
    foreach inst [$block getInsts] {
      if {[string match clock_west* [$inst getName]] || [string match clock_east* [$inst getName]]} {
        delay_stages $inst $shift
      }
    }
    set target [expr {$target + $shift * $delay_step}]
  }
  dict for {head arrival} $arrivals {
    if {[string match *column_* [$head getName]]} {
      set arrival [expr {$arrival + $shift * $delay_step}]
    }
    set count [expr {round(($target - $arrival) / $delay_step)}]
    if {$count > 0} {
      delay_stages $head $count
      puts [format "pass %d: %s gets %d delay stages" $pass [$head getName] $count]
    }
  }
  detailed_placement
  global_route_in_flow -end_incremental
  estimate_parasitics -global_routing
}

# Port inputs count from the registers' mean clock arrival. The merge group's tree put the output
# queue's leaves 175 ps before it at global routing, which left tile_ready 160 ps short, so early
# port registers move to later taps before timing repair.
proc retap_early_port_registers {} {
  global_route_in_flow -start_incremental
  delay_early_port_registers [clock_taps]
  detailed_placement
  global_route_in_flow -end_incremental
  estimate_parasitics -global_routing
}

set electrical_repair_routed 0
rename global_route global_route_in_flow
proc global_route {args} {
  global_route_in_flow {*}$args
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
