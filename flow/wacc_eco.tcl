source flow/wacc_clock_fixes.tcl

# one more round of repair on the rerouted nets' own parasitics, with setup
set eco_repair_rounds 2
set eco_setup_repair 1

proc level_clock_fixes {} {
  split_slow_leaves
  delay_early_port_registers [clock_taps]
}

source flow/eco.tcl
