# ports whose registers are left out of the port registers, as glob patterns
if {![info exists port_registers_skipped]} {
  set port_registers_skipped {}
}

# clk arrival at a pin at the slow corner, midway between its early and late arrival, or nothing
# for a pin of another clock
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Taps are the input and output pins of the tree's buffers. Nets that feed a macro clock pin are
# left out, since a load there would slow that pin.
proc clock_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [list [$inst findITerm A] $output] {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set macro_net 0
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set macro_net 1
        }
      }
      set arrival [clock_arrival [iterm_pin $iterm]]
      if {!$macro_net && $arrival ne ""} {
        lappend taps [list [iterm_location $iterm] $net $arrival]
      }
    }
  }
  return $taps
}

# the tap within reach whose arrival comes closest to the wanted one
proc best_tap {taps location wanted reach excluded} {
  set best {}
  set error 0
  foreach tap $taps {
    lassign $tap tap_location net arrival
    if {[distance $tap_location $location] > $reach || [$net getName] in $excluded} {
      continue
    }
    if {$best eq "" || abs($arrival - $wanted) < $error} {
      set best $tap
      set error [expr {abs($arrival - $wanted)}]
    }
  }
  return $best
}

set eco_buffer_index 0
proc add_clock_buffer {source location sinks {master ""}} {
  global eco_clock_buffer eco_buffer_index
  if {$master eq ""} {
    set master $eco_clock_buffer
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  while {[$block findInst clock_eco_$eco_buffer_index] ne "NULL"} {
    incr eco_buffer_index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_eco_$eco_buffer_index]
  set net [odb::dbNet_create $block clock_eco_${eco_buffer_index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  $buffer setLocation [expr {round([lindex $location 0] * $units)}] [expr {round([lindex $location 1] * $units)}]
  $buffer setPlacementStatus PLACED
  incr eco_buffer_index
  return $buffer
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# registers reached from a net through logic, forward or backward
proc registers_through {nets direction} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        # scan inputs are held off by case analysis in functional timing
        if {[[$iterm getMTerm] getName] ne "SI"} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      if {[$master isBlock]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict values $registers]
}

# registers that capture from an input or launch to an output, scan and test ports aside
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en test_mode} || [string match scan_* $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set skipped 0
    foreach pattern $::port_registers_skipped {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getNet]
    } else {
      lappend outputs [$bterm getNet]
    }
  }
  return [lsort -unique [concat [registers_through $inputs forward] [registers_through $outputs backward]]]
}
