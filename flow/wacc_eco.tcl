source flow/wacc_clock_fixes.tcl

# One round of repair, with setup, takes the clock fixes too, since each detailed route of the
# whole top takes over ten minutes.
set eco_repair_rounds 1
set eco_setup_repair 1
set eco_clock_fixes_with_repair 1
# Rerouting the changed cells' neighbours as well took the reroute of top-eco-4 from 27,107 nets
# to 34,515, and its detailed routing fell only slowly; their nets are rerouted only after a pin
# without access (DRT-1231).
set eco_reroute_neighbours 0

proc level_clock_fixes {} {
  split_slow_leaves
  delay_early_port_registers [clock_taps]
}

source flow/eco.tcl
