SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/synth.mk
include tools/pnr.mk

LEVELS := warp_slice skoll_warp
SIGNOFF_CORES ?= 8

.PHONY: all ci test-model model bench sizes latency check-floorplan equivalence-placed early signoff
.PHONY: $(addprefix early-,$(LEVELS))

all: synth place-warp_slice abstract-warp_slice place-skoll_warp

# CHECKS OF EVERY LANDING
ci:
	python3 tests/ci.py

test-model:
	python3 -m pytest -q tests/test_model.py

# Bench and mutants as the sign-off command runs them. The top's mutants are
# drawn over every module, the slice's included, so the slice runs its bench only.
BENCH_CHECKS_warp_slice := lock,design,bench
BENCH_CHECKS_skoll_warp := lock,design,bench,mutants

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

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model/murphi

# FULL SIGN-OFF
# Clock trees, routing and GDS are not scripted yet, so this target stops
# with an error rather than judge an unrouted layout.
signoff:
	@echo "make signoff: the flow ends at placement; routing and GDS stages are not written yet" >&2
	@exit 1
