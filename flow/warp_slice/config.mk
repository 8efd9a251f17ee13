export DESIGN_NAME = warp_slice
export PLATFORM    = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= build/warp_slice/synth/synth.v
export SDC_FILE            ?= constraints/warp_slice.sdc
export TIMING_MODE          = layout
export CORNER               = WC
CORNER_TAG = $(if $(filter BC,$(CORNER)),FF,$(if $(filter TC,$(CORNER)),TT,SS))
export ASAP7_USE_VT         = LVT SLVT
# The clock gate wrapper instantiates the RVT gate, so its view comes too.
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(CORNER_TAG)_nldm_220123.lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# Setup is repaired at the slow corner and hold at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# Flops with a Q output have no scan twin, and RVT serves the clock gates of
# the RTL alone. The platform sets this list after the design, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# FLOORPLAN
export SLICE_BANK_MASTER  = fakeram_256x128
export SLICE_UTILIZATION  = 53
export SLICE_ASPECT_MIN   = 1.5
export SLICE_ASPECT_MAX   = 2.0
export SLICE_PIN_CHANNEL  = 22
export SLICE_EAST_COLUMN  = 22
export SLICE_TAP_DISTANCE = 25
export SLICE_FROZEN_HEIGHT = 264.870
export PRE_FLOORPLAN_TCL  = flow/scripts/slice_outline.tcl
export FOOTPRINT_TCL      = flow/scripts/slice_keepouts.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_PLACEMENT_TCL = flow/scripts/slice_banks.tcl
export SLICE_M6_EDGE_MARGIN = 0.5
export PDN_TCL            = flow/scripts/slice_pdn.tcl

# PINS
export SLICE_PIN_STEP_M4 = 3
export SLICE_PIN_STEP_M6 = 2
export SLICE_PIN_LENGTH  = 0.5
export POST_PDN_TCL      = flow/scripts/slice_post_pdn.tcl

# SCAN
export SCAN_FLOP_MAP      = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_KEEP_CELLS    = ICG* DHL* DLL*
export SCAN_MAX_CHAIN     = 2000
export SCAN_LANE_PITCH    = 10
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.64

# TIMING REPAIR AFTER PLACEMENT
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/place_repair.tcl

# TIMING REPAIR AT GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/crpr_required.tcl

# CLOCK TREE
# Timing repair runs in POST_CTS_TCL, after the constraints are read again
# with the tree built.
export LEVEL_SDC              = constraints/warp_slice.sdc
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_TREE_OPTIONS      ?=
export CTS_ARGS               = -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/scripts/cts_wires.tcl
export POST_CTS_TCL           = flow/scripts/cts_repair.tcl
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# FILL
# Gaps beside the RVT clock gates take RVT fillers.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# FINAL
export PRE_FINAL_REPORT_TCL = flow/scripts/route_drc_eco.tcl
