set eco_clock_buffer BUFx4f_ASAP7_75t_L
set port_registers_skipped {apb_* pclk presetn rst_n}
source flow/clock_eco.tcl
source flow/wacc_clock.tcl

# Buffers go in through the resizer, which keeps the global router's parasitics in step: a buffer
# made in the database alone stopped timing repair at global routing with EST-0104.
set clock_fix_index 0
proc add_tap_buffer {cell net iterms location} {
  global clock_fix_index
  set block [ord::get_db_block]
  while {[$block findInst clock_fix_$clock_fix_index] ne "NULL"} {
    incr clock_fix_index
  }
  set name clock_fix_$clock_fix_index
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [pin_names $iterms] -location $location \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets
  set output [[lindex $iterms 0] getNet]
  $output setSigType CLOCK
  set buffer [[net_driver $output] getInst]
  # insert_buffer ignores -net for a single load (RSZ-0069) and puts the buffer on that load's own
  # net, behind the wire that made it late: the buffer moves to the tap's net. On final-eco-4 and
  # final-eco-5, u_issue.issued[6] so stayed behind its slow wire and gained a stage (716 to 736 ps).
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  return $buffer
}

# The gate trees are padded to the slices' registers on the parasitics at hand: global-routing
# estimates in that stage, the last extraction in the fix stage. Each head buffer and clone gets
# delay stages up to the slices' registers or the latest group.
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

# A group that routes later than the target first loses delay stages of its own, the nearest to its
# head first, before the slices' branches are delayed for it. On top-route-8's global routing the
# north strip's ungated group came out 165 ps late through its 250 um feed, and delaying the
# branches for it took every group from 602 to 785 ps.
proc delay_stages_ahead {buffer} {
  set count 0
  set input [$buffer findITerm A]
  while {1} {
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2
        || ![string match clock_delay* [[$driver getInst] getName]]} {
      return $count
    }
    incr count
    set input [[$driver getInst] findITerm A]
  }
}

proc remove_delay_stages {buffer count} {
  set removed 0
  while {$removed < $count} {
    set input [$buffer findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set stage [$driver getInst]
    if {![string match clock_delay* [$stage getName]]} {
      break
    }
    set feed [[$stage findITerm A] getNet]
    $input disconnect
    [$stage findITerm A] disconnect
    $driver disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    $input connect $feed
    incr removed
  }
  return $removed
}

proc pad_gate_trees {label} {
  global delay_step
  set block [ord::get_db_block]
  set insertion [slice_insertion_delay]
  set slice_arrival [mean_arrival [slice_clock_pins]]
  set target [expr {$slice_arrival + $insertion}]
  set latest 0.0
  set arrivals [dict create]
  set removals [dict create]
  foreach head [group_heads] {
    set sinks [register_sinks $head]
    if {[llength $sinks] == 0} {
      continue
    }
    set arrival [mean_arrival $sinks]
    puts [format "%s: %s, %d registers at %.1f ps" $label [$head getName] [llength $sinks] $arrival]
    set surplus [expr {round(($arrival - $target) / $delay_step)}]
    if {$surplus > 0} {
      set removed [expr {min($surplus, [delay_stages_ahead $head])}]
      dict set removals $head $removed
      set arrival [expr {$arrival - $removed * $delay_step}]
      puts [format "%s: %s loses %d delay stages" $label [$head getName] $removed]
    }
    dict set arrivals $head $arrival
    if {![string match *column_* [$head getName]]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  puts [format "%s: slice clock pins at %.1f ps, slice registers at %.1f ps, latest group at %.1f ps" \
    $label $slice_arrival $target $latest]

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
      puts [format "%s: %s gets %d delay stages" $label [$head getName] $count]
    }
  }

  # Stages leave the database only after the last one goes in through the resizer: a cell
  # removed from the database alone stopped the next insertion on global-routing parasitics
  # with EST-0104 (top-route-9).
  dict for {head count} $removals {
    remove_delay_stages $head $count
  }
}

# port registers, against the specification's 50 ps
set port_skew_allowed 35
set port_buffer_delay 25
set port_tap_reach 40
set port_pad_offset 10
set port_pad_step 17.0

# Leaf nets are routed on M2 and M3, which the tile buffer's macros block. A leaf whose sinks lie
# on both sides of a macro column was routed round it, to 137 ps of clock slew at TT.
set leaf_slew_allowed 45

# The clock gate, or the root, that a clock net hangs below. A register may only move to a tap of
# its own gate's tree.
proc clock_domain {net} {
  global clock_domains
  set name [$net getName]
  if {[info exists clock_domains($name)]} {
    return $clock_domains($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set domain root
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      set domain [$inst getName]
    } else {
      set domain [clock_domain [$input getNet]]
    }
  }
  set clock_domains($name) $domain
  return $domain
}

# Early port registers move to a buffer of their own, fed from the tree near them at an arrival
# that brings them within the allowed skew of the port registers' mean.
proc delay_early_port_registers {taps} {
  global port_skew_allowed port_buffer_delay port_tap_reach port_pad_offset eco_clock_buffer
  set registers {}
  set arrivals [dict create]
  set sum 0.0
  foreach inst [port_registers] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [iterm_pin $iterm]]
    if {$arrival eq ""} {
      continue
    }
    lappend registers $inst
    dict set arrivals [$inst getName] $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts [format "%d port registers, mean clock arrival %.1f ps" [llength $registers] $mean]

  set early [dict create]
  foreach inst $registers {
    if {[dict get $arrivals [$inst getName]] < $mean - $port_skew_allowed} {
      set iterm [$inst findITerm CLK]
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  # a tap serves one group, so that its own sinks keep their arrival
  set used {}
  set wanted [expr {$mean - $port_buffer_delay}]
  dict for {net_name sinks} $early {
    set location [centroid $sinks]
    set domain [clock_domain [[lindex $sinks 0] getNet]]
    set own_taps [lmap tap $taps { expr {[clock_domain [lindex $tap 1]] eq $domain ? $tap : [continue]} }]
    set tap [best_tap $own_taps $location $wanted $port_tap_reach [concat [list $net_name] $used [dict keys $early]]]
    if {$tap eq "" || abs([lindex $tap 2] - $wanted) > $port_skew_allowed / 2.0} {
      set sum 0.0
      foreach iterm $sinks {
        set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName]]}]
      }
      set leaf [[net_driver [[lindex $sinks 0] getNet]] getInst]
      if {[$leaf findITerm A] eq "NULL"} {
        puts "no tap near $net_name for its [llength $sinks] early port registers, and no buffer to pad"
        continue
      }
      pad_leaf $leaf [expr {$mean - $port_pad_offset - $sum / [llength $sinks]}]
      continue
    }
    lassign $tap tap_location source arrival
    lappend used [$source getName]
    set buffer [add_tap_buffer $eco_clock_buffer $source $sinks $location]
    puts [format "%d early port registers of %s below %s move to %s on %s (tap at %.1f ps)" \
      [llength $sinks] $net_name $domain [$buffer getName] [$source getName] $arrival]
  }
}

# Where no tap of its own tree lies near, the leaf buffer gets delay stages ahead of it.
proc pad_leaf {leaf delay} {
  global port_pad_step eco_clock_buffer
  set count [expr {round($delay / $port_pad_step)}]
  set input [$leaf findITerm A]
  set location [iterm_location $input]
  for {set i 0} {$i < $count} {incr i} {
    add_tap_buffer $eco_clock_buffer [$input getNet] [list $input] $location
  }
  puts [format "%s gets %d delay stages for %.1f ps" [$leaf getName] $count $delay]
}

# the register clock pins that a clock buffer's net drives; its other loads (clock buffers that an
# earlier fix hung there) are left out
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Slow sinks join a leaf of their own tree near them, where one lies within leaf_join_reach of their
# centroid with no macro between, clocks within leaf_join_skew of their own buffer, has room for
# them under leaf_join_loads and no slow sink of its own. A copy of their buffer hangs on its input net, which
# lengthens that net: on top-eco-17 the copy for u_output_queue.skid_data[177], in the slot between
# the tile buffer's macros 2 and 3, hung on clknet_3_2_0 from x 261 um, and VSS drop at that net's
# buffer, in the slot between macros 0 and 1, read 1.514% in its sign-off run against 1.5%, where
# top-signoff-16 passed; five leaves of that slot lay within 3 um of the register.
set leaf_join_reach 12.0
set leaf_join_skew 15.0
set leaf_join_loads 20

proc crosses_macro {a b} {
  lassign $a ax ay
  lassign $b bx by
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $units}]
    set y0 [expr {double([$box yMin]) / $units}]
    set x1 [expr {double([$box xMax]) / $units}]
    set y1 [expr {double([$box yMax]) / $units}]
    # the L-shaped route of the two points, either way round, passes through the box
    foreach corner [list [list $bx $ay] [list $ax $by]] {
      lassign $corner cx cy
      set through 0
      foreach segment [list [list $ax $ay $cx $cy] [list $cx $cy $bx $by]] {
        lassign $segment sx0 sy0 sx1 sy1
        if {max($sx0, $sx1) > $x0 && min($sx0, $sx1) < $x1 && max($sy0, $sy1) > $y0 && min($sy0, $sy1) < $y1} {
          set through 1
        }
      }
      if {!$through} {
        break
      }
    }
    if {$through} {
      return 1
    }
  }
  return 0
}

proc join_near_leaf {inst slow slow_leaves} {
  global leaf_join_reach leaf_join_skew leaf_join_loads leaf_slew_allowed
  set location [centroid $slow]
  set domain [clock_domain [[$inst findITerm Y] getNet]]
  set own_arrival [clock_arrival [iterm_pin [$inst findITerm Y]]]
  if {$own_arrival eq ""} {
    return ""
  }
  set excluded [lmap leaf $slow_leaves { [lindex $leaf 0] getName }]
  set best ""
  set best_distance $leaf_join_reach
  foreach other [[ord::get_db_block] getInsts] {
    set output [$other findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"
        || [$other findITerm A] eq "NULL" || [$other getName] in $excluded} {
      continue
    }
    set distance [distance [iterm_location $output] $location]
    if {$distance >= $best_distance} {
      continue
    }
    set net [$output getNet]
    set sinks [leaf_sinks $net]
    if {![llength $sinks] || [llength [$net getITerms]] - 1 + [llength $slow] > $leaf_join_loads
        || [clock_domain $net] ne $domain || [crosses_macro [iterm_location $output] $location]} {
      continue
    }
    set arrival [clock_arrival [iterm_pin $output]]
    if {$arrival eq "" || abs($arrival - $own_arrival) > $leaf_join_skew} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    return ""
  }
  set net [[$best findITerm Y] getNet]
  foreach iterm $slow {
    $iterm disconnect
    $iterm connect $net
  }
  return [$best getName]
}

# A clock buffer with a slow register sink gives its slow sinks a copy of itself at their centroid,
# on its own input net, so that they keep their stage count. The slow sinks are those nearer the
# worst slew than the best; where every sink is slow, the copy takes them all and the buffer goes.
#
# The leaves were cut at the widest gap between their sinks before. On top-eco-16 that cut took
# one sink at x 315 um off clkbuf_leaf_84_clock_head_merge_net13090 (gap 13.2 um), while the five
# slow sinks (u_output_queue.skid_data[205] and four more, 165 to 167 ps at TT in top-signoff-16)
# sat west of the buffer, in the slot between the tile buffer's macros 2 and 3, whose M2 and M3
# route ran 37 um north round macro 3. Leaves of one spot (u_issue.issued[4] and three more behind
# wire15085, 144 ps; issued[3] and [6] behind wire15088, 104 ps) had no gap and were left as they
# were, and skid_data[177] (77 ps), in the same slot, had a gap too small to cut its leaf there.
proc split_slow_leaves {} {
  global leaf_slew_allowed
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK" || [llength [$inst getITerms]] > 4} {
      continue
    }
    set sinks [leaf_sinks [$output getNet]]
    if {![llength $sinks]} {
      continue
    }
    set slews {}
    foreach iterm $sinks {
      lappend slews [get_property [get_pins [iterm_pin $iterm]] slew_max_rise]
    }
    set worst [tcl::mathfunc::max {*}$slews]
    if {$worst > $leaf_slew_allowed} {
      lappend leaves [list $inst $sinks $slews $worst [tcl::mathfunc::min {*}$slews]]
    }
  }

  foreach leaf $leaves {
    lassign $leaf inst sinks slews worst best
    set output [$inst findITerm Y]
    # sinks within a quarter of the limit of each other are alike, and all of them move
    if {$worst - $best < $leaf_slew_allowed / 4.0} {
      set threshold $leaf_slew_allowed
    } else {
      set threshold [expr {max($leaf_slew_allowed, ($worst + $best) / 2.0)}]
    }
    set slow {}
    foreach iterm $sinks slew $slews {
      if {$slew > $threshold} {
        lappend slow $iterm
      }
    }
    set loads [expr {[llength [[$output getNet] getITerms]] - 1 + [llength [[$output getNet] getBTerms]]}]
    set joined [join_near_leaf $inst $slow $leaves]
    if {$joined ne ""} {
      puts [format "%s: sink slew %.1f ps (best %.1f ps), %d of its %d loads join %s" \
        [$inst getName] $worst $best [llength $slow] $loads $joined]
      if {[llength $slow] == $loads} {
        remove_unloaded_buffers [$output getNet]
      }
      continue
    }
    set source [[$inst findITerm A] getNet]
    set buffer [add_tap_buffer [[$inst getMaster] getName] $source $slow [centroid $slow]]
    puts [format "%s: sink slew %.1f ps (best %.1f ps), %d of its %d loads move to %s" \
      [$inst getName] $worst $best [llength $slow] $loads [$buffer getName]]
    if {[llength $slow] == $loads} {
      remove_unloaded_buffers [$output getNet]
    }
  }
}
