source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc
estimate_parasitics -placement
source [file join [file dirname [info script]] crpr_required.tcl]

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing.rpt
set stream [open $report w]
puts $stream "Timing of $::env(REPORT_STAGE) at the slow corner, placement parasitics, ideal clocks"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
    -digits 1 > $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_endpoints.rpt
report_design_area
