# CLOCK WIRES
# The platform estimates clock wires at the M2 value. The tree is routed on
# M5 and above, whose resistance is under half of that.
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] dont_use.tcl]
