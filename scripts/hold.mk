# TOP HOLD CELLS
# Every hold-delay cell of the top alone, on sign-off's netlist and extraction of the top and the
# lane's timing views, in both modes at SS and FF. The margins are the flow's own.
TOP_HOLD_MARGIN := $(shell sed -n 's/^set repair_hold_margin \([0-9.]*\).*/\1/p' flow/settings/tianguis_ndp.tcl)
TOP_SHIFT_MARGIN := $(shell sed -n 's/^set shift_hold_margin \([0-9.]*\).*/\1/p' flow/settings/tianguis_ndp.tcl)
TOP_PORT_BUFFER := $(shell sed -n 's/^set port_buffer \([A-Za-z0-9_]*\).*/\1/p' flow/settings/tianguis_ndp.tcl)
TOP_HOLD_NETLIST ?= $(FLAT_TOP_NETLIST)
TOP_HOLD_SPEF_SLOW ?= $(subst %,slow,$(FLAT_TOP_SPEF))
TOP_HOLD_SPEF_FAST ?= $(subst %,fast,$(FLAT_TOP_SPEF))
TOP_HOLD_LANE_VIEWS ?= $(BUILD)/ndp_rdlane/ndp_rdlane
top_alone_inputs = NETLIST=$(TOP_HOLD_NETLIST) SPEF_SLOW=$(TOP_HOLD_SPEF_SLOW) SPEF_FAST=$(TOP_HOLD_SPEF_FAST) \
    SDC=constraints/tianguis_ndp.sdc LANE_VIEWS=$(TOP_HOLD_LANE_VIEWS)
top_hold_limits = HOLD_MARGIN=$(TOP_HOLD_MARGIN) PORT_MARGIN=$(TOP_SHIFT_MARGIN) PORT_BUFFER=$(TOP_PORT_BUFFER)

.PHONY: top-hold top-hold-bad hold-classes

# No hold-delay cell may go, or be one size smaller, with both modes still at their margins.
top-hold:
	@mkdir -p $(CHECKS)/top_hold
	MODE=func $(top_alone_inputs) $(top_hold_limits) HOLD_OUT=$(CHECKS)/top_hold $(TIMER) scripts/top_hold_check.tcl 2>&1 \
	    | tee $(CHECKS)/top_hold/func.log
	MODE=shift OTHER_TABLE=$(CHECKS)/top_hold/top_hold_func.tsv $(top_alone_inputs) $(top_hold_limits) \
	    HOLD_OUT=$(CHECKS)/top_hold $(TIMER) scripts/top_hold_check.tcl 2>&1 | tee $(CHECKS)/top_hold/shift.log
	@grep -q '^top hold: PASS' $(CHECKS)/top_hold/shift.log

# Two registers with two HB4 cells between them, each of which the margins can do without, must fail.
hold_bad_inputs = NETLIST=$(CHECK_CASES)/hold_bad_top.v SPEF_SLOW=$(CHECK_CASES)/hold_bad.spef \
    SPEF_FAST=$(CHECK_CASES)/hold_bad.spef SDC=$(CHECK_CASES)/hold_bad.sdc LANE_VIEWS=$(TOP_HOLD_LANE_VIEWS)

top-hold-bad:
	@mkdir -p $(CHECKS)/bad/top_hold
	MODE=func $(hold_bad_inputs) $(top_hold_limits) HOLD_OUT=$(CHECKS)/bad/top_hold $(TIMER) scripts/top_hold_check.tcl 2>&1 \
	    | tee $(CHECKS)/bad/top_hold_func.log
	! MODE=shift OTHER_TABLE=$(CHECKS)/bad/top_hold/top_hold_func.tsv $(hold_bad_inputs) $(top_hold_limits) \
	    HOLD_OUT=$(CHECKS)/bad/top_hold $(TIMER) scripts/top_hold_check.tcl 2>&1 | tee $(CHECKS)/bad/top_hold.log
	@grep -q '^top hold: FAIL 2 of 2 hold-delay cells' $(CHECKS)/bad/top_hold.log

# CLASSES OF HOLD-DELAY CELLS
# Each cell by the end that it serves, the runs that need it and the cause, on the same inputs as
# top-hold. HOLD_CLASS_RUNS adds earlier tables as NAME=FOLDER for a count side by side. A
# measurement, not a check.
HOLD_CLASS_RUNS ?=
HOLD_CLASS_NAME ?= this

hold-classes:
	@mkdir -p $(CHECKS)/hold_classes
	for mode in func shift; do \
	    MODE=$$mode TABLE=$(CHECKS)/hold_classes/$$mode.tsv $(top_alone_inputs) $(TIMER) scripts/hold_classes.tcl \
	        > $(CHECKS)/hold_classes/$$mode.log 2>&1 || { tail -5 $(CHECKS)/hold_classes/$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_classes.py --func-margin $(TOP_HOLD_MARGIN) --shift-margin $(TOP_HOLD_MARGIN) \
	    --shift-port-margin $(TOP_SHIFT_MARGIN) $(HOLD_CLASS_RUNS) $(HOLD_CLASS_NAME)=$(CHECKS)/hold_classes | tee $(CHECKS)/hold_classes/table.txt
