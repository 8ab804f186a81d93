# The timing report of a routed stage, in a session that reads the stage's extracted parasitics
# before the constraints (see open_corners).
source flow/open.tcl
source flow/routing.tcl
set report_stage $::env(REPORT_NAME)
open_corners $report_stage $::env(REPORT_SPEF)
source flow/report.tcl
report_corners $report
report_clock_skew >> $report
