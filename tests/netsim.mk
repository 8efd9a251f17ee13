NETSIM_CPUS ?= 12-14
NETSIM_JOBS  = 3

# Each check reads build/LEVEL/final.v, or placed.v until the routed netlist exists.
netsim_python = taskset -c $(NETSIM_CPUS) python3

.PHONY: netsim scan-shift scan-shift-warp_slice scan-shift-skoll_warp reset-x reset-x-rtl reset-x-netlist netsim-spoiled

netsim: scan-shift reset-x

# SCAN SHIFT
scan-shift: scan-shift-warp_slice scan-shift-skoll_warp

scan-shift-warp_slice:
	$(netsim_python) tests/scan_shift.py --level warp_slice --jobs $(NETSIM_JOBS)

scan-shift-skoll_warp:
	$(netsim_python) tests/scan_shift.py --level skoll_warp --jobs $(NETSIM_JOBS)

# FOUR-STATE RESET
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(netsim_python) tests/reset_four_state.py --design rtl --threads $(NETSIM_JOBS)

reset-x-netlist:
	$(netsim_python) tests/reset_four_state.py --design netlist --threads $(NETSIM_JOBS)

# SPOILED COPIES
# Each run must fail on a copy with a known fault, and on that fault alone: two
# slice chain links swapped, one top flop whose clear test_mode no longer
# holds, and a reset taken away.
netsim-spoiled:
	mkdir -p build/netsim
	-$(netsim_python) tests/scan_shift.py --level warp_slice --spoil --jobs $(NETSIM_JOBS) > build/netsim/scan_spoiled.log 2>&1
	-$(netsim_python) tests/scan_shift.py --level skoll_warp --spoil clear --jobs $(NETSIM_JOBS) \
		> build/netsim/scan_clear_spoiled.log 2>&1
	-$(netsim_python) tests/reset_four_state.py --design netlist --spoil --threads $(NETSIM_JOBS) \
		> build/netsim/reset_spoiled.log 2>&1
	grep -v ' pass$$' build/netsim/scan_spoiled.log
	grep -v ' pass$$' build/netsim/scan_clear_spoiled.log
	cat build/netsim/reset_spoiled.log
	grep -q '^SPOIL CAUGHT' build/netsim/scan_spoiled.log
	grep -q '^SPOIL CAUGHT' build/netsim/scan_clear_spoiled.log
	grep -q '^SPOIL CAUGHT' build/netsim/reset_spoiled.log
