source [file join [file dirname [info script]] top_plan.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails, M5 and M6 straps feed the spine's cells. M7 straps run over the whole
# die and take the slices' M6 straps, and M8 and M9 form the mesh that the
# bumps feed. Over a slice M6 is the slice's: the slice obstructs it and the
# top blocks its reserved bands, so the top's M6 straps stay in the spine and
# the channels.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
# The mesh pitch is half of what the bumps alone would need: at 25 um on M9
# and 20 um on M8 the north end of the spine, beyond the last row of VSS
# bumps, dropped 1.72% (limit 1.7%), and a pad then covered one strap a rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants wider spacing between V6 cuts than pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Likewise for V8 cuts between the mesh layers.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' supply pins are their M6 straps, reached from the M7 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(TOP_SLICE_MASTER) \
    -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# MESH GRID
# The mesh memories' supply pins are M4 bars, joined by the M5 straps.
define_pdn_grid -name mesh -voltage_domains CORE -macro -cells $::env(TOP_MESH_MASTER) \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid mesh -layers {M4 M5}
