RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
BUILD   ?= ../../build/murphi

rumur_flags = --threads $(THREADS) --pack-state off --deadlock-detection off --colour off
cc_flags    = -O2 -mcx16

checks = tile_protocol tile_dir

# COUNTEREXAMPLES
# Each run turns one fix off and must fail with the message that follows it.
counterexamples = \
  tile_protocol.no_drain \
  tile_protocol.early_frame_start \
  tile_protocol.late_tag_slot \
  tile_dir.no_span_check \
  tile_dir.no_walk_gate \
  tile_dir.no_box_gate \
  tile_dir.pending_wait

edit.tile_protocol.no_drain          = s/^\( *DRAIN *:\) true;/\1 false;/
expect.tile_protocol.no_drain        = response beat with no read outstanding

edit.tile_protocol.early_frame_start = s/^\( *FRAME_WAITS_FILLS *:\) true;/\1 false;/
expect.tile_protocol.early_frame_start = invariant "one read per pending entry" failed

edit.tile_protocol.late_tag_slot     = s/^\( *SLOT_WITH_CREDIT *:\) true;/\1 false;/
expect.tile_protocol.late_tag_slot   = tag FIFO overflow

edit.tile_dir.no_span_check          = s/^\( *SPAN_CHECK *:\) true;/\1 false;/
expect.tile_dir.no_span_check        = invariant "the slice is never stuck" failed

edit.tile_dir.no_walk_gate           = s/^\( *WALK_GATE *:\) true;/\1 false;/
expect.tile_dir.no_walk_gate         = footprint reads another tile

edit.tile_dir.no_box_gate            = s/^\( *BOX_GATE *:\) true;/\1 false;/
# Either failure of the missing gate may be found first.
expect.tile_dir.no_box_gate          = fill beat for an entry that does not wait for its tile|no read is outstanding when the frame ends

edit.tile_dir.pending_wait           = s/^\( *BOX_GATE *:\) true;/\1 false;/; s/^\( *PENDING_WAIT *:\) false;/\1 true;/
expect.tile_dir.pending_wait         = invariant "no read is outstanding when the frame ends" failed

runs = $(checks:%=$(BUILD)/%.pass) $(counterexamples:%=$(BUILD)/%.cex)

.PHONY: model clean
.SECONDARY:
.DELETE_ON_ERROR:

model: $(runs)
	@for name in $(checks) $(counterexamples); do \
	  printf '%-34s %s\n' "$$name" "$$(grep -h 'states, ' $(BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	done

# MODEL SOURCES
$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/tile_protocol.%.m: tile_protocol.m | $(BUILD)
	sed -e '$(edit.tile_protocol.$*)' $< > $@
	! cmp -s $< $@

$(BUILD)/tile_dir.%.m: tile_dir.m | $(BUILD)
	sed -e '$(edit.tile_dir.$*)' $< > $@
	! cmp -s $< $@

# VERIFIERS
# A single thread keeps the search breadth first, so a counterexample is the
# shortest one and the same on every run.
$(counterexamples:%=$(BUILD)/%.c): THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(rumur_flags) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(cc_flags) -o $@ $< -lpthread

# RUNS
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "checking $*"
	@if ! $< > $(BUILD)/$*.log 2>&1; then tail -n 40 $(BUILD)/$*.log; echo "$* failed, see $(BUILD)/$*.log"; exit 1; fi
	@touch $@

$(BUILD)/%.cex: $(BUILD)/%.bin
	@echo "checking $* for its counterexample"
	@if $< > $(BUILD)/$*.log 2>&1; then echo "$* found no counterexample"; exit 1; fi
	@grep -qE -- '$(expect.$*)' $(BUILD)/$*.log || { tail -n 40 $(BUILD)/$*.log; echo "$* failed for another reason"; exit 1; }
	@touch $@

clean:
	rm -rf $(BUILD)
