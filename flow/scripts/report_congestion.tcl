source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# A trial global route of the placed design, kept even where it overflows
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
estimate_parasitics -global_routing
source [file join [file dirname [info script]] crpr_required.tcl]
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_routed_estimate.rpt
set stream [open $report w]
puts $stream "Timing of $::env(REPORT_STAGE) at the slow corner, global route parasitics, ideal clocks"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
