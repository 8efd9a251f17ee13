source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
file mkdir $::env(ABSTRACT_DIR)

# TIMING VIEW
# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output. An estimate from placement parasitics, with the
# constraints read again without port drivers.
set ::env(TIMING_MODE) func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
write_timing_model -library_name warp_slice_$::env(VIEW_NAME)_placed_estimate \
    $::env(ABSTRACT_DIR)/warp_slice_$::env(VIEW_NAME).lib
