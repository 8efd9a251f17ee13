source $::env(SCRIPTS_DIR)/util.tcl
set ::env(TIMING_MODE) func
source [file join [file dirname [info script]] load_final.tcl]

# PORT GROUP SLACK
# The worst slack of the slice's own paths from each input group and to each
# output group, under its port budgets, for the budget revision.
set stream [open $::env(PORT_GROUP_REPORT) w]
puts $stream "group,direction,check,slack_ps,endpoint"
foreach group {fill_ vtx_ treq_ px_ slice_id rst_n scan_} {
    set name [string trimright $group _]
    set inputs [get_ports -quiet -filter "direction == input" ${group}*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}*]
    foreach check {setup hold} {
        set delay [dict get {setup max hold min} $check]
        foreach direction {in out} ports [list $inputs $outputs] {
            if {![llength $ports]} {
                continue
            }
            set search [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
            set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$search]
            if {![llength $paths]} {
                puts $stream "$name,$direction,$check,,no path"
                continue
            }
            set path [lindex $paths 0]
            puts $stream [format "%s,%s,%s,%.1f,%s" $name $direction $check [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $stream
puts [read [open $::env(PORT_GROUP_REPORT)]]
