# CLOCK GATE ENABLES, TOP FLAT
# Setup and hold of the enable of every clock gate at the top, over both levels with sign-off's
# netlists and extractions, in functional mode at SS and FF.
GATE_RUNS := func-slow func-fast

.PHONY: gate-enables-top gate-enables-top-bad scan-hops $(addprefix gate-enables-top-,$(GATE_RUNS))
gate-enables-top: $(addprefix gate-enables-top-,$(GATE_RUNS))

$(addprefix gate-enables-top-,$(GATE_RUNS)): gate-enables-top-%:
	@mkdir -p $(CHECKS)/gate_enables
	GATES=top CORNER=$(word 2,$(subst -, ,$*)) $(call flat_inputs,$(word 2,$(subst -, ,$*))) \
	    $(FLAT_TIMER) scripts/gate_enables.tcl 2>&1 | tee $(CHECKS)/gate_enables/top_$*.log
	@grep -q '^gate enables top $(subst -, ,$*): PASS [0-9]* items' $(CHECKS)/gate_enables/top_$*.log

# Two bad inputs: the same layout asked for a whole period of margin on every enable, which no
# enable has, and the bad top without clock gates.
gate-enables-top-bad:
	@mkdir -p $(CHECKS)/bad
	! GATES=top CORNER=fast MARGIN=1250 $(call flat_inputs,fast) $(FLAT_TIMER) scripts/gate_enables.tcl 2>&1 \
	    | tee $(CHECKS)/bad/gate_enables_top_margin.log
	@grep -q '^gate enables top func fast: FAIL setup of enables: ' $(CHECKS)/bad/gate_enables_top_margin.log
	! GATES=top CORNER=slow $(bad_inputs) $(FLAT_TIMER) scripts/gate_enables.tcl 2>&1 \
	    | tee $(CHECKS)/bad/gate_enables_top_none.log
	@grep -q '^gate enables top func slow: FAIL gates: no clock gate in the top' $(CHECKS)/bad/gate_enables_top_none.log

# SCAN HOPS BY GATE BRANCH
# Hold-delay cells on the scan hops that change gate branch and on the others, in a routed top.
# A measurement, not a check.
SCAN_HOPS_DB ?= $(BUILD)/tianguis_ndp/14_final.odb

scan-hops:
	@mkdir -p $(CHECKS)/scan_hops
	LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp STAGE_IN=$(SCAN_HOPS_DB) $(PNR) scripts/scan_hops.tcl 2>&1 \
	    | tee $(CHECKS)/scan_hops/hops.log | grep '^scan hops'

# GATED NETS
# Every clock gate of a top database must drive a tree, by the clock-tree stage's own check. The
# placed database, before any tree, must fail it.
GATED_NETS_DB ?= $(BUILD)/tianguis_ndp/14_final.odb
.PHONY: gated-nets gated-nets-bad

gated-nets:
	@mkdir -p $(CHECKS)/gated_nets
	LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp STAGE_IN=$(GATED_NETS_DB) $(PNR) scripts/gated_nets.tcl 2>&1 \
	    | tee $(CHECKS)/gated_nets/check.log | grep '^core_gates: [0-9]* gated nets with a tree'

gated-nets-bad:
	@mkdir -p $(CHECKS)/bad
	! LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp STAGE_IN=$(BUILD)/tianguis_ndp/7_detail_place.odb $(PNR) \
	    scripts/gated_nets.tcl 2>&1 | tee $(CHECKS)/bad/gated_nets.log | grep '^core_gates'
	@grep -q '^core_gates: ERROR [0-9]* of [0-9]* gated nets without a tree' $(CHECKS)/bad/gated_nets.log
