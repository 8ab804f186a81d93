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
