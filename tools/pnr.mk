FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr
VIEW_EXE  ?= /usr/local/bin/openroad
PNR_CORES ?= 8
PNR_CPUS  ?= 0-7

# Each level works in build/LEVEL/pnr, from the repository root. The top
# needs the slice's abstract, so abstract-warp_slice runs before place-skoll_warp.
LEVELS = warp_slice skoll_warp

pnr_results = build/$(1)/pnr/results/asap7/$(1)/base
pnr_make = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/pnr \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) SKIP_REPORT_METRICS=1

# The flow takes the netlist as it is. Its copies are made here, and make is
# told that they are up to date, so that no call starts synthesis again.
define pnr_level
.PHONY: netlist-$(1) floorplan-$(1) place-$(1) defs-$(1) reports-$(1) congestion-$(1) picture-$(1) clean-$(1)

netlist-$(1):
	mkdir -p $(call pnr_results,$(1))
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

picture-$(1):
	QT_QPA_PLATFORM=offscreen $(call pnr_make,$(1)) run OPENROAD_EXE=$(VIEW_EXE) \
		RUN_SCRIPT=flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE_DEF=build/$(1)/placed.def PICTURE_PNG=$$(abspath $$(or $$(PICTURE_PNG),build/$(1)/placed.png)) \
		PICTURE_WIDTH=$$(or $$(PICTURE_WIDTH),1600)

clean-$(1):
	rm -rf build/$(1)/pnr build/$(1)/placed.odb build/$(1)/placed.def build/$(1)/placed.v build/$(1)/placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# SLICE ABSTRACT
# An estimate from the placed slice until the routed one exists.
.PHONY: abstract-warp_slice
abstract-warp_slice:
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_abstract.tcl \
		RUN_LOG_NAME_STEM=abstract ABSTRACT_DIR=build/warp_slice/abstract
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNER=TC \
		VIEW_NAME=typical RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_DIR=build/warp_slice/abstract
	$(call pnr_make,warp_slice) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNER=BC \
		VIEW_NAME=fast RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_DIR=build/warp_slice/abstract

# TIMING REPAIR AFTER PLACEMENT
# What timing repair leaves of the placed design, for the placed timing report
.PHONY: $(foreach level,$(LEVELS),repair-$(level))
$(foreach level,$(LEVELS),repair-$(level)): repair-%:
	$(call pnr_make,$*) -o $(call pnr_results,$*)/1_2_yosys.v -o $(call pnr_results,$*)/1_2_yosys.sdc \
		PRE_REPAIR_TIMING_POST_PLACE_TCL=tools/hooks/repair_post_place.tcl place_repair_timing
	$(MAKE) -f tools/pnr.mk reports-$* STAGE=3_6_place_repair_timing
