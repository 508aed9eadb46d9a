# POWER TRACE
# The top's sign-off power by part, cell group and unit, the registers' enables and the budget of a
# clock gate for each enable group, from a build and its sign-off run. It is a measurement, not a
# check, and fails only on an input that it cannot read or that does not add up to sign-off's figures.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_TRACE = $(BUILD)/checks/power_trace
POWER_TRACE_CASES = tests/unit/checks
POWER_TRACE_TIMING = MODE=func CORNER=slow \
    TOP_NETLIST=$(POWER_SIGNOFF)/tianguis_ndp/layout/final.v LANE_NETLIST=$(POWER_SIGNOFF)/ndp_rdlane/layout/final.v \
    TOP_SPEF=$(POWER_SIGNOFF)/tianguis_ndp/parasitics/SS.spef LANE_SPEF=$(POWER_SIGNOFF)/ndp_rdlane/parasitics/SS.spef \
    SDC=constraints/tianguis_ndp.sdc LANE_SDC=constraints/ndp_rdlane.sdc
POWER_TRACE_SCRIPT = $(PYTHON) scripts/power_trace.py $(BUILD) $(POWER_SIGNOFF) --work $(POWER_TRACE)

.PHONY: power-trace power-trace-bad
# The power step runs in OpenROAD, as sign-off's own power does, because sign-off's activity script
# calls sta:: commands that the layout tool lacks.
power-trace:
	@mkdir -p $(POWER_TRACE)
	TRACE_STEP=power TRACE_OUT=$(POWER_TRACE) SIGNOFF_POWER=$(POWER_SIGNOFF)/tianguis_ndp/power \
	    $(PIN) $(OPENROAD_SCRIPT) scripts/power_trace.tcl > $(POWER_TRACE)/power.log 2>&1 \
	    || { grep -v WARNING $(POWER_TRACE)/power.log | tail -5; exit 1; }
	@grep '^power trace power: PASS' $(POWER_TRACE)/power.log
	TRACE_STEP=timing TRACE_OUT=$(POWER_TRACE) $(POWER_TRACE_TIMING) $(TIMER) scripts/power_trace.tcl \
	    > $(POWER_TRACE)/timing.log 2>&1 || { grep -v '^read\|WARN' $(POWER_TRACE)/timing.log | tail -5; exit 1; }
	@grep '^power trace timing: PASS' $(POWER_TRACE)/timing.log
	$(PIN) $(POWER_TRACE_SCRIPT) --out $(BUILD)/checks/power_trace.txt > $(POWER_TRACE)/trace.log
	@tail -1 $(POWER_TRACE)/trace.log

# Three bad inputs, each of which must stop the trace before it writes a figure: an instance table
# without the leakage column, one with a row that lacks a field, and an activity line with one number
# (read after a short table of good rows).
# A table that is not there must stop it too.
power-trace-bad:
	@mkdir -p $(BUILD)/checks/bad
	! $(POWER_TRACE_SCRIPT) --instances $(POWER_TRACE_CASES)/power_trace_bad_columns.tsv \
	    > $(BUILD)/checks/bad/power_trace_columns.log 2>&1
	@grep -q '^power trace: FAIL .*power_trace_bad_columns.tsv: header is' $(BUILD)/checks/bad/power_trace_columns.log
	! $(POWER_TRACE_SCRIPT) --instances $(POWER_TRACE_CASES)/power_trace_bad_row.tsv \
	    > $(BUILD)/checks/bad/power_trace_row.log 2>&1
	@grep -q '^power trace: FAIL .*power_trace_bad_row.tsv: unparsed line 4 ' $(BUILD)/checks/bad/power_trace_row.log
	! $(POWER_TRACE_SCRIPT) --instances $(POWER_TRACE_CASES)/power_trace_instances.tsv \
	    --activity $(POWER_TRACE_CASES)/power_trace_bad_activity.tcl \
	    > $(BUILD)/checks/bad/power_trace_activity.log 2>&1
	@grep -q '^power trace: FAIL .*power_trace_bad_activity.tcl: unparsed line 4 ' $(BUILD)/checks/bad/power_trace_activity.log
	! $(POWER_TRACE_SCRIPT) --instances $(POWER_TRACE_CASES)/power_trace_bad_missing.tsv \
	    > $(BUILD)/checks/bad/power_trace_missing.log 2>&1
	@grep -q '^power trace: FAIL cannot read .*power_trace_bad_missing.tsv' $(BUILD)/checks/bad/power_trace_missing.log
	@echo "power trace bad inputs: PASS 4 inputs stopped the trace"
