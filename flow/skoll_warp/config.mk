export DESIGN_NAME = skoll_warp
export PLATFORM    = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= build/skoll_warp/synth/synth.v
export SDC_FILE            ?= constraints/skoll_warp.sdc
export TIMING_MODE          = layout
export CORNER               = WC
VIEW_TAG   = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))
CORNER_TAG = $(if $(filter BC,$(CORNER)),FF,$(if $(filter TC,$(CORNER)),TT,SS))
export ASAP7_USE_VT         = LVT SLVT
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                              build/warp_slice/abstract/warp_slice.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_$(CORNER_TAG)_nldm_220123.lib \
                              build/warp_slice/abstract/warp_slice_$(VIEW_TAG).lib
export ADDITIONAL_GDS       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                              build/warp_slice/final.gds

# Setup is repaired at the slow corner and hold at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        build/warp_slice/abstract/warp_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                        build/warp_slice/abstract/warp_slice_fast.lib
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

# FLOORPLAN
export TOP_SLICE_MASTER  = warp_slice
export TOP_MESH_MASTER   = fakeram7_256x256
export TOP_SLICE_ROWS    = 4
export TOP_CHANNEL       = 12
export TOP_MESH_STRIP    = 22
export TOP_TRACK_PITCH   = 0.192
export TOP_REGION_DENSITY    = 0.5
export TOP_REGION_MIN_HEIGHT = 20
export PRE_FLOORPLAN_TCL = flow/scripts/top_outline.tcl
export FOOTPRINT_TCL     = flow/scripts/top_regions.tcl
export MACRO_PLACE_HALO  = 2 2
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export PDN_TCL           = flow/scripts/top_pdn.tcl

# PINS
export TOP_PIN_STEP_M5 = 2
export TOP_PIN_STEP_M7 = 2
export TOP_PIN_LENGTH  = 0.5
export POST_PDN_TCL    = flow/scripts/top_pins.tcl

# SCAN
# The reset synchronizers and the four port flops with an asynchronous clear
# keep their flops, which have no scan twin, and reach the chains through the
# scan mux ahead of each. Ports 64 to 67 carry the spine's clk chains and
# port 68 its reg_clk chain.
export SCAN_FLOP_MAP      = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_KEEP_CELLS    = ICG* DHL* DLL* DFFASRHQNx1
export SCAN_CHAIN_CLOCKS  = clk clk clk clk reg_clk
export SCAN_SYNC_FIRST    = *_sync.stage1*
export SCAN_MAX_CHAIN     = 2000
export SCAN_LANE_PITCH    = 10
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.5

# TIMING REPAIR AFTER PLACEMENT
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/scripts/place_repair.tcl

# CLOCK TREE
# The trunk script builds the trunk and its taps and lists the nets that get
# a tree. In POST_CTS_TCL, the mesh memories are hung on the register trees,
# early taps get repeaters until every row's mean arrival is within the
# tolerance (ps) of the latest, and timing repair runs after the constraints
# are read again with the tree built. The final ECO trims the repeaters to the
# same tolerance on extracted parasitics. The trunk takes the SLVT buffer,
# whose stages were 6 to 10 ps faster at SS than the LVT one.
export LEVEL_SDC              = constraints/skoll_warp.sdc
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_STEP         = 200
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_TREE_OPTIONS      ?=
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/scripts/top_trunk.tcl
export POST_CTS_TCL           = flow/scripts/top_cts.tcl
export TOP_TAP_TOLERANCE      = 8
export TOP_TAP_MAX_REPEATERS  = 6
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15

# FILL
# Gaps beside the RVT clock gates take RVT fillers.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# HOLD ECO
# A last hold repair on the routed top, on exact parasitics, in the final
# step ahead of its reports (flow/scripts/top_hold_eco.tcl). At 20 ps the
# repair ran into setup and ended worse. The clk input ports get 10 ps more,
# since flat timing reads their hold up to 12.8 ps worse than the top alone.
# The hold repair keeps 12 ps of setup, since the fabric request inputs share
# their first stages with the request tags' setup paths. At a setup margin of
# 5 it took the top's setup from 16 to 5 ps, and at 18 it left the worst
# input unrepaired.
export PRE_FINAL_REPORT_TCL  = flow/scripts/top_final.tcl
export ECO_HOLD_MARGIN       = 12
export ECO_SETUP_MARGIN      = 5
export ECO_INPUT_HOLD_MARGIN = 10
export ECO_HOLD_SETUP_MARGIN = 12
# The final step does not see FILL_CELLS, and the ECO fills again.
export ECO_FILL_CELLS        = $(FILL_CELLS)
