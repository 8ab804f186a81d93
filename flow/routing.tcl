# routing layers and global-route capacity kept on each
set route_adjustments [dict get {
  wacc_slice {M2 0.35 M3 0.3 M4 0.15 M5 0.1}
  wacc {M2 0.35 M3 0.3 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
} $level]

# nets that global-routing repair leaves alone, for a router fault
set grt_untouched_nets [dict get {
  wacc_slice {net7379}
  wacc {}
} $level]

set clock_route_bottom M4
set clock_wire_length 50
set route_slew_margin 20

# Hold is repaired at the fast corner with a margin. A 10 ps margin left the routed slice +1 ps
# at FF in sign-off, and its hold reads a few ps worse in flat timing at the top than alone.
set route_hold_margin 20

# Routed stages repair and report setup at the slow corner and hold at the fast one in one session.
# The levels have no generated clocks, so the corners' latencies cannot mix.
proc read_corner_libraries {} {
  global corner_libs macro_libs level_views platform_dir
  define_corners slow fast
  source $platform_dir/liberty_suppressions.tcl
  foreach corner {slow fast} {
    foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
    foreach {lef lib} $level_views {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

proc open_corners {name} {
  global build
  read_corner_libraries
  read_db $build/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc report_corners {report} {
  set file [open $report a]
  foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
      set scene [sta::find_scene $corner]
      set slack [sta::worst_slack_scene $scene $delay]
      set total [sta::total_negative_slack_scene_cmd $scene $delay]
      puts $file [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $kind [expr {$slack * 1e12}] [expr {$total * 1e12}]]
    }
  }
  close $file
}
