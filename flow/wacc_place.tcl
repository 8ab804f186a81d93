# The tile port's control registers are anchored under tile_ready while the logic is placed.
#
# tile_ready has half the period, from the registers' mean clock arrival, to select all 512 output
# registers and to decide the tile buffer's next read. On top-route-3 the placer drew the read
# and group counters (u_tile_buffer level_count, not_empty and read_taken; u_output_queue
# slot_number, slot_following and tile_index) to the west end of the north strip, 280 um from
# tile_ready, next to the configuration registers that they are compared with and read by, and
# sign-off read tile_ready -137.0 ps on them. A region held them, but the detailed placer keeps
# every other cell out of a region, and the strip's repair buffers then found no place
# (DPL-0036). The registers of both blocks other than the 1,024 data registers are therefore
# fixed in a block of rows under tile_ready for the timing-driven placement, which places their
# logic around them, and freed for legalization.
set tile_anchor_pitch 3.0
set tile_anchor_columns 10
set tile_anchor_depth 6.0

proc tile_control_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match u_output_queue.* $name] && ![string match u_tile_buffer.* $name]} {
      continue
    }
    if {[string match u_output_queue.tile_data* $name] || [string match u_output_queue.skid_data* $name]} {
      continue
    }
    lappend registers $inst
  }
  return $registers
}

# The configuration registers (u_registers) are anchored the same way, west of the tile port's
# registers and clear of the tile buffer's macros. Left to the placer they sat at the west edge by
# the APB bridge, and the group write, which needs the datapath's idle term from the middle of the
# block, ran from the issue stage to the west edge and back to the output queue's group counters:
# about 720 um of wire and -76.0 ps of setup at SS on top-route-10's global routing
# (u_issue.issued[1] into u_output_queue.slot_number[14]). The APB bridge's side of the crossing
# has a 1 ns bound and a 10 ns clock, so the longer way from the bridge costs nothing that binds.
set config_anchor_offset -80.0

proc config_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_registers.* [$inst getName]] && [[$inst getMaster] isSequential]
        && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

# registers in rows of tile_anchor_columns, from the given centre down from the core's top edge
proc anchor_registers {registers centre} {
  global tile_anchor_pitch tile_anchor_columns tile_anchor_depth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set top [expr {[[$block getCoreArea] yMax] - round($tile_anchor_depth * $units)}]
  set pitch [expr {round($tile_anchor_pitch * $units)}]
  set left [expr {$centre - $pitch * ($tile_anchor_columns - 1) / 2}]
  set index 0
  foreach inst $registers {
    set x [expr {$left + ($index % $tile_anchor_columns) * $pitch}]
    set y [expr {$top - 2 * $row_height * ($index / $tile_anchor_columns)}]
    $inst setLocation $x [expr {$y - $y % $row_height}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

proc anchor_tile_control {} {
  global config_anchor_offset
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [$block findBTerm tile_ready]
  if {$pin eq "NULL"} {
    error "no tile_ready pin to anchor the tile port's registers at"
  }
  set box [$pin getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set registers [tile_control_registers]
  anchor_registers $registers $centre
  set config [config_registers]
  if {[llength $config] == 0} {
    error "no configuration registers (u_registers) to anchor"
  }
  anchor_registers $config [expr {$centre + round($config_anchor_offset * $units)}]
  puts "[llength $registers] tile port control registers anchored under tile_ready, [llength $config] configuration registers [expr {-$config_anchor_offset}] um west of them"
  return [concat $registers $config]
}

proc release_tile_control {registers} {
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
}

# The resizer leaves nets that a slice output pin drives alone, and the result buses ran up to 200
# um from the slices' north edges to the merge's selects, with 742 ps of slew at SS at the selects
# on top-route-8's extraction (the limit is 320 ps). Each such net that reaches farther than the
# pin's drive gets a buffer just outside the slice, over the pin, ahead of electrical repair.
set slice_output_reach 40.0
set slice_output_buffer BUFx4f_ASAP7_75t_R

proc buffer_slice_outputs {} {
  global slice_output_reach slice_output_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock] || ![string match u_slice_* [$slice getName]]} {
      continue
    }
    set top [[$slice getBBox] yMax]
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set loads {}
      set reach 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [$load getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
      if {[llength $loads] == 0 || $reach < $slice_output_reach * $units} {
        continue
      }
      set y [expr {$pin_y >= $top ? $top + $row_height : $pin_y}]
      insert_buffer -buffer_cell $slice_output_buffer -net [$net getName] -load_pins $loads \
        -location [list [expr {double($pin_x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name slice_output -net_name slice_output_net
      incr count
    }
  }
  puts "$count slice output nets buffered at their pins"
}
