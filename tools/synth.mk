SYNTH_THREADS  = 4
SLICE_NETLIST ?= build/warp_slice/synth/synth.v

SLICE_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
TOP_RTL := $(SLICE_RTL) $(wildcard rtl/spine/*.sv)

.PHONY: synth synth-warp_slice synth-skoll_warp equivalence-warp_slice

# INPUT RECORD
# The tool version and a hash of every file that synthesis reads, the
# constraints' helper on the machine included. Two netlists that differ can
# then be traced to the file that changed, with diff on their inputs.txt.
synth_inputs = (gatesyn --version; sha256sum $(sort $^) /opt/signoff/sdc.tcl) > $(@D)/inputs.txt

synth: synth-warp_slice synth-skoll_warp

synth-warp_slice: build/warp_slice/synth/synth.v

synth-skoll_warp: build/skoll_warp/synth/synth.v

build/warp_slice/synth/synth.v: tools/synth.tcl constraints/warp_slice.sdc constraints/warp_slice_budgets.tcl $(SLICE_RTL)
	mkdir -p $(@D)
	$(synth_inputs)
	gatesyn tools/synth.tcl warp_slice $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	echo "inputs_sha256 $$(sha256sum < $(@D)/inputs.txt | cut -c 1-16)" >> $(@D)/summary.txt
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

build/skoll_warp/synth/synth.v: tools/synth.tcl constraints/skoll_warp.sdc $(TOP_RTL)
	mkdir -p $(@D)
	$(synth_inputs)
	gatesyn tools/synth.tcl skoll_warp $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	echo "inputs_sha256 $$(sha256sum < $(@D)/inputs.txt | cut -c 1-16)" >> $(@D)/summary.txt
	grep -h 'FLOW-040' $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# SLICE_NETLIST names the flow's netlist after global placement in CI
equivalence-warp_slice: build/warp_slice/synth/synth.v
	tools/eqcheck_slice.sh $(SLICE_NETLIST)
