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

# The constraints count the port budgets from the register nearest the registers' mean clock
# arrival, picked as they are read. Picked before any parasitics, on wireless delays, it was a
# register 204 ps before the mean of the extracted top (top-route-3), so the flow read tile_ready
# +20.9 ps where sign-off read -137.0 ps on the same layout. The constraints are therefore read
# once the stage's parasitics stand: the given extraction, or else placement estimates on the
# propagated tree, for which the clocks are first defined from the constraints without budgets.
proc open_corners {name {spef ""}} {
  global build
  read_corner_libraries
  read_db $build/$name.odb
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    set ::clock_tree_built 0
    read_constraints
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# A stage's timing report on extracted parasitics, written by a session of its own that reads
# them before the constraints.
proc report_extracted {name spef} {
  global build
  exec env REPORT_NAME=$name REPORT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/report_extracted.tcl \
    > $build/${name}_report_extracted.log 2>@ stderr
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
