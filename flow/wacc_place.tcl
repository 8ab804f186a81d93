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

proc anchor_tile_control {} {
  global tile_anchor_pitch tile_anchor_columns tile_anchor_depth
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin [$block findBTerm tile_ready]
  if {$pin eq "NULL"} {
    error "no tile_ready pin to anchor the tile port's registers at"
  }
  set box [$pin getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  set top [expr {[[$block getCoreArea] yMax] - round($tile_anchor_depth * $units)}]
  set registers [tile_control_registers]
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
  puts "[llength $registers] tile port control registers anchored under tile_ready"
  return $registers
}

proc release_tile_control {registers} {
  foreach inst $registers {
    $inst setPlacementStatus PLACED
  }
}
