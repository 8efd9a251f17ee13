HANDOFF_DIR ?= build/handoff

# HAND-OFF VIEWS
# Both levels from their routed databases into build/handoff/LEVEL. The flow's
# SPEF serves every corner, since the platform's extraction rules hold one
# model. Each timing view is written in a session of its own, and each mode's
# constraints too.
.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
	python3 flow/scripts/check_handoff.py --dir $(HANDOFF_DIR) --top-def build/skoll_warp/final.def \
		--slice-def build/warp_slice/final.def --slice-abstract build/warp_slice/abstract
	$(call pnr_make,skoll_warp) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=flow/scripts/read_handoff.tcl \
		RUN_LOG_NAME_STEM=handoff_read HANDOFF_DIR=$(HANDOFF_DIR)

handoff_lef_script_warp_slice = flow/scripts/write_abstract.tcl
handoff_lef_script_skoll_warp = flow/scripts/write_handoff_lef.tcl

define handoff_level
handoff-$(1):
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	for kind in gds v spef; do \
		cp build/$(1)/final.$$$$kind $(HANDOFF_DIR)/$(1)/$(1).$$$$kind || exit 1; \
	done
	$(call pnr_make,$(1)) run RUN_SCRIPT=$(handoff_lef_script_$(1)) \
		RUN_LOG_NAME_STEM=handoff_lef ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=WC \
		VIEW_NAME=slow RUN_LOG_NAME_STEM=handoff_slow ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=TC \
		VIEW_NAME=typical RUN_LOG_NAME_STEM=handoff_typical ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_timing_view.tcl CORNERS= CORNER=BC \
		VIEW_NAME=fast RUN_LOG_NAME_STEM=handoff_fast ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_handoff_sdc.tcl TIMING_MODE=func \
		RUN_LOG_NAME_STEM=handoff_func ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
	$(call pnr_make,$(1)) run RUN_SCRIPT=flow/scripts/write_handoff_sdc.tcl TIMING_MODE=shift \
		RUN_LOG_NAME_STEM=handoff_shift ABSTRACT_DIR=$(HANDOFF_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
