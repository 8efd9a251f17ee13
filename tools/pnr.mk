FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr
VIEW_EXE  ?= /usr/local/bin/openroad
PNR_CORES  = 8
PNR_CPUS  ?= 0-7

# Each level works in build/LEVEL/pnr, from the repository root. The top
# needs the slice's abstract, so abstract-warp_slice runs before place-skoll_warp.
LEVELS = warp_slice skoll_warp

pnr_results = build/$(1)/pnr/results/asap7/$(1)/base
pnr_make = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/pnr \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SKIP_REPORT_METRICS=1 PNR_AIM=1 $(PNR_HOOKS_$(1))

# Hooks and tree options of the layout tool's own. Both trees keep to a skew
# limit, so the builder spends no skew on timing.
PNR_HOOKS_warp_slice = CTS_TREE_OPTIONS="-max_skew 25"
PNR_HOOKS_skoll_warp = CTS_TREE_OPTIONS="-max_skew 25" ROUTED_HOLD_MARGIN=12 ROUTED_SDC_AGAIN=1 \
	PRE_GLOBAL_PLACE_TCL=tools/hooks/reset_layers.tcl PRE_GLOBAL_ROUTE_TCL=tools/hooks/trunk_layers.tcl \
	TRUNK_LAYERS_TCL=tools/hooks/trunk_layers.tcl

# The flow takes the netlist as it is. Its copies are made here, and make is
# told that they are up to date, so that no call starts synthesis again. Since
# make then judges no stage by the netlist's date, a netlist or constraints
# file of new content removes every stage's result, and the flow starts over.
define pnr_level
.PHONY: netlist-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) final-$(1) final-reports-$(1) defs-$(1) reports-$(1) congestion-$(1) picture-$(1) clean-$(1)

netlist-$(1):
	mkdir -p $(call pnr_results,$(1))
	if ! cmp -s $$(or $$(NETLIST),build/$(1)/synth/synth.v) $(call pnr_results,$(1))/1_2_yosys.v || \
		! cmp -s $$(or $$(SDC),constraints/$(1).sdc) $(call pnr_results,$(1))/1_2_yosys.sdc; then \
		rm -f $(call pnr_results,$(1))/[1-6]_*; \
	fi
	cp -p $$(or $$(NETLIST),build/$(1)/synth/synth.v) $(call pnr_results,$(1))/1_2_yosys.v
	cp -p $$(or $$(SDC),constraints/$(1).sdc) $(call pnr_results,$(1))/1_2_yosys.sdc

floorplan-$(1): netlist-$(1)
	$(call pnr_make,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
		-o $(call pnr_results,$(1))/1_2_yosys.sdc floorplan
	$$(MAKE) -f tools/pnr.mk defs-$(1)

place-$(1): netlist-$(1)
	$(call pnr_make,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
		-o $(call pnr_results,$(1))/1_2_yosys.sdc place
	$$(MAKE) -f tools/pnr.mk defs-$(1)
	cp $(call pnr_results,$(1))/3_place.odb build/$(1)/placed.odb
	cp $(call pnr_results,$(1))/3_place.def build/$(1)/placed.def
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_placed_netlist.tcl RUN_LOG_NAME_STEM=placed_netlist \
		STAGE_ODB=$(call pnr_results,$(1))/3_place.odb NETLIST_OUT=build/$(1)/placed.v
	$(MAKE) -f tools/pnr.mk reports-$(1) picture-$(1)

# Clock tree, routing and the final layout, from the placed database
cts-$(1): netlist-$(1)
	$(call pnr_make,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
		-o $(call pnr_results,$(1))/1_2_yosys.sdc cts

grt-$(1): netlist-$(1)
	$(call pnr_make,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
		-o $(call pnr_results,$(1))/1_2_yosys.sdc grt

final-$(1): netlist-$(1)
	$(call pnr_make,$(1)) -o $(call pnr_results,$(1))/1_2_yosys.v \
		-o $(call pnr_results,$(1))/1_2_yosys.sdc POST_DETAIL_ROUTE_TCL=tools/hooks/repair_routed.tcl finish
	for kind in odb def gds v spef sdc; do \
		cp $(call pnr_results,$(1))/6_final.$$$$kind build/$(1)/final.$$$$kind || exit 1; \
	done
	$$(MAKE) -f tools/pnr.mk final-reports-$(1)

# Final timing at the slow and the fast corner, each in a session of its own
final-reports-$(1):
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/report_final.tcl CORNERS= CORNER=WC \
		RUN_LOG_NAME_STEM=report_final_slow
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/report_final.tcl CORNERS= CORNER=BC \
		RUN_LOG_NAME_STEM=report_final_fast

# A DEF beside each stage's database, for the open tools
defs-$(1):
	for odb in $(call pnr_results,$(1))/[0-9]_*.odb; do \
		def=$$$${odb%.odb}.def; \
		if [ ! -e $$$$def -o $$$$odb -nt $$$$def ]; then \
			$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_stage_def.tcl \
				RUN_LOG_NAME_STEM=def_$$$$(basename $$$${odb%.odb}) STAGE_ODB=$$$$odb || exit 1; \
		fi; \
	done

reports-$(1):
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_$$(or $$(STAGE),3_place) REPORT_STAGE=$$(or $$(STAGE),3_place)

congestion-$(1):
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/report_congestion.tcl \
		RUN_LOG_NAME_STEM=congestion_$$(or $$(STAGE),3_place) REPORT_STAGE=$$(or $$(STAGE),3_place)

# The viewer runs with its GUI, offscreen, since its display controls and
# highlights work in the GUI alone. PICTURE_LAYERS, PICTURE_DIM_LAYERS,
# PICTURE_DIM_COLOR, PICTURE_SUPPLY, PICTURE_HIGHLIGHT, PICTURE_SCRIPT and
# PICTURE_AREA reach flow/scripts/save_picture.tcl from the command line.
picture-$(1):
	QT_QPA_PLATFORM=offscreen $(call pnr_make,$(1)) run OPENROAD_EXE=$(VIEW_EXE) OR_ARGS=-gui \
		RUN_SCRIPT=flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=$$(or $$(PICTURE_SOURCE),build/$(1)/placed.def) PICTURE_PNG=$$(abspath $$(or $$(PICTURE_PNG),build/$(1)/placed.png)) \
		PICTURE_WIDTH=$$(or $$(PICTURE_WIDTH),1600)

clean-$(1):
	rm -rf build/$(1)/pnr build/$(1)/placed.odb build/$(1)/placed.def build/$(1)/placed.v build/$(1)/placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# SLICE VIEWS
# The LEF abstract and a timing view for each corner, from the routed slice.
# Each view is written in a session with that corner's libraries alone.
.PHONY: abstract-warp_slice
abstract-warp_slice:
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract ABSTRACT_DIR=build/warp_slice/abstract
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=WC \
		VIEW_NAME=slow RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_DIR=build/warp_slice/abstract
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=TC \
		VIEW_NAME=typical RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_DIR=build/warp_slice/abstract
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=BC \
		VIEW_NAME=fast RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_DIR=build/warp_slice/abstract

# SLICE PORT GROUP SLACK
.PHONY: port-groups-warp_slice
port-groups-warp_slice:
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/report_port_groups.tcl CORNERS= CORNER=WC \
		PORT_GROUP_REPORT=build/warp_slice/port_groups_slow.csv RUN_LOG_NAME_STEM=port_groups_slow
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/report_port_groups.tcl CORNERS= CORNER=BC \
		PORT_GROUP_REPORT=build/warp_slice/port_groups_fast.csv RUN_LOG_NAME_STEM=port_groups_fast

# CLOCK LATENCY BY SLICE ROW
# At the slow and the fast corner, each in a session of its own
.PHONY: clock-report-skoll_warp
clock-report-skoll_warp:
	$(call pnr_make,skoll_warp) run RUN_SCRIPT=flow/scripts/report_clock_rows.tcl CORNERS= CORNER=WC \
		VIEW_NAME=slow REPORT_STAGE=$(or $(STAGE),6_final) CLOCK_REPORT=build/skoll_warp/clock_rows_slow.txt \
		RUN_LOG_NAME_STEM=clock_rows_slow
	$(call pnr_make,skoll_warp) run RUN_SCRIPT=flow/scripts/report_clock_rows.tcl CORNERS= CORNER=BC \
		VIEW_NAME=fast REPORT_STAGE=$(or $(STAGE),6_final) CLOCK_REPORT=build/skoll_warp/clock_rows_fast.txt \
		RUN_LOG_NAME_STEM=clock_rows_fast

# TIMING REPAIR AFTER PLACEMENT
# What timing repair leaves of the placed design, for the placed timing report
.PHONY: $(foreach level,$(LEVELS),repair-$(level))
$(foreach level,$(LEVELS),repair-$(level)): repair-%:
	$(call pnr_make,$*) -o $(call pnr_results,$*)/1_2_yosys.v -o $(call pnr_results,$*)/1_2_yosys.sdc \
		PRE_REPAIR_TIMING_POST_PLACE_TCL=tools/hooks/repair_post_place.tcl place_repair_timing
	$(MAKE) -f tools/pnr.mk reports-$* STAGE=3_6_place_repair_timing

# DOCUMENT PICTURES
# From the last routed and placed layouts. The slice keeps M6 in colour over
# grey lower layers, with its supply straps and its banks highlighted. The
# large routed top draws M7 in grey so that the spine's lower routing shows.
.PHONY: doc-pictures
doc-pictures:
	$(MAKE) -f tools/pnr.mk picture-warp_slice PICTURE_SOURCE=build/warp_slice/final.def \
		PICTURE_PNG=doc/images/warp_slice_routed.png PICTURE_WIDTH=640 PICTURE_SUPPLY=1 \
		PICTURE_LAYERS="M6" PICTURE_DIM_LAYERS="M1 M2 M3 M4 M5 V1 V2 V3 V4 V5" \
		PICTURE_HIGHLIGHT='u_cache.u_bank*' PICTURE_SCRIPT=flow/scripts/picture_slice.tcl
	$(MAKE) -f tools/pnr.mk picture-skoll_warp PICTURE_SOURCE=build/skoll_warp/placed.def \
		PICTURE_PNG=doc/images/skoll_warp_placed.png PICTURE_WIDTH=520 PICTURE_DIM_LAYERS='*' \
		PICTURE_SCRIPT=flow/scripts/picture_units.tcl
	$(MAKE) -f tools/pnr.mk picture-skoll_warp PICTURE_SOURCE=build/skoll_warp/final.def \
		PICTURE_PNG=doc/images/skoll_warp_routed_large.png PICTURE_WIDTH=600 \
		PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5" PICTURE_DIM_LAYERS="M7 V6"
	$(MAKE) -f tools/pnr.mk picture-skoll_warp PICTURE_SOURCE=build/skoll_warp/final.def \
		PICTURE_PNG=doc/images/skoll_warp_routed.png PICTURE_WIDTH=240

# HOLD BUFFERS BY CLASS
# On a stage's database (STAGE, 6_final by default), at the fast and the slow
# corner, each in a session of its own
.PHONY: $(foreach level,$(LEVELS),hold-buffers-$(level))
$(foreach level,$(LEVELS),hold-buffers-$(level)): hold-buffers-%:
	$(call pnr_make,$*) run RUN_SCRIPT=flow/scripts/report_hold_buffers.tcl CORNERS= CORNER=BC \
		REPORT_STAGE=$(or $(STAGE),6_final) RUN_LOG_NAME_STEM=hold_buffers_$(or $(STAGE),6_final)_fast
	$(call pnr_make,$*) run RUN_SCRIPT=flow/scripts/report_hold_buffers.tcl CORNERS= CORNER=WC \
		REPORT_STAGE=$(or $(STAGE),6_final) RUN_LOG_NAME_STEM=hold_buffers_$(or $(STAGE),6_final)_slow
