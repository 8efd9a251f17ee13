# AFTER THE GRID
# The bank vias of slice_pdn.tcl take the place of the generated ones, and
# the pins are laid out.
replace_bank_vias
source [file join [file dirname [info script]] slice_pins.tcl]
