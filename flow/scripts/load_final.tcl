# STAGE DATABASE
# A stage's database (the routed one by default) with its extracted
# parasitics, or placement estimates before routing, and the committed
# constraints. The flow's own copy of the constraints names the slow
# libraries, so it cannot serve a session at another corner.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Reading them after the
# parasitics picks it as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source [file join [file dirname [info script]] crpr_required.tcl]
