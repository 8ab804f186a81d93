set eco_clock_buffer BUFx4f_ASAP7_75t_L
source flow/clock_eco.tcl

# port registers
set port_skew_allowed 30
set port_register_offset 15
set port_buffer_delay 25
set port_tap_reach 40

# leaf split
set leaf_reach 20
set cluster_reach 10

# SRAM clock lead
set sram_tap_search 40
set sram_path_margin 50

# Port registers on late leaves in the lane channels move to a buffer of their own, fed from the
# tree near them at an arrival that brings them close to the registers' mean.
proc advance_port_registers {taps} {
  global port_skew_allowed port_register_offset port_buffer_delay port_tap_reach
  set mean [mean_clock_arrival clk slow]
  set late [dict create]
  foreach inst [port_registers] {
    set iterm [$inst findITerm CLK]
    if {[clock_arrival [iterm_pin $iterm]] > $mean + $port_skew_allowed} {
      dict lappend late [[$iterm getNet] getName] $iterm
    }
  }
  set wanted [expr {$mean + $port_register_offset - $port_buffer_delay}]
  dict for {net_name sinks} $late {
    set location [centroid $sinks]
    set tap [best_tap $taps $location $wanted $port_tap_reach [list $net_name]]
    if {$tap eq ""} {
      puts "no tap near $net_name for its [llength $sinks] late port registers"
      continue
    }
    lassign $tap tap_location source arrival
    set buffer [add_clock_buffer $source $location $sinks]
    puts [format "%d port registers of %s move to %s on %s (tap at %.1f ps, mean %.1f ps)" \
      [llength $sinks] $net_name [$buffer getName] [$source getName] $arrival $mean]
  }
}

# Sinks of a leaf that lie far from its buffer go, in clusters, to buffers of their own, fed at an
# arrival that keeps their present one.
proc split_leaf {taps net_name} {
  global leaf_reach cluster_reach port_buffer_delay
  set net [[ord::get_db_block] findNet $net_name]
  set driver_location [iterm_location [net_driver $net]]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [iterm_location $iterm] $driver_location] > $leaf_reach} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    set seed [iterm_location [lindex $far 0]]
    set cluster {}
    set rest {}
    foreach iterm $far {
      if {[distance [iterm_location $iterm] $seed] <= $cluster_reach} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set arrival 0.0
    foreach iterm $cluster {
      set arrival [expr {$arrival + [clock_arrival [iterm_pin $iterm]]}]
    }
    set arrival [expr {$arrival / [llength $cluster]}]
    set location [centroid $cluster]
    set tap [best_tap $taps $location [expr {$arrival - $port_buffer_delay}] [expr {2 * $leaf_reach}] [list $net_name]]
    if {$tap eq ""} {
      puts "no tap near the [llength $cluster] far sinks of $net_name"
      continue
    }
    lassign $tap tap_location source tap_arrival
    set buffer [add_clock_buffer $source $location $cluster]
    puts [format "%d far sinks of %s at %.1f ps move to %s on %s (tap at %.1f ps)" \
      [llength $cluster] $net_name $arrival [$buffer getName] [$source getName] $tap_arrival]
  }
}

# Every leaf with a sink farther than leaf_split_reach from its buffer is split. On slice-7 that
# was clknet_leaf_30_clk alone; on the final revision's slice clknet_leaf_35_clk reached 45 um to
# two sinks, which read 68.0 ps of clock slew at TT against the limit of 60 ps.
set leaf_split_reach 30
proc split_far_leaves {taps} {
  global leaf_split_reach
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || $driver eq "NULL"} {
      continue
    }
    set driver_location [iterm_location $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance [iterm_location $iterm] $driver_location] > $leaf_split_reach} {
        lappend leaves [$net getName]
        break
      }
    }
  }
  puts "[llength $leaves] leaves reach farther than $leaf_split_reach um: $leaves"
  foreach name $leaves {
    split_leaf $taps $name
  }
}

# Each SRAM clock buffer is fed earlier, up to the lead wanted on the registers that drive the
# SRAM, as far as the SRAM's input setup and its read-data hold allow with a margin.
proc advance_sram_clocks {taps} {
  global sram_clock_lead sram_tap_search sram_path_margin
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm clk]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set inputs {}
    set input_setup 1e9
    set read_hold 1e9
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $net
        set input_setup [expr {min($input_setup, [get_property [get_pins [iterm_pin $iterm]] slack_max])}]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set read_hold [expr {min($read_hold, [get_property [get_pins [iterm_pin $load]] slack_min])}]
          }
        }
      }
    }
    set drivers [registers_through $inputs backward]
    set sum 0.0
    foreach register $drivers {
      set sum [expr {$sum + [clock_arrival [iterm_pin [$register findITerm CLK]]]}]
    }
    set driver_arrival [expr {$sum / [llength $drivers]}]
    set buffer [[net_driver [$clock getNet]] getInst]
    set buffer_input [$buffer findITerm A]
    set sram_arrival [clock_arrival [iterm_pin $clock]]
    set stage [expr {$sram_arrival - [clock_arrival [iterm_pin $buffer_input]]}]
    set lead [expr {$driver_arrival - $sram_arrival}]
    set advance [expr {min($sram_clock_lead - $lead, min($input_setup, $read_hold) - $sram_path_margin)}]
    if {$advance < 5.0} {
      puts [format "%s leads by %.1f ps and stays" [$inst getName] $lead]
      continue
    }
    set wanted [expr {$sram_arrival - $advance - $stage}]
    set tap [best_tap $taps [iterm_location $buffer_input] $wanted $sram_tap_search {}]
    lassign $tap tap_location source tap_arrival
    if {$tap eq "" || $tap_arrival + $stage > $sram_arrival - 5.0} {
      puts [format "%s leads by %.1f ps and has no earlier tap" [$inst getName] $lead]
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $source
    puts [format "%s leads by %.1f ps, its buffer moves to %s (tap at %.1f ps, %.1f ps wanted)" \
      [$inst getName] $lead [$source getName] $tap_arrival $wanted]
  }
}

# Once the first clock round is routed and extracted, a moved buffer whose port registers are still
# late is fed from an earlier tap, chosen by the stage delay that the extraction measured, wire
# included. In slice-7 the stage took up to 70.4 ps against the 25 ps allowed for in the first
# round, which left port skew at 59.2 ps.
proc retap_late_port_buffers {taps} {
  global port_skew_allowed port_register_offset port_tap_reach
  set mean [mean_clock_arrival clk slow]
  set late [dict create]
  foreach inst [port_registers] {
    set iterm [$inst findITerm CLK]
    if {[clock_arrival [iterm_pin $iterm]] > $mean + $port_skew_allowed} {
      dict lappend late [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name sinks} $late {
    set buffer [[net_driver [[ord::get_db_block] findNet $net_name]] getInst]
    if {![string match clock_eco_* [$buffer getName]]} {
      puts "[llength $sinks] late port registers of $net_name are on the tree's own leaf and stay"
      continue
    }
    set input [$buffer findITerm A]
    set input_arrival [clock_arrival [iterm_pin $input]]
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [clock_arrival [iterm_pin $sink]]}]
    }
    set arrival [expr {$sum / [llength $sinks]}]
    set stage [expr {$arrival - $input_arrival}]
    set wanted [expr {$mean + $port_register_offset - $stage}]
    set tap [best_tap $taps [iterm_location $input] $wanted $port_tap_reach \
      [list [[$input getNet] getName] $net_name]]
    if {$tap eq "" || [lindex $tap 2] > $input_arrival - 5.0} {
      puts [format "%s: %d port registers at %.1f ps (stage %.1f ps) have no earlier tap" \
        [$buffer getName] [llength $sinks] $arrival $stage]
      continue
    }
    lassign $tap tap_location source tap_arrival
    $input disconnect
    $input connect $source
    puts [format "%s: %d port registers at %.1f ps (stage %.1f ps, mean %.1f ps) move to %s (tap at %.1f ps)" \
      [$buffer getName] [llength $sinks] $arrival $stage $mean [$source getName] $tap_arrival]
  }
}

proc level_clock_fixes_measured {} {
  retap_late_port_buffers [clock_taps]
}

proc level_clock_fixes {} {
  set taps [clock_taps]
  advance_sram_clocks $taps
  advance_port_registers $taps
  split_far_leaves $taps
}

source flow/eco.tcl
