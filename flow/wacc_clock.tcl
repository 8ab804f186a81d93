proc rise_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival {iterms} {
  report_wns > /dev/null
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# one name at a time, since get_pins given a list of escaped names finds only some of them
proc pin_names {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# Nets take a name of their own, since Yosys and the SPEF reader take a net that shares an
# instance's name for that instance.
proc insert_clock_buffer {cell net iterms location name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins [pin_names $iterms] -location $location \
    -buffer_name $name -net_name ${name}_net
  set output [[lindex $iterms 0] getNet]
  $output setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# register and macro clock pins below a buffer of the tree
proc sinks_below {buffer} {
  set sinks {}
  set pending [list $buffer]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set loads [concat $loads [[$output getNet] getITerms]]
      }
    }
    foreach iterm $loads {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } else {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $sinks
}

# head buffers of the register groups and the clones that the tree builder made of them
proc group_heads {} {
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {[string match clock_head_* [$inst getName]] || [string match clone_*_clock_head_* [$inst getName]]} {
      lappend heads $inst
    }
  }
  return $heads
}

# the hardened slices' clock pins
proc slice_clock_pins {} {
  set block [ord::get_db_block]
  set pins {}
  for {set k 0} {$k < 4} {incr k} {
    lappend pins [[$block findInst u_slice_$k] findITerm clk]
  }
  return $pins
}

# slice insertion delay, from the slow view of the hardened slice
proc slice_insertion_delay {} {
  global level_views
  set view [string map {CORNER slow} [lindex $level_views 1]]
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]
      || $insertion < 1.0} {
    error "$view gives the slice clock pin no insertion delay: write the views from the slice's built tree"
  }
  return $insertion
}

# Hold buffers stay off the select tree of tile_ready. The resizer puts a hold buffer on the first
# net of a short path whose loads it judges to have setup slack to spare, taking the best slack of
# the loads that miss hold: on top-signoff-8, 15 of the 27 nets of tile_ready's buffer tree carried
# hold buffers for a few short paths behind it, and the 512 tile_data registers lost 125 ps of
# setup (-77.5 ps at SS). Each net in the port's fan-out cone whose loads have less setup slack at
# SS than hold_protected_setup_slack is marked do-not-touch while hold is repaired, so that the
# delay goes where a short path leaves the tree. A net whose one load is a register input stays
# free: on top-route-10's fix stage, with those held too, u_output_queue.tile_valid's short path
# from tile_ready kept -9.0 ps of hold. The cone ends at registers, macros and slices.
set hold_protected_ports {tile_ready}
set hold_protected_setup_slack 100.0
proc protect_select_trees {} {
  global hold_protected_ports hold_protected_setup_slack
  set block [ord::get_db_block]
  set queue {}
  foreach name $hold_protected_ports {
    lappend queue [[$block findBTerm $name] getNet]
  }
  set seen [dict create]
  set marked {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set worst 1e30
    set next {}
    set loads 0
    set register_input 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set register_input [[[$iterm getInst] getMaster] isSequential]
      set slack [get_property [lindex [pin_names [list $iterm]] 0] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
    if {$worst < $hold_protected_setup_slack && !($loads == 1 && $register_input) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend marked $net
    }
    lappend queue {*}$next
  }
  puts "protect_select_trees: [llength $marked] of [dict size $seen] nets in the fan-out of $hold_protected_ports held from hold repair"
  return $marked
}
proc release_select_trees {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# The top's hold repair delays about 1,100 product and scan inputs by some 50 ps at FF each. The
# resizer takes the buffer with the most delay per area among the cells that may be used, and the
# platform's list bars every *xp* cell, so it took BUFx2 (about 17 ps at FF for 0.073 um2): 14,948
# hold buffers on top-eco-8 and 0.703 of the core against the bound of 0.70. The kit's hold cell
# HB4xp67 gives about 38 ps at FF for 0.102 um2, so it is freed for hold repair alone.
set hold_repair_cells {HB4xp67_ASAP7_75t_R}
proc begin_hold_repair {} {
  global hold_repair_cells
  foreach cell $hold_repair_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
  return [protect_select_trees]
}
proc end_hold_repair {nets} {
  global hold_repair_cells
  foreach cell $hold_repair_cells {
    set_dont_use [get_lib_cells */$cell]
  }
  release_select_trees $nets
}
