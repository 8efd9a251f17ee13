# COMMON PATH PESSIMISM REMOVAL
# Hold between flops on different leaves of one tree is judged against the
# skew below their common clock pin alone, as sign-off judges it. A session
# that repairs or reports timing therefore stops if the removal is off.
if {![info exists ::sta_crpr_enabled] || !$::sta_crpr_enabled} {
    utl::error FLW 960 "common path pessimism removal is off"
}
