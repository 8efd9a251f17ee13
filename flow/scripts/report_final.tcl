source $::env(SCRIPTS_DIR)/util.tcl
set ::env(TIMING_MODE) func
source [file join [file dirname [info script]] load_final.tcl]

# One corner a session, as sign-off times them
set corner [expr {$::env(CORNER) eq "BC" ? "fast" : "slow"}]
set report $::env(REPORTS_DIR)/6_final_timing_$corner.rpt
set stream [open $report w]
puts $stream "Timing of 6_final at the $corner corner, extracted parasitics, propagated clocks"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
report_design_area >> $report
