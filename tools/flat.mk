FLOW_HOME    ?= /opt/orfs/flow
FLAT_EXE     ?= /usr/local/bin/laypnr
FLAT_THREADS  = 3
FLAT_CPUS    ?= 12-14
FLAT_DIR     ?= build/flat

# FLAT TIMING OF THE HIERARCHY
# The routed netlists with the flow's parasitics and the built trees by
# default. FLAT_STAGE=placed takes the placed netlists without parasitics and
# with ideal clocks. A % in a SPEF name stands for the corner (slow, fast), so
# FLAT_TOP_SPEF=build/signoff/skoll_warp/parasitics/%.spef takes the sign-off's
# own extraction.
FLAT_STAGE         ?= final
FLAT_TOP_NETLIST   ?= build/skoll_warp/$(FLAT_STAGE).v
FLAT_SLICE_NETLIST ?= build/warp_slice/$(FLAT_STAGE).v
ifeq ($(FLAT_STAGE),final)
FLAT_TOP_SPEF      ?= build/skoll_warp/final.spef
FLAT_SLICE_SPEF    ?= build/warp_slice/final.spef
FLAT_TREE          ?= 1
else
FLAT_TOP_SPEF      ?=
FLAT_SLICE_SPEF    ?=
FLAT_TREE          ?= 0
endif
FLAT_SDC     ?= constraints/skoll_warp.sdc
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast

# Every session runs even where an earlier one fails, and leaves its exit
# code for the summary, which fails on a crash.
.PHONY: flat-timing
flat-timing:
	mkdir -p $(FLAT_DIR)
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			run=$(FLAT_DIR)/$${mode}_$${corner}; \
			rm -f $$run.csv $$run.csv.tmp $$run.info $$run.log $$run.status; \
			FLOW_HOME=$(FLOW_HOME) FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
			FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
			FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TREE=$(FLAT_TREE) \
			FLAT_SDC=$(FLAT_SDC) \
			taskset -c $(FLAT_CPUS) $(FLAT_EXE) -threads $(FLAT_THREADS) -no_init -no_splash -exit \
				flow/scripts/flat_timing.tcl > $$run.log 2>&1; \
			echo $$? > $$run.status; \
		done; \
	done
	python3 tests/flat_timing.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)"
