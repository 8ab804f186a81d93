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

proc level_clock_fixes {} {
  set taps [clock_taps]
  advance_sram_clocks $taps
  advance_port_registers $taps
  split_leaf $taps clknet_leaf_30_clk
}

source flow/eco.tcl
