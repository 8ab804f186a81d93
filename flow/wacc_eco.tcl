source flow/wacc_clock_fixes.tcl

# Hold is repaired at global routing, so every round reroutes only what it changed. Left to this
# stage, hold had taken 11,949 buffers on top-route-4 and a reroute of the whole top, which moved
# the trunk ahead of the merge head from 49.7 to 17.2 ps and left the merge tree 46.6 ps early on
# top-eco-7. The first round pads the gate trees again on the routed extraction, with the other
# clock fixes.
set eco_setup_repair 1
set eco_clock_fixes_with_repair 1
set eco_full_reroute_rounds {}
# After top-eco-6's second round, 80 signal pins ended over the specification's 320 ps at SS: 40 of
# them on one 51-load net that its reroute gave 167 um of wire and 198 vias in a 34 um channel, and
# single-load nets that it detoured up to 3.4 times their span on M7. Slew is repaired to 20% below
# the limit, and a third round repairs slew and capacitance alone on the second one's extraction.
#
# The margin then moved the merge's select nets (84 to 109 loads) too: on top-eco-13 the slew repair
# rebuffered them between 256 and 320 ps, inside the limit, every such net was rerouted whole, and
# the routing stuck at 915 markers along the channel that they run in. A round now repairs to the
# limit itself, splits only nets over it, and leaves nets of more than 32 loads to repair_design:
# a trial first round on top-route-11 so set left 3 slew pins after the splits and changed 333
# cells where top-eco-13 changed 411, and its router read 1,142 markers after two iterations
# (top-eco-13: 1,552). The third round still repairs slew alone on the second one's extraction.
set eco_slew_margin 0
set slow_net_slew 320.0
set slow_net_loads 32
set eco_design_rounds {2 3}
# A fourth round splits slow clock leaves again, on the third one's extraction, and delays the
# port paths that miss hold flat (delay_port_hold_paths below), with slew and capacitance repair
# alone: the reroute of a leaf in the first rounds can detour it round a macro. On top-eco-16 the
# leaf of u_output_queue.skid_data[205] read 125 ps at SS before the fix stage and 167 ps at TT
# after it, in top-signoff-16 (see split_slow_leaves in flow/wacc_clock_fixes.tcl).
set eco_repair_rounds 4
set eco_leaf_rounds {3}
# The channel between the slices' north edges (y 187.9 um) and the tile buffer's macros (y 198.7 um)
# holds the merge and the slice output buffers. Every fix stage on top-route-11 that placed cells
# there (top-eco-11 to top-eco-13) left 915 to 1,174 router markers in it, most on M2 at x 240 to
# 320 um, where the routing before the fix stage had none; new and resized cells are legalized
# outside it.
set eco_keepout {{244.0 187.9 362.0 198.7}}
# A cell that only changes a connection reroutes only that pin's nets. Before, a hold cell at one
# register's input also rerouted that register's clock leaf and its scan-enable net (61 loads at
# u_output_queue.slot_following[7], whose scan-enable pin was the pin without access in top-eco-13
# and in the trial above): the first round of top-eco-14 changed 96 cells and rerouted 4,568 nets.
set eco_touch_changed_pins_only 1
# Rerouting the changed cells' neighbours as well took the reroute of top-eco-4 from 27,107 nets
# to 34,515, and its detailed routing fell only slowly; their nets are rerouted only after a pin
# without access (DRT-1231).
set eco_reroute_neighbours 0
# The top's flow report on its extraction matched sign-off's hold within 0.1 ps (top-eco-8: +11.43
# against top-signoff-8's +11.40 ps at FF), so the top repairs to its global routing's 10 ps, not
# the 15 ps that covers a slice's gap to sign-off. On top-route-11's routed extraction 259 register
# inputs and clock pins stood under 10 ps and 3,053 under 15 ps, and the 15 ps round took 1,928
# hold cells, over the 1,500 cells that an incremental round should change.
#
# The 10 ps round took 243 hold cells on top-route-11 (top-eco-13), where the top's flow and sign-off
# differ by 0.1 ps; the margin is 5 ps, which leaves room for the reroute of the round's own nets.
set eco_hold_margin 5

# Late port registers move to a buffer of their own on an earlier tap of their own gate's tree. On
# top-route-4's extraction the port registers' mean was 825.1 ps at SS, with column 0's skid
# registers up to 890.1 ps and two of the idle control's slice enables at 988.3 ps; the delay
# chains balance whole groups, so single late leaves stay late.
#
# Only registers past 45 ps move, 5 ps inside the specification's 50: on final-eco-5's round, nine
# groups between 40 and 73 ps late moved to taps 20 to 57 um away, whose wires and new buffers took
# 45 to 100 ps where the move allowed 25. The six groups within the bound (586 to 589 ps, mean
# 548 ps) came out at 576 to 639 ps, no earlier, and split neighbours of a scan chain apart
# (u_output_queue.tile_data[308] to [309]: hold -43.8 ps at FF); the three past it (600 to 621 ps)
# came to 576 to 593 ps.
set late_port_allowed 45
proc advance_late_port_registers {taps} {
  global port_skew_allowed late_port_allowed port_buffer_delay port_tap_reach eco_clock_buffer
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

  set late [dict create]
  foreach inst $registers {
    if {[dict get $arrivals [$inst getName]] > $mean + $late_port_allowed} {
      set iterm [$inst findITerm CLK]
      dict lappend late [[$iterm getNet] getName] $iterm
    }
  }
  set used {}
  set wanted [expr {$mean - $port_buffer_delay}]
  dict for {net_name sinks} $late {
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName]]}]
    }
    set arrival [expr {$sum / [llength $sinks]}]
    set location [centroid $sinks]
    set domain [clock_domain [[lindex $sinks 0] getNet]]
    set own_taps [lmap tap $taps { expr {[clock_domain [lindex $tap 1]] eq $domain ? $tap : [continue]} }]
    # registers past the specification's 50 ps may reach twice as far for a tap
    set reaches [list $port_tap_reach]
    if {$arrival > $mean + 45.0} {
      lappend reaches [expr {2 * $port_tap_reach}]
    }
    foreach reach $reaches {
      set tap [best_tap $own_taps $location $wanted $reach [concat [list $net_name] $used [dict keys $late]]]
      if {$tap ne "" && abs([lindex $tap 2] - $wanted) <= $port_skew_allowed / 2.0} {
        break
      }
    }
    if {$tap eq "" || abs([lindex $tap 2] - $wanted) > $port_skew_allowed / 2.0} {
      puts [format "%d late port registers of %s at %.1f ps (mean %.1f ps) have no earlier tap within %d um" \
        [llength $sinks] $net_name $arrival $mean $reach]
      continue
    }
    lassign $tap tap_location source tap_arrival
    lappend used [$source getName]
    set buffer [add_tap_buffer $eco_clock_buffer $source $sinks $location]
    puts [format "%d late port registers of %s at %.1f ps below %s move to %s on %s (tap at %.1f ps)" \
      [llength $sinks] $net_name $arrival $domain [$buffer getName] [$source getName] $tap_arrival]
  }
}

# Any register that hangs far below its own tree's mean arrival moves to an earlier tap of that
# tree. On top-route-5, u_issue.issued[1] and three registers beside it were clocked at 952.2 ps
# (their tree's mean 821.9 ps) from a leaf 207 um east of them through six wire-repair buffers,
# and launched that run's worst setup path (-126.5 ps). Clock gates are left where they are.
set late_register_allowed 60
proc advance_late_registers {taps} {
  global late_register_allowed port_buffer_delay port_skew_allowed port_tap_reach eco_clock_buffer
  set arrivals [dict create]
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [clock_arrival [iterm_pin $iterm]]
    if {$arrival eq ""} {
      continue
    }
    dict set arrivals [$inst getName] $arrival
    dict lappend members [clock_domain [$iterm getNet]] $iterm
  }
  set used {}
  dict for {domain iterms} $members {
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName]]}]
    }
    set mean [expr {$sum / [llength $iterms]}]
    set late [dict create]
    foreach iterm $iterms {
      if {[dict get $arrivals [[$iterm getInst] getName]] > $mean + $late_register_allowed} {
        dict lappend late [[$iterm getNet] getName] $iterm
      }
    }
    puts [format "clock tree of %s: %d registers, mean arrival %.1f ps, %d more than %d ps late" \
      $domain [llength $iterms] $mean [llength [concat {*}[dict values $late]]] $late_register_allowed]
    set wanted [expr {$mean - $port_buffer_delay}]
    set own_taps [lmap tap $taps { expr {[clock_domain [lindex $tap 1]] eq $domain ? $tap : [continue]} }]
    dict for {net_name sinks} $late {
      set sum 0.0
      foreach iterm $sinks {
        set sum [expr {$sum + [dict get $arrivals [[$iterm getInst] getName]]}]
      }
      set arrival [expr {$sum / [llength $sinks]}]
      set location [centroid $sinks]
      foreach reach [list $port_tap_reach [expr {2 * $port_tap_reach}]] {
        set tap [best_tap $own_taps $location $wanted $reach [concat [list $net_name] $used [dict keys $late]]]
        if {$tap ne "" && abs([lindex $tap 2] - $wanted) <= $port_skew_allowed / 2.0} {
          break
        }
      }
      if {$tap eq "" || abs([lindex $tap 2] - $wanted) > $port_skew_allowed / 2.0} {
        puts [format "%d late registers of %s at %.1f ps have no earlier tap within %d um" \
          [llength $sinks] $net_name $arrival $reach]
        continue
      }
      lassign $tap tap_location source tap_arrival
      lappend used [$source getName]
      set old_net [[lindex $sinks 0] getNet]
      set buffer [add_tap_buffer $eco_clock_buffer $source $sinks $location]
      puts [format "%d late registers of %s at %.1f ps move to %s on %s (tap at %.1f ps)" \
        [llength $sinks] $net_name $arrival [$buffer getName] [$source getName] $tap_arrival]
      remove_unloaded_buffers $old_net
    }
  }
}

# Buffers left with no load after a move go, up the tree to the first net with other loads.
proc remove_unloaded_buffers {net} {
  set block [ord::get_db_block]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [llength [$inst getITerms]] > 4} {
      return
    }
    set upstream [$input getNet]
    puts "[$inst getName] has no load left and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

# A move that takes every sink of a net leaves its buffer with no load, which the global router
# gives no guide and the detailed router then stops on (DRT-0222). On top-route-5 all 12 sinks of
# clkbuf_leaf_139_clock_head_ungated_net12256 moved as early port registers, and all 3 of wire16331
# as late ones.
proc remove_unloaded_buffers_everywhere {} {
  set empty {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [net_driver $net] ne "NULL"} {
      lappend empty $net
    }
  }
  puts "[llength $empty] nets have a driver and no load"
  foreach net $empty {
    remove_unloaded_buffers $net
  }
}

# The register moves read arrivals and taps before the leaf splits: a split's copy and its new net
# have no parasitics until the round is routed, so the arrivals behind it read early. On
# final-eco-4 (splits first), u_issue.issued[6] moved to a tap on a split copy that read 507.3 ps
# and was clocked at 735.9 ps on the round's extraction, the start of its worst setup path
# (-74.1 ps at SS), and port registers on split copies read early enough to stay where they were
# (port skew 92.7 ps in final-top-signoff-2). The splits then see the moved registers on new nets,
# which read fast, and leave them.
proc level_clock_fixes {} {
  pad_gate_trees "eco round $::eco_round"
  set taps [clock_taps]
  delay_early_port_registers $taps
  advance_late_port_registers $taps
  advance_late_registers $taps
  split_slow_leaves
  remove_unloaded_buffers_everywhere
}

# Hold at an endpoint whose own setup slack cannot take the delay goes onto the last gate's input
# on the short path, where the setup slack through that pin allows it. On top-route-4,
# u_output_queue.tile_data[353] missed hold by 9.1 ps from skid_data[353] through its AO222, with
# 59.1 ps of setup at the register (tile_ready's select path) and 738.8 ps through the skid input.
set hold_side_buffer BUFx2_ASAP7_75t_R
set hold_side_stage 8.0
proc delay_hold_side_inputs {margin} {
  global hold_side_buffer hold_side_stage
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  # The path ends are read before any slack query, which searches again and frees them.
  set found {}
  foreach end $ends {
    set pins [[$end path] pins]
    if {[llength $pins] >= 3} {
      lappend found [list [expr {[$end slack] * 1e12}] [lrange $pins 0 2]]
    }
  }
  set delayed [dict create]
  set index 0
  foreach entry $found {
    lassign $entry slack pins
    set endpoint [get_full_name [lindex $pins 0]]
    set output [get_full_name [lindex $pins 1]]
    set input [get_full_name [lindex $pins 2]]
    if {[file dirname $output] ne [file dirname $input]} {
      continue
    }
    set need [expr {$margin - $slack}]
    set endpoint_setup [get_property [lindex $pins 0] slack_max]
    if {$endpoint_setup > 3.0 * $need} {
      continue
    }
    set input_setup [get_property [lindex $pins 2] slack_max]
    if {$input_setup < 3.0 * $need + 20.0 || [dict exists $delayed $input]} {
      continue
    }
    set pin [lindex $pins 2]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    set stages [expr {int(ceil($need / $hold_side_stage))}]
    set location [iterm_location $iterm]
    for {set k 0} {$k < $stages} {incr k} {
      while {[$block findInst hold_side_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $hold_side_buffer -net [[$iterm getNet] getName] \
        -load_pins [list $pin] -location $location -buffer_name hold_side_$index -net_name hold_side_${index}_net
    }
    dict set delayed $input $stages
    puts [format "%s: hold %.1f ps, setup %.1f ps; %d stages ahead of %s (setup %.1f ps through it)" \
      $endpoint $slack $endpoint_setup $stages $input $input_setup]
  }
  puts "[dict size $delayed] short-path inputs delayed"
}

# Port hold against the flat view. The port budgets count from the register nearest the mean clock
# arrival. Sign-off times the top with the slices as timing views, so that mean is the top's own
# registers'; the flat check (check-flat-timing) counts the slices' registers too, which arrive
# earlier, and its reference register shares less of the tree with the port registers. On top-eco-16
# tile_ready into u_output_queue.read_done held +20.6 ps in top-signoff-16 at SS and -8.4 ps flat,
# and 670 product inputs into the skid registers missed hold flat at FF by up to 7.6 ps while
# sign-off read them at +0.5 ps or more. The gap differs from register to register (prod_data[442]:
# 16.5 ps at FF), so no offset on the top's own timing stands for it: the round times the paths from
# input ports flat, at SS and FF, on the last extraction (flow/flat_port_hold.tcl), and each register
# input under the margin gets hold cells there, or else ahead of the last gate's input on the path,
# where the top's own setup slack takes them. A cell gives at least the least stage delay.
#
# With a 1 ps margin top-eco-19 delayed 820 inputs at FF, and the flat check on its finished
# database still read five skid register inputs of column 3 between -0.30 and -0.01 ps, none of
# them delayed: the round's own changes to the clock tree and its reroute moved them by up to
# 1.3 ps. The margin is 3 ps, which about 1,040 inputs were under on top-eco-16's database; this
# setting has not run yet.
set port_hold_margin 3.0
#
# Two hold cells, the smaller first: on final-eco-5's round, 17 register inputs on tile_ready's
# paths (tile_group_end at -10.5 ps flat at FF, tile_data[242] at -8.6 ps) had no pin with the
# 110 ps of setup that one HB4xp67 costs at SS, though each needed under 14 ps at FF. The kit's
# tables give HB1xp67 (0.058 um2) 12 to 18 ps at FF and 23 to 36 ps at SS on a few fF, and
# HB4xp67 (0.102 um2) 35 to 49 ps at FF and 69 to 124 ps at SS; a stage's least delay counts for
# hold and its most, at SS with a slow input, for setup. Each input gets the option of least setup
# cost whose cells a pin on the path has room for; the smaller cell serves at most two stages.
set port_hold_options {
  HB1xp67_ASAP7_75t_R {SS 22.0 FF 12.0} 60.0 2
  HB4xp67_ASAP7_75t_R {SS 70.0 FF 35.0} 130.0 100
}
set port_hold_threads 4

proc flat_port_hold_paths {} {
  global build build_root port_hold_margin port_hold_threads eco_round
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/5_3_eco_flat.v
  set spef [expr {$eco_round > 0 ? "$build/5_3_eco.spef" : "$build/5_2_route.spef"}]
  set runs {}
  foreach corner {SS FF} {
    set out $build/5_3_eco_flat_hold_$corner.txt
    file delete $out
    set log $build/5_3_eco_flat_hold_$corner.log
    lappend runs $corner $out $log [open "| env CORNER=$corner TOP_NETLIST=$build/5_3_eco_flat.v TOP_SPEF=$spef \
      SLICE_NETLIST=$build_root/wacc_slice/final.v SLICE_SPEF=$build_root/wacc_slice/final.spef OUT=$out \
      SLACK_MAX=$port_hold_margin sta -no_init -no_splash -exit -threads $port_hold_threads \
      flow/flat_port_hold.tcl 2>@1" r]
  }
  set found [dict create]
  foreach {corner out log channel} $runs {
    set text [read $channel]
    set failed [catch {close $channel}]
    set file [open $log w]
    puts -nonewline $file $text
    close $file
    if {$failed || ![file exists $out]} {
      error "flat port hold at $corner failed: see $log"
    }
    set file [open $out]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} {
        lassign $line pin port slack
        dict set found $pin $corner $slack
      }
    }
    close $file
    puts "eco round $eco_round: [exec tail -n 1 $log]"
  }
  return $found
}

proc delay_port_hold_paths {} {
  global port_hold_margin port_hold_options
  set block [ord::get_db_block]
  set found [flat_port_hold_paths]
  set index 0
  set delayed 0
  set skipped {}
  set used [dict create]
  foreach {cell least most allowed} $port_hold_options {
    unset_dont_use [get_lib_cells */$cell]
  }
  # The hold cells stay off tile_ready's select tree, as hold repair does (protect_select_trees in
  # flow/wacc_clock.tcl): on final-eco-6 two HB4xp67 at AOI21 inputs on place10559's net added 7 fF
  # to it, its 69-load branch slowed by 32 ps at SS, and 50 tile_data registers missed setup by up
  # to 23.4 ps on the round's extraction.
  set protected [protect_select_trees]
  dict for {endpoint corners} $found {
    if {[string match u_slice_* $endpoint]} {
      lappend skipped $endpoint
      puts "$endpoint: flat port hold $corners inside a slice, not repaired at the top"
      continue
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      error "flat port hold names $endpoint, which the top does not have"
    }
    set options {}
    foreach {cell least most allowed} $port_hold_options {
      set stages 1
      dict for {corner slack} $corners {
        set stages [expr {max($stages, int(ceil(($port_hold_margin - $slack) / [dict get $least $corner])))}]
      }
      if {$stages <= $allowed} {
        lappend options [list $cell $stages [expr {$stages * $most + 10.0}]]
      }
    }
    set options [lsort -real -index 2 $options]
    # the register input where its own setup slack allows, else the last gate's inputs on the way
    set candidates {}
    set iterm [sta::sta_to_db_pin $pin]
    if {![[$iterm getNet] isDoNotTouch]} {
      lappend candidates $pin
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isDoNotTouch]} {
          set input_pin [get_pins [iterm_pin $input]]
          if {[get_property $input_pin slack_min] < $port_hold_margin + 20.0} {
            lappend candidates $input_pin
          }
        }
      }
    }
    set target ""
    foreach option $options {
      lassign $option cell stages cost
      foreach candidate $candidates {
        if {[get_property $candidate slack_max] > $cost} {
          set target $candidate
          break
        }
      }
      if {$target ne ""} {
        break
      }
    }
    if {$target eq ""} {
      lappend skipped $endpoint
      puts [format "%s: flat port hold %s, and no pin on the path has setup for any of %s" $endpoint $corners $options]
      continue
    }
    set target_iterm [sta::sta_to_db_pin $target]
    set location [iterm_location $target_iterm]
    for {set k 0} {$k < $stages} {incr k} {
      while {[$block findInst port_hold_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $cell -net [[$target_iterm getNet] getName] \
        -load_pins [list [get_full_name $target]] -location $location -buffer_name port_hold_$index \
        -net_name port_hold_${index}_net
    }
    dict incr used "$stages x $cell"
    incr delayed
  }
  release_select_trees $protected
  foreach {cell least most allowed} $port_hold_options {
    set_dont_use [get_lib_cells */$cell]
  }
  puts "port hold: [dict size $found] register inputs under $port_hold_margin ps flat, $delayed delayed\
 ([join [lmap {k v} $used {format "%d with %s" $v $k}] {, }]), [llength $skipped] without setup for it"
}

# The late port registers and other late registers move again as well: on final-eco-3 the fix
# stage's reroutes left 24 port registers over the specification's 50 ps at SS in final-signoff-4
# (u_output_queue.slot_number[4] at 621 ps against a mean of 547 ps), and its worst setup path
# (-32.9 ps at SS) started at u_issue.issued[6], clocked at 716 ps behind a slow wire. On
# top-eco-16's extraction no base port register lies past the bound; one other register does.
proc level_leaf_fixes {} {
  set taps [clock_taps]
  advance_late_port_registers $taps
  advance_late_registers $taps
  split_slow_leaves
  remove_unloaded_buffers_everywhere
  delay_port_hold_paths
}

proc level_hold_fixes {} {
  global eco_hold_margin
  delay_hold_side_inputs $eco_hold_margin
}

# hold repair keeps off tile_ready's select tree and uses the kit's hold cell (begin_hold_repair in
# flow/wacc_clock.tcl)
rename repair_timing repair_timing_in_flow
proc repair_timing {args} {
  if {"-hold" ni $args} {
    return [repair_timing_in_flow {*}$args]
  }
  set protected [begin_hold_repair]
  repair_timing_in_flow {*}$args
  end_hold_repair $protected
}

source flow/eco.tcl
