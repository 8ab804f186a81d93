source flow/wacc_clock_fixes.tcl

# One round of repair, with setup, takes the clock fixes too, since each detailed route of the
# whole top takes over ten minutes.
set eco_repair_rounds 1
set eco_setup_repair 1
set eco_clock_fixes_with_repair 1
set eco_reroute_neighbours 1

proc level_clock_fixes {} {
  split_slow_leaves
  delay_early_port_registers [clock_taps]
}

source flow/eco.tcl
