SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk
include tools/flat.mk
include tools/handoff.mk
include tests/netsim.mk

LEVELS := warp_slice skoll_warp
SIGNOFF_CORES = 8

.PHONY: all ci test-model model bench sizes latency frame-end frame-end-spoiled check-floorplan check-layout equivalence-placed early signoff
.PHONY: clean-layout layout-warp_slice layout-skoll_warp signoff-warp_slice signoff-skoll_warp check-nested-pins check-nested-pins-spoiled handoff views
.PHONY: drc-seeds-warp_slice drc-banks-warp_slice drc-rest-warp_slice drc-windows-warp_slice
.PHONY: drc-sides-skoll_warp drc-spine-skoll_warp drc-windows-skoll_warp
.PHONY: $(addprefix early-,$(LEVELS))

all: synth layout-warp_slice layout-skoll_warp

# CHECKS OF EVERY LANDING
ci:
	python3 tests/ci.py

test-model:
	python3 -m pytest -q tests/test_model.py

# Bench and mutants as the sign-off command runs them. The top's mutants are
# drawn over every module, the slice's included, so the slice runs its bench only.
BENCH_CHECKS_warp_slice := lock,design,bench,coverage
BENCH_CHECKS_skoll_warp := lock,design,bench,coverage,mutants

bench: $(addprefix bench-,$(LEVELS))

# Explicit rules, since make applies no pattern rule to a phony target
define bench_level
.PHONY: bench-$(1)
bench-$(1):
	signoff run signoff/$(1).toml --only $$(BENCH_CHECKS_$(1)) -j $$(SIGNOFF_CORES) --out build/signoff/$(1).bench
endef

$(foreach level,$(LEVELS),$(eval $(call bench_level,$(level))))

# The placed slice after scan stitching, against its RTL
equivalence-placed:
	$(MAKE) equivalence-warp_slice SLICE_NETLIST=build/warp_slice/placed.v

check-floorplan:
	python3 tests/check_floorplan.py --level warp_slice

early-warp_slice:
	signoff run signoff/warp_slice.toml --early build/warp_slice/placed.def -j $(SIGNOFF_CORES) \
		--out build/signoff/warp_slice.early

early-skoll_warp:
	signoff run signoff/skoll_warp.toml --early build/skoll_warp/synth/synth.v -j $(SIGNOFF_CORES) \
		--out build/signoff/skoll_warp.early

# SIMULATION OUTSIDE THE SIGN-OFF BENCH
sizes:
	python3 tests/run_sizes.py

latency:
	python3 tests/latency.py

# Two whole frames with no reset between them, 30 to 40 minutes. The spoiled run expects a wrong
# FRAME_COUNT after the first frame (count) or the second frame on buffers that were never written to
# the base registers (base), and must fail.
FRAME_END_SPOIL ?= count

frame-end:
	python3 tests/frame_end.py

frame-end-spoiled:
	! python3 tests/frame_end.py --plusarg +spoil=$(FRAME_END_SPOIL)

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/murphi

# LAYOUT
# Each level from its netlist to GDS. The slice's views come from its routed
# layout, and the top reads them.
clean-layout: clean-warp_slice clean-skoll_warp
	rm -rf build/warp_slice/abstract build/warp_slice/final.* build/skoll_warp/final.*

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

layout-warp_slice:
	$(MAKE) place-warp_slice
	$(MAKE) final-warp_slice
	$(KLAYOUT_PYTHON) flow/scripts/gds_unique_vias.py build/warp_slice/final.gds
	$(MAKE) abstract-warp_slice
	$(MAKE) hold-buffers-warp_slice STAGE=4_cts
	$(MAKE) hold-buffers-warp_slice STAGE=6_final

layout-skoll_warp:
	$(MAKE) place-skoll_warp
	$(MAKE) final-skoll_warp
	$(MAKE) clock-report-skoll_warp
	$(MAKE) hold-buffers-skoll_warp STAGE=4_cts
	$(MAKE) hold-buffers-skoll_warp STAGE=6_final
	python3 flow/scripts/bump_sources.py --def build/skoll_warp/final.def --out build/skoll_warp/bumps.toml
	diff -q build/skoll_warp/bumps.toml signoff/skoll_warp_bumps.toml

# FULL SIGN-OFF
# Every level rebuilt to GDS, the sign-off command on each, slice first, and
# the project's own checks on the routed layouts
signoff:
	python3 tests/ci.py --signoff

# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-warp_slice signoff-skoll_warp: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$* $(SIGNOFF_FLAGS)

# The committed LEF and Liberty views, copied from the last make handoff.
# Sign-off holds the committed ones to those just built.
VIEW_DIR := views

views:
	for level in $(LEVELS); do \
		mkdir -p $(VIEW_DIR)/$$level; \
		cp $(HANDOFF_DIR)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$$level\_*.lib $(VIEW_DIR)/$$level/ || exit 1; \
	done

check-layout:
	python3 tests/check_floorplan.py --level warp_slice --def build/warp_slice/final.def
	python3 tests/check_floorplan.py --level skoll_warp --def build/skoll_warp/final.def

# The banks have no layout of their own, so neither the slice GDS nor the
# top's DRC draws their pins. The slice grid's vias onto the banks' M4 supply
# pins give each cut a pad of the minimum height, legal without the pin, so no
# marker of M4.W.3 may lie on those pins. The spoiled run plants markers on
# them and must fail.
NESTED_PINS = python3 tests/nested_pin_markers.py --rule M4.W.3 --layer M4 \
	--top-def build/skoll_warp/final.def --block warp_slice --block-def build/warp_slice/final.def \
	--macro fakeram_256x128

check-nested-pins:
	$(NESTED_PINS) --violations build/signoff/skoll_warp/drc/violations.txt

check-nested-pins-spoiled:
	! $(NESTED_PINS) --violations build/signoff/skoll_warp/drc/violations.txt --plant 8

# SLICE DRC OVER MORE WINDOWS
# A sign-off run judges a fifth of the slice's windows, drawn by its seed. The
# seeds run side by side, each in a folder of its own, and the windows that
# they and the whole run judged are then counted together.
DRC_SEEDS ?= 1 2 3
DRC_SEED_CORES ?= 4
DRC_SEED_DIRS = $(foreach seed,$(DRC_SEEDS),build/signoff/warp_slice.drc_seed$(seed))

drc-seeds-warp_slice:
	for seed in $(DRC_SEEDS); do \
		signoff run signoff/warp_slice.toml --only drc --seed $$seed -j $(DRC_SEED_CORES) \
			--out build/signoff/warp_slice.drc_seed$$seed > build/signoff/warp_slice.drc_seed$$seed.log 2>&1 & \
	done; wait
	$(KLAYOUT_PYTHON) tests/drc_windows.py --def build/warp_slice/final.def --need 0.9 \
		build/signoff/warp_slice $(DRC_SEED_DIRS)

# Sign-off's draw falls where standard cells are, and almost never on the
# windows over the bank interiors, which hold none. The flow's own deck
# therefore runs over pieces cut out of the slice GDS, side by side: each
# bank's area with a margin, and blocks of windows over the rest of the die.
# Its markers there must be of rules that sign-off's slice runs list as broken
# by stock blocks too. The windows wholly inside the pieces are then counted
# with sign-off's.
DECK_PIECES = $(KLAYOUT_PYTHON) tests/deck_pieces.py --gds build/warp_slice/final.gds --def build/warp_slice/final.def \
	--allowed-from build/signoff/warp_slice/drc/violations.txt $(wildcard build/signoff/warp_slice.drc_seed*/drc/violations.txt)
DECK_JOBS ?= 4

drc-banks-warp_slice:
	$(DECK_PIECES) --areas banks --out build/signoff/warp_slice.bankdrc --jobs $(DECK_JOBS)

drc-rest-warp_slice:
	$(DECK_PIECES) --areas rest --out build/signoff/warp_slice.restdrc --jobs $(DECK_JOBS)

# The top's own layout the same way, in blocks of 4 by 4 windows: on the
# spine, and beside it over the slices and their channels, with the slices'
# own layout left out. A spine piece holds cells and takes minutes, so
# DECK_FIRST and DECK_COUNT run a share of them.
TOP_DECK_PIECES = $(KLAYOUT_PYTHON) tests/deck_pieces.py --gds build/skoll_warp/final.gds --def build/skoll_warp/final.def \
	--block-lef build/warp_slice/abstract/warp_slice.lef --span 4 --jobs $(DECK_JOBS) \
	--allowed-from build/signoff/skoll_warp/drc/violations.txt build/signoff/warp_slice/drc/violations.txt
DECK_FIRST ?= 0

drc-sides-skoll_warp:
	$(TOP_DECK_PIECES) --areas sides --out build/signoff/skoll_warp.sidesdrc

drc-spine-skoll_warp:
	$(TOP_DECK_PIECES) --areas spine --out build/signoff/skoll_warp.spinedrc --first $(DECK_FIRST) $(if $(DECK_COUNT),--count $(DECK_COUNT))

drc-windows-skoll_warp:
	$(KLAYOUT_PYTHON) tests/drc_windows.py --def build/skoll_warp/final.def \
		$(addprefix --stand-in ,$(wildcard build/signoff/skoll_warp.sidesdrc/windows*.txt build/signoff/skoll_warp.spinedrc/windows*.txt)) \
		build/signoff/skoll_warp

drc-windows-warp_slice:
	$(KLAYOUT_PYTHON) tests/drc_windows.py --def build/warp_slice/final.def --need 0.9 \
		--stand-in build/signoff/warp_slice.bankdrc/windows.txt --stand-in build/signoff/warp_slice.restdrc/windows.txt \
		build/signoff/warp_slice $(wildcard build/signoff/warp_slice.drc_seed*)
