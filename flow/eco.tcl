source flow/open.tcl
source flow/routing.tcl

# An attempt that flow/eco_attempts.sh starts again after a pin without access resumes after the
# last repair round that an earlier attempt finished, from the database and extraction that it
# saved (5_3_eco_resume.odb and 5_3_eco_resume.txt), so that only the stopped round is repeated.
set eco_resume_round -1
set eco_resume_eco_round 0
if {[file exists $build/5_3_eco_resume.txt]} {
  set file [open $build/5_3_eco_resume.txt]
  lassign [read $file] eco_resume_round eco_resume_eco_round eco_resume_spef
  close $file
  puts "eco: resuming after repair round $eco_resume_round (routed rounds $eco_resume_eco_round), parasitics $eco_resume_spef"
  open_corners 5_3_eco_resume $eco_resume_spef
} else {
  open_corners 5_2_route $build/5_2_route.spef
}
set_dont_use $dont_use
set block [ord::get_db_block]

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set_routing_layers -signal M2-$max_routing_layer -clock $clock_route_bottom-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Hold is repaired on extracted parasitics at both corners. Sign-off read the routed slice's worst
# hold endpoint 6.5 ps below the flow, and flat timing at the top reads block hold about 5 ps worse
# again, so the margin covers both. A level may set its own.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 15
}

# A hold buffer may not take a path's setup slack below eco_hold_setup_margin. Without it the
# resizer put a BUFx2 at the driver of a 50 um net split for slew on the final revision's slice,
# ahead of the split's buffer, and issue_row_pair[0] into g_lane[4].u_lane.row_pair_s0[0] went from
# about +45 to -20.3 ps at SS: the resizer judges a hold buffer by the design's worst setup slack,
# which lay elsewhere. With a margin the delay goes nearer the loads, on short nets.
set eco_hold_setup_margin 10

# Master, location and connections of every cell, to find what a round changed.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $connections]
  }
  return $snapshot
}

# new and resized cells
proc changed_cells {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# A cell that stays where it is, as the same master, and only changes a connection touches only
# the nets of that pin, where a level asks for it; otherwise every net of a changed cell is
# rerouted. A hold cell at a register's scan input, or a register moved to another clock leaf,
# otherwise reroutes the register's scan-enable and clock nets too.
if {![info exists eco_touch_changed_pins_only]} {
  set eco_touch_changed_pins_only 0
}

# nets whose pins were added, removed or moved since the snapshot
proc touched_nets {snapshot} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend now [[$iterm getMTerm] getName] [$net getName]
      }
    }
    if {[dict exists $snapshot $name]} {
      lassign [dict get $snapshot $name] master location before
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        if {$before eq $now} {
          continue
        }
        if {$::eco_touch_changed_pins_only} {
          set old [dict create {*}$before]
          set new [dict create {*}$now]
          foreach term [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
            set was [expr {[dict exists $old $term] ? [dict get $old $term] : ""}]
            set is [expr {[dict exists $new $term] ? [dict get $new $term] : ""}]
            if {$was ne $is} {
              foreach net [list $was $is] {
                if {$net ne ""} {
                  dict set names $net 1
                }
              }
            }
          }
          continue
        }
      }
      foreach {term net} $before {
        dict set names $net 1
      }
    }
    foreach {term net} $now {
      dict set names $net 1
    }
  }
  foreach inst_name [dict keys $snapshot] {
    if {[$block findInst $inst_name] eq "NULL"} {
      foreach {term net} [lindex [dict get $snapshot $inst_name] 2] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Only new and resized cells may move: the rest are locked while the placer legalizes.
proc legalize_changes {snapshot} {
  set changed [changed_cells $snapshot]
  if {[llength $changed] == 0} {
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set blockages {}
  foreach box $::eco_keepout {
    lassign $box x0 y0 x1 y1
    lappend blockages [odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Boxes {x0 y0 x1 y1} in um where the fix stage's new and resized cells may not be legalized; a
# level lists the parts of its floorplan where the router cannot take more pins.
if {![info exists eco_keepout]} {
  set eco_keepout {}
}

# Nets of the cells beside a changed cell. A new buffer among the registers left a neighbour's pin
# with no access point (DRT-1231) while its net kept its wires, so a level may reroute these too.
if {![info exists eco_reroute_neighbours]} {
  set eco_reroute_neighbours 0
}
proc neighbour_nets {cells reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bin [expr {5 * $units}]
  set margin [expr {round($reach * $units)}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach inst [dict get $bins $bx,$by] {
          set other [$inst getBBox]
          if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [dict values $nets]
}

set eco_round $eco_resume_eco_round
set router_violations 0

# the state after a finished repair round, for an attempt that resumes
proc save_resume {round} {
  global build eco_round
  set spef [expr {$eco_round > 0 ? "$build/5_3_eco.spef" : "$build/5_2_route.spef"}]
  write_db $build/5_3_eco_resume.odb
  set file [open $build/5_3_eco_resume.txt w]
  puts $file [list $round $eco_round $spef]
  close $file
}

# A pin without access (DRT-1231) stops the detailed router on a net that the round did not touch.
# The router keeps its own copy of the design from one call to the next, with whatever the stopped
# call had ripped up, so a second call in the same session starts from that wreck: on top-route-11
# the second call of top-eco-13 began its first iteration at 15,818 markers and stuck at 915, and
# final-eco-1's at 14,706 for 365 nets. The stage therefore ends here, after listing the named
# pin's net and the nets of the cells within 1 um of its cell for this round in
# 5_3_eco_access_nets.txt, and flow/eco_attempts.sh starts it again from the routed database: the
# repairs come out the same, and the listed nets lose their wires with the round's own.
proc access_retry_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "pin without access $pin: no such cell"
    }
    set nets [concat $nets [neighbour_nets [list $inst] 1.0]]
  }
  if {[llength $nets] == 0} {
    error "no pin without access named in the router's log"
  }
  return [lsort -unique $nets]
}

# nets that an earlier attempt listed for this round
proc access_nets {} {
  global build eco_round
  set nets {}
  set listing $build/5_3_eco_access_nets.txt
  if {![file exists $listing]} {
    return $nets
  }
  set file [open $listing]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2 && [lindex $line 0] == $eco_round} {
      set net [[ord::get_db_block] findNet [lindex $line 1]]
      if {$net eq "NULL"} {
        error "5_3_eco_access_nets.txt names [lindex $line 1], which round $eco_round does not have"
      }
      lappend nets $net
    }
  }
  close $file
  return $nets
}

proc route_with_access_retries {} {
  global build eco_round
  # the router's message names only its code: the pin is read from the round's own log
  set log $build/5_3_eco_route_$eco_round.log
  file delete -force $log
  set command [list detailed_route -output_drc $build/5_3_eco_drc_$eco_round.rpt -droute_end_iter 64 -verbose 1]
  if {![catch {tee -file $log $command} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set file [open $log]
  set text [read $file]
  close $file
  set nets [access_retry_nets $text]
  set listing [open $build/5_3_eco_access_nets.txt a]
  foreach net $nets {
    puts $listing [list $eco_round [$net getName]]
  }
  close $listing
  close [open $build/5_3_eco_access_retry w]
  puts "eco round $eco_round: $message; [llength $nets] nets at that pin's cell and within 1 um of it are listed for the next attempt"
  error "pin without access in round $eco_round"
}

# Reroute what a round touched and read fresh parasitics. Touched nets lose their detailed wires,
# so the router rebuilds them on the incremental guides.
proc route_changes {snapshot} {
  global build eco_round router_violations
  set nets [touched_nets $snapshot]
  puts "eco round $eco_round: [llength [changed_cells $snapshot]] new or resized cells, [llength $nets] nets to reroute"
  if {[full_reroute]} {
    reroute_level
    finish_round
    return
  }
  if {$::eco_reroute_neighbours && [llength $nets]} {
    set nets [lsort -unique [concat $nets [neighbour_nets [changed_cells $snapshot] 0.5]]]
    puts "eco round $eco_round: [llength $nets] nets to reroute with the changed cells' neighbours"
  }
  set listed [access_nets]
  if {[llength $listed]} {
    set nets [lsort -unique [concat $nets $listed]]
    puts "eco round $eco_round: [llength $nets] nets to reroute with the [llength $listed] that an earlier attempt listed"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Overflow left in the incremental guides goes on to the detailed router, which must end without
  # violations, so that a congested spot among a few rerouted nets does not end the stage.
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion_$eco_round.rpt
  if {[llength $nets] == 0} {
    return
  }

  route_with_access_retries
  finish_round
}

# Rounds that the level lists in eco_full_reroute_rounds reroute every signal net: the global router
# from scratch, then the detailed router on its guides, as the routing stages do. The top's hold
# repair on top-route-4 inserted 11,949 buffers, whose incremental global route of 28,179 nets ran
# for over two hours on one thread without ending (top-eco-5), and the incremental detailed route of
# top-eco-4's 34,515 nets still had 3,305 violations after six passes, where the whole top routes
# clean in under an hour.
if {![info exists eco_full_reroute_rounds]} {
  set eco_full_reroute_rounds {}
}
proc full_reroute {} {
  expr {$::eco_round in $::eco_full_reroute_rounds}
}

# A round opens an incremental global route unless it reroutes the whole level.
proc start_round {} {
  if {![full_reroute]} {
    global_route -start_incremental
  }
}

proc reroute_level {} {
  global build eco_round
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco round $eco_round: rerouting the whole level, $count routed nets cleared"
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/5_3_eco_congestion_$eco_round.rpt -verbose
  detailed_route -output_drc $build/5_3_eco_drc_$eco_round.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
}

# Count the router's violations, then extract the routed round and read its parasitics.
proc finish_round {} {
  global build eco_round router_violations
  set router_violations [drt::detailed_route_num_drvs]
  if {$router_violations > 0} {
    error "detailed routing of round $eco_round ends with $router_violations violations"
  }

  # Extraction drops the router's patches (min-area and enclosure fixes) from the database that it
  # reads, so the routed round is extracted from a copy in a session of its own.
  write_db $build/5_3_eco_round$eco_round.odb
  exec env EXTRACT_DB=$build/5_3_eco_round$eco_round.odb EXTRACT_SPEF=$build/5_3_eco.spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl \
    > $build/5_3_eco_extract_$eco_round.log 2>@ stderr
  read_parasitics $build/5_3_eco.spef
  incr eco_round
}

# Clock nets that a whole-level reroute took far round are routed again on their own, before any
# repair reads their delay. In top-eco-6 the global router's congestion passes sent
# clknet_3_0_0_clock_head_merge_net12240, whose pins span 62.8 um, over 562.6 um of wire (three M7
# runs to the die's south edge and back), which put 190 ps at FF into the buffer of the port
# registers below it and 142 ps of hold misses on them. Each such net is marked for the incremental
# router by reconnecting its driver, and loses its detailed wires.
# routed length of a net's wires in database units, from its wire's paths
proc wire_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set previous {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

proc detoured_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    set length [expr {double([wire_length $net]) / $units}]
    if {$length > 2.0 * ($span + 20.0)} {
      puts [format "clock net %s: %.1f um of wire for pins spanning %.1f um" [$net getName] $length $span]
      lappend nets $net
    }
  }
  return $nets
}

proc reroute_detoured_clock_nets {} {
  global build eco_round
  set nets [detoured_clock_nets]
  puts "eco round $eco_round: [llength $nets] detoured clock nets to reroute"
  if {[llength $nets] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  foreach net [access_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/5_3_eco_congestion_$eco_round.rpt
  route_with_access_retries
  finish_round
  detoured_clock_nets
}

# level clock-tree fixes, in a round of their own unless the level takes them with the first repair
if {![info exists eco_clock_fixes_with_repair]} {
  set eco_clock_fixes_with_repair 0
}
if {[llength [info procs level_clock_fixes]] && !$eco_clock_fixes_with_repair && $eco_resume_round < 0} {
  set snapshot [placement_snapshot]
  start_round
  level_clock_fixes
  legalize_changes $snapshot
  route_changes $snapshot
}

# a second clock round on the first one's extraction, where the level has one
if {[llength [info procs level_clock_fixes_measured]] && !$eco_clock_fixes_with_repair && $eco_resume_round < 0} {
  set snapshot [placement_snapshot]
  start_round
  level_clock_fixes_measured
  legalize_changes $snapshot
  route_changes $snapshot
}

# A long signal net whose far loads see more than slow_net_slew is split: the loads farther from
# its driver than half the net's reach go to a buffer halfway between the driver and their
# centroid. A buffer at the far loads themselves leaves the whole wire on the driver, so its own
# input reads the slew that the loads did: top-route-11's first fix round put 40 such buffers on
# single-load nets into the channel between the slices and the tile buffer (y 189 to 191 um),
# where its routing then stopped with 1,170 violations (top-eco-11). repair_design leaves such
# a net once its driver is at its largest, since the routed wire's resistance sets the slew there:
# on the final revision's slice, a BUFx12f drove three lane registers up to 93 um away, which read
# 0.47 ns at every corner against the limit of 0.32 ns.
# A level may set its own slew threshold and a largest load count: a split reroutes every load of
# its net.
set slow_net_reach 30.0
if {![info exists slow_net_slew]} {
  set slow_net_slew 300.0
}
if {![info exists slow_net_loads]} {
  set slow_net_loads 1000000
}
set slow_net_buffer BUFx6f_ASAP7_75t_R
proc split_slow_nets {} {
  global slow_net_reach slow_net_slew slow_net_buffer slow_net_loads
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set reach 0
    set placed {}
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set reach [expr {max($reach, $d)}]
      lappend placed [list $load $x $y $d]
    }
    if {$reach < $slow_net_reach * $units || [llength $loads] > $slow_net_loads} {
      continue
    }
    set worst 0.0
    foreach load $loads {
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $slow_net_slew} {
      lappend found [list $net $placed $reach $worst $driver_x $driver_y]
    }
  }
  foreach entry $found {
    lassign $entry net placed reach worst driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $placed {
      lassign $entry load x y d
      if {$d > $reach / 2.0} {
        lappend far [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set x [expr {($sum_x / [llength $far] + $driver_x) / 2.0 / $units}]
    set y [expr {($sum_y / [llength $far] + $driver_y) / 2.0 / $units}]
    puts [format "%s: %.1f ps at its far loads over %.1f um; %d of %d loads to a buffer at (%.1f, %.1f)" \
      [$net getName] $worst [expr {double($reach) / $units}] [llength $far] [llength $placed] $x $y]
    insert_buffer -buffer_cell $slow_net_buffer -net [$net getName] -load_pins $far -location [list $x $y] \
      -buffer_name slow_net -net_name slow_net_net
  }
  puts "[llength $found] slow nets split"
}

# slew and capacitance, then setup where the level asks for it, then hold
if {![info exists eco_repair_rounds]} {
  set eco_repair_rounds 1
}
if {![info exists eco_setup_repair]} {
  set eco_setup_repair 0
}
# Slew and capacitance are repaired with a margin where the level asks for one, since the reroute
# that follows moves wires; rounds listed in eco_design_rounds repair slew and capacitance alone.
if {![info exists eco_slew_margin]} {
  set eco_slew_margin 0
}
if {![info exists eco_design_rounds]} {
  set eco_design_rounds {}
}
# Rounds after the first in which the level's leaf fixes (level_leaf_fixes) run again, on the last
# round's extraction.
if {![info exists eco_leaf_rounds]} {
  set eco_leaf_rounds {}
}
for {set round 0} {$round < $eco_repair_rounds} {incr round} {
  if {$round <= $eco_resume_round} {
    continue
  }
  set snapshot [placement_snapshot]
  start_round
  if {$round == 0 && $eco_clock_fixes_with_repair} {
    level_clock_fixes
  } elseif {$round in $eco_leaf_rounds && [llength [info procs level_leaf_fixes]]} {
    level_leaf_fixes
  }
  split_slow_nets
  repair_design -slew_margin $eco_slew_margin
  if {$round ni $eco_design_rounds} {
    if {$eco_setup_repair} {
      repair_timing -setup -skip_buffer_removal
    }
    if {[llength [info procs level_hold_fixes]]} {
      level_hold_fixes
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
  }
  legalize_changes $snapshot
  set whole_level [full_reroute]
  route_changes $snapshot
  if {$whole_level} {
    reroute_detoured_clock_nets
  }
  save_resume $round
}

# A closing round runs when the last round's extraction still misses setup at SS or hold at FF:
# the resizer repairs setup on that extraction, keeping every buffer, hold is repaired again with
# its setup margin, and only what changed is rerouted. On final-slice-3 the fix stage's one round put a hold
# buffer (a BUFx2 driving 12.2 fF over a 50 um net) ahead of a split, and its extraction read
# -28.1 ps at SS where the round's own estimate had shown none.
if {![info exists eco_setup_closing]} {
  set eco_setup_closing 1
}
set eco_closing_margin 5
if {$eco_setup_closing && $eco_round > 0} {
  set slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set hold_slack [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "eco: setup %.1f ps at SS and hold %.1f ps at FF on round %d's extraction" \
    $slack $hold_slack [expr {$eco_round - 1}]]
  if {$slack < 0 || $hold_slack < 0} {
    set snapshot [placement_snapshot]
    start_round
    if {$slack < 0} {
      repair_timing -setup -skip_buffer_removal -setup_margin $eco_closing_margin
    }
    if {[llength [info procs level_hold_fixes]]} {
      level_hold_fixes
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_hold_setup_margin
    legalize_changes $snapshot
    route_changes $snapshot
  }
}

global_connect
check_placement
save_checkpoint 5_3_eco

# The report reads the last round's extraction afresh, with port budgets from its own tree.
if {$eco_round == 0} {
  exec cp $build/5_2_route.spef $build/5_3_eco.spef
}
report_extracted 5_3_eco $build/5_3_eco.spef
set file [open $build/5_3_eco_report.txt a]
puts $file "router violations: $router_violations"
close $file
