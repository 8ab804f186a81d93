set kit $::env(FLOW_HOME)/platforms/asap7

# the buffer libraries give the units that the wire estimate needs
foreach vt {L R SL} {
  read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_*.lib.gz]
}
read_db $::env(SOURCE)

# parasitics of the placed slice, which the case also hands over as the top's
source $kit/setRC.tcl
estimate_parasitics -placement -spef_file $::env(BROKEN)
