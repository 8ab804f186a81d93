source flow/open.tcl
open_checkpoint 3_3_place_dp
set_dont_use $dont_use
source flow/wacc_clock.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# register clock pins of a net, gates and macros left out
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc microns {value} {
  global units
  return [expr {round($value * $units)}]
}

set slice_insertion [slice_insertion_delay]
puts [format "slice insertion delay %.1f ps" $slice_insertion]

set gate_cell ICGx4_ASAP7_75t_R

# The slice gates stand next to their slices' clock pins, so that the gated net to the slice is a
# stub and the P1 registers of a column get a tree of their own.
set gates {}
for {set k 0} {$k < 4} {incr k} {
  set slice [$block findInst u_slice_$k]
  lassign [[$slice findITerm clk] getAvgXY] found x y
  set gate [$block findInst "g_column\\\[$k\\\].u_gate.u_icg"]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {$x - $width / 2}] [expr {$y - 3 * $row_height}]
  $gate setPlacementStatus PLACED
  lappend gates $gate
}
set merge_gate [$block findInst u_merge_gate.u_icg]
lappend gates $merge_gate

# An ICGx1 took 100 to 300 ps to drive its head buffer at the slow corner, so the gates are upsized.
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach gate $gates {
  $gate swapMaster $gate_master
}

# register groups of the tree, each behind a head buffer that the delay stages go ahead of
# The ungated registers of the north strip, most of them the register file's at its west end, get
# a group of their own. On one tree with the south strip they hung on a clone of its head without a
# tree below it, and their 114 clock pins had 160 ps of slew once routed.
set clock_net [$block findNet clk]
set slice_box [[$block findInst u_slice_0] getBBox]
set slice_midline [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
set south {}
set north {}
foreach iterm [register_loads $clock_net] {
  lassign [[$iterm getInst] getLocation] x y
  if {$y < $slice_midline} {
    lappend south $iterm
  } else {
    lappend north $iterm
  }
}
# The south strip's ungated registers form one group under each slice. As one group they hung on
# one head and one tree across the 600 um strip, and its far skid registers ran 60 ps behind that
# group's mean at SS, which set the port skew.
set slice_middles {}
for {set k 0} {$k < 4} {incr k} {
  set box [[$block findInst u_slice_$k] getBBox]
  lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2}]
}
set south_groups [lrepeat 4 {}]
foreach iterm $south {
  lassign [[$iterm getInst] getLocation] x y
  set nearest 0
  for {set k 1} {$k < 4} {incr k} {
    if {abs($x - [lindex $slice_middles $k]) < abs($x - [lindex $slice_middles $nearest])} {
      set nearest $k
    }
  }
  lset south_groups $nearest [concat [lindex $south_groups $nearest] [list $iterm]]
}
set groups [dict create]
for {set k 0} {$k < 4} {incr k} {
  dict set groups ungated_south_$k [list $clock_net [lindex $south_groups $k]]
}
dict set groups ungated_north [list $clock_net $north]
for {set k 0} {$k < 4} {incr k} {
  set net [[[lindex $gates $k] findITerm GCLK] getNet]
  dict set groups column_$k [list $net [register_loads $net]]
}
set merge_net [[$merge_gate findITerm GCLK] getNet]
dict set groups merge [list $merge_net [register_loads $merge_net]]

# The tile-buffer clock pins leave the merge net while its tree is built and come back behind
# buffers of their own, so that the tree builder makes no macro tree for them.
set sram_clocks {}
foreach iterm [$merge_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm $sram_clocks {
  $iterm disconnect
}

# root over the clk pin, in the south strip between slices 1 and 2
set root_x [expr {$core_margin + $core_width / 2.0}]
set root_y 10.0
set gate_pins {}
foreach gate $gates {
  lappend gate_pins [$gate findITerm CLK]
}
set trunk_loads [concat $gate_pins $south $north]
set root [insert_clock_buffer $clock_buffer clk $trunk_loads [list $root_x $root_y] clock_root]
set root_net [[$root findITerm Y] getNet]

# branches from the root: west and east to two slice gates each, north to the merge gate
set branch_buffers [dict create]
proc channel_middle {left right} {
  global block units
  set left_edge [[[$block findInst u_slice_$left] getBBox] xMax]
  set right_edge [[[$block findInst u_slice_$right] getBBox] xMin]
  return [expr {($left_edge + $right_edge) / 2.0 / $units}]
}
set branches [list west [list [channel_middle 0 1] 14.0 0 1] east [list [channel_middle 2 3] 14.0 2 3] \
  north [list $root_x 84.0 4]]
dict for {branch spec} $branches {
  set loads {}
  foreach index [lrange $spec 2 end] {
    lappend loads [lindex $gate_pins $index]
  }
  dict set branch_buffers $branch [insert_clock_buffer $clock_buffer [$root_net getName] $loads [lrange $spec 0 1] clock_$branch]
}

# Head buffers of the register groups, at the ungated root and next to each gate. They are of a
# master outside the tree's buffer list, since the builder skips a net that a listed buffer drives.
set head_buffer BUFx6f_ASAP7_75t_L
set heads [dict create]
dict for {group spec} $groups {
  lassign $spec net loads
  if {$group eq "ungated_north"} {
    # Beside the north branch, which feeds it below. At the middle of its registers, 250 um west at
    # the register file, its feed came out 165 ps late on global routing (top-route-8).
    set net $root_net
    lassign [[dict get $branch_buffers north] getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units + 2.0}]]
  } elseif {[string match ungated* $group]} {
    # at the middle of its registers
    set net $root_net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $loads] / $units}] [expr {$sum_y / [llength $loads] / $units}]]
  } else {
    set gate [lindex $gates [expr {$group eq "merge" ? 4 : [string range $group end end]}]]
    lassign [$gate getLocation] x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units + ($group eq "merge" ? 2.0 : -1.5)}]]
  }
  dict set heads $group [insert_clock_buffer $head_buffer [$net getName] $loads $location clock_head_$group]
}
set north_input [[dict get $heads ungated_north] findITerm A]
$north_input disconnect
$north_input connect [[[dict get $branch_buffers north] findITerm Y] getNet]
detailed_placement

# register trees below the heads, and the pclk tree
set tree_nets {pclk}
dict for {group head} $heads {
  lappend tree_nets [[[$head findITerm Y] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer -buf_list $clock_buffers \
  -sink_clustering_enable {*}$cts_options
set_propagated_clock [all_clocks]

# The builder leaves sinks far from its tree on a clone of the head, and a second run of the
# builder in one session stops with CTS-0065. A clone that drives more than a cluster's worth of
# registers gets leaf buffers for runs of 16 registers in x.
foreach inst [$block getInsts] {
  if {![string match clone_*_clock_head_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set loads [register_loads $net]
  if {[llength $loads] <= 16} {
    continue
  }
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -real -index 0 $placed]
  for {set first 0} {$first < [llength $placed]} {incr first 16} {
    set run [lrange $placed $first [expr {$first + 15}]]
    set sum_x 0.0
    set sum_y 0.0
    set iterms {}
    foreach sink $run {
      lassign $sink x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend iterms $iterm
    }
    set location [list [expr {$sum_x / [llength $run] / $units}] [expr {$sum_y / [llength $run] / $units}]]
    insert_clock_buffer $clock_buffer [$net getName] $iterms $location clock_leaf
  }
  puts "[$inst getName]: [llength $loads] registers on [expr {([llength $loads] + 15) / 16}] leaf buffers"
}
detailed_placement

# long wires to the heads' clones
repair_clock_nets
estimate_parasitics -placement
report_wns > /dev/null

# Delay stages go ahead of a set of buffers until the mean arrival at the given pins reaches the target.
proc delay_ahead {buffers iterms target} {
  global units delay_buffer
  set step 20.0
  set stages 0
  set arrival [mean_arrival $iterms]
  while {$arrival < $target - $step / 2.0} {
    set count [expr {$stages == 0 ? 1 : max(1, int(0.7 * ($target - $arrival) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        set input [$buffer findITerm A]
        insert_clock_buffer $delay_buffer [[$input getNet] getName] [list $input] \
          [list [expr {double($x) / $units}] [expr {double($y) / $units}]] clock_delay
      }
    }
    incr stages $count
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $iterms]
    set step [expr {max(15.0, ($arrival - $before) / $count)}]
    puts [format "  %d stages: %.1f ps to %.1f ps" $count $before $arrival]
  }
  return [list $arrival $stages]
}
set delay_buffer BUFx4f_ASAP7_75t_L

# The top's registers meet the slice registers, which see the slice pins' arrival plus the slice's
# own insertion delay. Where a register group is later than that, the slice gates' branches are
# delayed first, and every group is then padded at its head up to the common target.
set slice_pins {}
for {set k 0} {$k < 4} {incr k} {
  lappend slice_pins [[$block findInst u_slice_$k] findITerm clk]
}
set latest 0.0
dict for {group head} $heads {
  if {![string match column_* $group]} {
    set arrival [mean_arrival [lindex [dict get $groups $group] 1]]
    puts [format "%s registers at %.1f ps as built" $group $arrival]
    set latest [expr {max($latest, $arrival)}]
  }
}
set slice_wanted [expr {max([mean_arrival $slice_pins], $latest - $slice_insertion)}]
puts [format "slice clock pins at %.1f ps as built, latest register group at %.1f ps" [mean_arrival $slice_pins] $latest]
foreach {branch indices} {west {0 1} east {2 3}} {
  set pins {}
  foreach k $indices {
    lappend pins [lindex $slice_pins $k]
  }
  lassign [delay_ahead [list [dict get $branch_buffers $branch]] $pins $slice_wanted] arrival stages
  puts [format "%s slice pins at %.1f ps after %d delay stages" $branch $arrival $stages]
}
set target [expr {[mean_arrival $slice_pins] + $slice_insertion}]
puts [format "slice clock pins at %.1f ps, registers wanted at %.1f ps" [mean_arrival $slice_pins] $target]

# The tree builder clones a head that drives far-flung sinks. A clone may drive its few sinks
# directly, 240 ps ahead of the head's own tree, so each buffer is padded to the target by the mean
# arrival of its own sinks.
dict for {group head} $heads {
  set buffers [list $head]
  foreach inst [$block getInsts] {
    if {[string match "clone_*_[$head getName]" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set loads [sinks_below $buffer]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [delay_ahead [list $buffer] $loads $target] arrival stages
    puts [format "%s, %s: %d registers at %.1f ps after %d delay stages" $group [$buffer getName] [llength $loads] $arrival $stages]
  }
}
detailed_placement

# Each tile-buffer clock pin gets a buffer of its own on the merge tree, fed where the arrival with
# the buffer's delay comes nearest to the lead that the SRAM hold asks for.
estimate_parasitics -placement
report_wns > /dev/null
set merge_loads [lindex [dict get $groups merge] 1]
set wanted [expr {[mean_arrival $merge_loads] - $sram_clock_lead - $sram_buffer_delay}]
set taps {}
foreach inst [$block getInsts] {
  # Taps come from the merge tree alone. Taps from any tree let seven tile-buffer clocks hang on
  # the ungated tree, which equivalence found and which gave a spurious tile in gate-level idle runs.
  if {![string match *clock_head_merge* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm Y]
  lassign [$iterm getAvgXY] found x y
  lappend taps [list $x $y [$iterm getNet] [rise_arrival $iterm]]
}
set reach [microns 120.0]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
proc nearest_tap {iterm wanted} {
  global taps reach
  lassign [$iterm getAvgXY] found x y
  set best {}
  set error 0
  foreach tap $taps {
    lassign $tap tap_x tap_y net arrival
    if {abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
      continue
    }
    if {$best eq "" || abs($arrival - $wanted) < $error} {
      set best $tap
      set error [expr {abs($arrival - $wanted)}]
    }
  }
  return $best
}
set sram_buffers {}
set index 0
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex [nearest_tap $iterm $wanted] 2]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  incr index
}

# The buffers' delay, with their wires, is only known once they stand: each moves to the tap that
# makes up for it.
estimate_parasitics -placement
report_wns > /dev/null
set wanted [expr {[mean_arrival $merge_loads] - $sram_clock_lead}]
foreach iterm $sram_clocks buffer $sram_buffers {
  set input [$buffer findITerm A]
  set delay [expr {[rise_arrival $iterm] - [rise_arrival $input]}]
  set tap [nearest_tap $iterm [expr {$wanted - $delay}]]
  $input disconnect
  $input connect [lindex $tap 2]
}
detailed_placement

# port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# the gate enables now travel to the slices' clock pins
repair_design

# Setup, then hold with a margin for the fast corner. Setup is repaired to a margin: tile_ready's
# select paths read +5.7 ps here on top-route-10 and -35.4 ps once routed and extracted, through a
# placement-repair tree whose last buffer drove 82 selects.
set cts_setup_margin 30
repair_timing -setup -skip_pin_swap -setup_margin $cts_setup_margin
set protected [begin_hold_repair]
repair_timing -hold -hold_margin $hold_margin
end_hold_repair $protected
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

save_checkpoint 4_cts
set report_stage 4_cts
source flow/report.tcl
report_clock_skew >> $report
report_clock_skew -include_internal_latency >> $report

# arrivals at the slice clock pins, the tile-buffer clock pins and each register group
report_wns > /dev/null
set listing [open $report a]
foreach iterm $slice_pins {
  puts $listing [format "%s/clk at %.1f ps" [[$iterm getInst] getName] [rise_arrival $iterm]]
}
dict for {group spec} $groups {
  set loads [lindex $spec 1]
  set arrivals {}
  foreach iterm $loads {
    lappend arrivals [rise_arrival $iterm]
  }
  puts $listing [format "%s registers %d: mean %.1f ps, %.1f to %.1f ps" $group [llength $loads] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set merge_mean [mean_arrival $merge_loads]
foreach iterm $sram_clocks {
  puts $listing [format "%s/%s leads the merge registers by %.1f ps" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {$merge_mean - [rise_arrival $iterm]}]]
}
close $listing
