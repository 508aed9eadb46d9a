# PROJECT CHECKS
# Each check prints its PASS or FAIL line and fails make on a miss. The *-bad targets run each check
# on its bad input in tests/unit/checks and pass only when the check fails there.
CHECKS := $(BUILD)/checks
CHECK_CASES := tests/unit/checks
PYTHON := python3
OPENROAD_SCRIPT := openroad -exit -no_init
STA_SCRIPT := sta -exit

# Targets of the specification that sign-off does not hold
CORE_INSERTION_PS := 350
CORE_SKEW_PS := 80
LANE_INSERTION_PS := 150
LANE_SKEW_PS := 30
SLVT_LIMIT_PCT := 35
# A clock net with more sinks than this has no tree below it.
LEAF_FANOUT := 64

CLOCK_LIMITS := CORE_INSERTION_PS=$(CORE_INSERTION_PS) CORE_SKEW_PS=$(CORE_SKEW_PS) \
    LANE_INSERTION_PS=$(LANE_INSERTION_PS) LANE_SKEW_PS=$(LANE_SKEW_PS) LEAF_FANOUT=$(LEAF_FANOUT)

.PHONY: phy-budget phy-budget-bad phy-hold phy-hold-bad gate-enables gate-enables-bad
.PHONY: checks checks-bad xcheck xcheck-netlist xcheck-bad reset-outputs reset-outputs-bad floorplan floorplan-bad \
    slvt slvt-bad clocktree clocktree-bad lanetable lanetable-bad scanshift scanshift-bad
checks: xcheck reset-outputs floorplan slvt clocktree lanetable scanshift flat-timing hold-report phy-budget phy-hold \
    gate-enables gate-enables-top gated-nets top-hold spares decaps
checks-bad: xcheck-bad reset-outputs-bad floorplan-bad slvt-bad clocktree-bad lanetable-bad scanshift-bad flat-timing-bad \
    hold-report-bad phy-budget-bad phy-hold-bad gate-enables-bad unit-bad power-trace-bad gate-enables-top-bad \
    gated-nets-bad top-hold-bad spares-bad decaps-bad decap-spice-bad

# KIT CELL MODELS
# The kit ships RVT models only; the LVT and SLVT copies are the same models under their own names.
KIT_MODELS := $(PLATFORM)/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS)/cells/asap7_$(vt).v)
MACRO_MODELS := $(wildcard tb/models/*.sv)

$(CHECKS)/cells/asap7_%.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# XCHECK
# Control outputs known from early in rst_n, on the RTL and on a netlist given as NETLISTS.
NETLISTS ?= $(BUILD)/tianguis_ndp/placed.v $(BUILD)/ndp_rdlane/placed.v

xcheck: $(CHECKS)/cells/asap7_R.v
	@mkdir -p $(CHECKS)/xcheck
	$(SIM_RTL) --top xcheck_tb $(RTL_FILES) $(MACRO_MODELS) $< scripts/xcheck_tb.sv 2>&1 | tee $(CHECKS)/xcheck/rtl.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/rtl.log

xcheck-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/xcheck
	$(SIM_GATES) --top xcheck_tb $(NETLISTS) $(MACRO_MODELS) $(CELL_MODELS) scripts/xcheck_tb.sv 2>&1 \
	    | tee $(CHECKS)/xcheck/netlist.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/netlist.log

xcheck-bad:
	@mkdir -p $(CHECKS)/bad
	! $(SIM_RTL) --top xcheck_tb $(CHECK_CASES)/xcheck_bad.sv scripts/xcheck_tb.sv 2>&1 | tee $(CHECKS)/bad/xcheck.log
	@grep -q 'xcheck: FAIL' $(CHECKS)/bad/xcheck.log

# RESET OUTPUTS
# Design review L5 on sign-off's netlist and extraction of the top, with the lane's timing views, at
# SS and FF in functional mode. rst_n must reach no bit of cmd_out or res_data without a core_clk
# register between, and must reach cmd_claim and res_valid within the SDC's bound.
RESET_NETLIST ?= $(FLAT_TOP_NETLIST)
RESET_LANE_VIEWS ?= $(BUILD)/ndp_rdlane/ndp_rdlane
reset_inputs = NETLIST=$(RESET_NETLIST) SPEF_SLOW=$(subst %,slow,$(FLAT_TOP_SPEF)) \
    SPEF_FAST=$(subst %,fast,$(FLAT_TOP_SPEF)) SDC=constraints/tianguis_ndp.sdc LANE_VIEWS=$(RESET_LANE_VIEWS)
reset_bad_inputs = NETLIST=$(CHECK_CASES)/reset_outputs_bad_$(1).v SPEF_SLOW=$(CHECK_CASES)/reset_outputs_bad_$(1).spef \
    SPEF_FAST=$(CHECK_CASES)/reset_outputs_bad_$(1).spef SDC=constraints/tianguis_ndp.sdc LANE_VIEWS=$(RESET_LANE_VIEWS)

# A PASS without parasitics does not count here.
reset-outputs:
	@mkdir -p $(CHECKS)/reset_outputs
	$(reset_inputs) $(PIN) $(STA_SCRIPT) scripts/reset_outputs.tcl 2>&1 | tee $(CHECKS)/reset_outputs/func.log
	@grep -q '^reset outputs: PASS .* at slow and fast$$' $(CHECKS)/reset_outputs/func.log

# Two bad inputs: an output clear that ANDs rst_n into cmd_out[0] and res_data[0], and a top with
# clean data outputs whose qualifier clear hangs on a 400 fF wire.
reset-outputs-bad:
	@mkdir -p $(CHECKS)/bad
	! $(call reset_bad_inputs,gate) $(PIN) $(STA_SCRIPT) scripts/reset_outputs.tcl 2>&1 \
	    | tee $(CHECKS)/bad/reset_outputs_gate.log
	@grep -q '^reset outputs: FAIL rst_n reaches 2 data outputs without a register' $(CHECKS)/bad/reset_outputs_gate.log
	! $(call reset_bad_inputs,slow) $(PIN) $(STA_SCRIPT) scripts/reset_outputs.tcl 2>&1 \
	    | tee $(CHECKS)/bad/reset_outputs_slow.log
	@grep -q '^reset outputs: FAIL rst_n to cmd_claim at slow, .* over the SDC' $(CHECKS)/bad/reset_outputs_slow.log

# FLOORPLAN AND SCAN TARGETS
# Each level's placed DEF against its settings, its limits and the floorplan targets.
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))

$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%:
	@mkdir -p $(CHECKS)/floorplan
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SYNTH=$(BUILD)/$*/synth.v $(OPENROAD_SCRIPT) scripts/floorplan_check.tcl 2>&1 \
	    | tee $(CHECKS)/floorplan/$*.log
	@grep -q '^floorplan $*: PASS [0-9]* items' $(CHECKS)/floorplan/$*.log

floorplan-bad:
	@mkdir -p $(CHECKS)/bad
	! LEVEL=ndp_rdlane DEF=$(CHECK_CASES)/floorplan_bad.def SYNTH=$(CHECK_CASES)/floorplan_bad.v \
	    $(OPENROAD_SCRIPT) scripts/floorplan_check.tcl 2>&1 | tee $(CHECKS)/bad/floorplan.log
	@grep -q '^floorplan ndp_rdlane: FAIL [0-9]* of' $(CHECKS)/bad/floorplan.log

# SLVT SHARE
# Netlists or DEFs of both levels; the read lane counts once for each copy.
SLVT_VIEWS ?= tianguis_ndp=$(BUILD)/tianguis_ndp/placed.def ndp_rdlane=$(BUILD)/ndp_rdlane/placed.def

slvt:
	$(PYTHON) scripts/slvt.py --limit $(SLVT_LIMIT_PCT) $(SLVT_VIEWS)

slvt-bad:
	! $(PYTHON) scripts/slvt.py --limit $(SLVT_LIMIT_PCT) ndp_rdlane=$(CHECK_CASES)/slvt_bad.v

# FLAT CLOCK TIMING
# Both levels' routed netlists and parasitics from sign-off's runs, timed flat with the top's SDC at
# the top and the lane's exceptions on each lane instance.
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/tianguis_ndp/layout/final.v
FLAT_LANE_NETLIST ?= $(BUILD)/signoff/ndp_rdlane/layout/final.v
# The corner (slow or fast) stands for %. make flat-parasitics links sign-off's SS and FF extractions
# under these names.
FLAT_TOP_SPEF ?= $(BUILD)/checks/flat/tianguis_ndp_%.spef
FLAT_LANE_SPEF ?= $(BUILD)/checks/flat/ndp_rdlane_%.spef
FLAT_SDC ?= constraints/tianguis_ndp.sdc
FLAT_LANE_SDC ?= constraints/ndp_rdlane.sdc
# Flat slack is timed by the layout tool. In shift mode the standalone timer drops the clock behind
# every clock gate whose test enable is held at 1 by case analysis, and with it the scan paths that
# start there. The clock-tree and lane checks stay on the standalone timer, because the shared sink
# search asks for the clock role of hierarchical pins, which the layout tool refuses.
FLAT_TIMER = $(TIMER)
flat_inputs = TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) SDC=$(FLAT_SDC) LANE_SDC=$(FLAT_LANE_SDC) \
    TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) LANE_SPEF=$(subst %,$(1),$(FLAT_LANE_SPEF))
bad_inputs := TOP_NETLIST=$(CHECK_CASES)/clocktree_bad_top.v LANE_NETLIST=$(CHECK_CASES)/clocktree_bad_lane.v \
    TOP_SPEF=$(CHECK_CASES)/clocktree_bad_top.spef LANE_SPEF=$(CHECK_CASES)/clocktree_bad_lane.spef \
    SDC=$(CHECK_CASES)/clocktree_bad.sdc LANE_SDC=$(CHECK_CASES)/clocktree_bad_lane.sdc

CLOCK_RUNS := func-slow func-fast shift-slow shift-fast
clocktree: $(addprefix clocktree-,$(CLOCK_RUNS))

$(addprefix clocktree-,$(CLOCK_RUNS)): clocktree-%:
	@mkdir -p $(CHECKS)/clocktree
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(call flat_inputs,$(word 2,$(subst -, ,$*))) \
	    $(CLOCK_LIMITS) $(STA_SCRIPT) scripts/clocktree.tcl 2>&1 | tee $(CHECKS)/clocktree/$*.log
	@grep -q '^clocktree $(subst -, ,$*): PASS [0-9]* items' $(CHECKS)/clocktree/$*.log

clocktree-bad:
	@mkdir -p $(CHECKS)/bad
	! MODE=func CORNER=slow $(bad_inputs) $(CLOCK_LIMITS) $(STA_SCRIPT) scripts/clocktree.tcl 2>&1 \
	    | tee $(CHECKS)/bad/clocktree.log
	@grep -q '^clocktree func slow: FAIL [0-9]* of' $(CHECKS)/bad/clocktree.log

# LANE TABLE
# Forwarded-clock insertion, skew and input slack of each read lane at both corners.
LANE_TABLE ?= $(CHECKS)/lane_table.rst

lanetable: $(CHECKS)/lanetable/slow.tsv $(CHECKS)/lanetable/fast.tsv
	$(PYTHON) scripts/lanetable.py --insertion $(LANE_INSERTION_PS) --skew $(LANE_SKEW_PS) $(LANE_TABLE) $^

$(CHECKS)/lanetable/%.tsv: FORCE
	@mkdir -p $(@D)
	MODE=func CORNER=$* FIGURES=$@ $(call flat_inputs,$*) $(STA_SCRIPT) scripts/lanetable.tcl 2>&1 | tee $(@D)/$*.log

lanetable-bad:
	@mkdir -p $(CHECKS)/bad
	for corner in slow fast; do \
	    MODE=func CORNER=$$corner FIGURES=$(CHECKS)/bad/lanetable_$$corner.tsv $(bad_inputs) \
	    $(STA_SCRIPT) scripts/lanetable.tcl > $(CHECKS)/bad/lanetable_$$corner.log 2>&1 || exit 1; \
	done
	! $(PYTHON) scripts/lanetable.py --insertion $(LANE_INSERTION_PS) --skew $(LANE_SKEW_PS) $(CHECKS)/bad/lane_table.rst \
	    $(CHECKS)/bad/lanetable_slow.tsv $(CHECKS)/bad/lanetable_fast.tsv

# SCAN SHIFT
# Chains traced from scan_in to scan_out through both levels' netlists, then shifted in simulation.
SCAN_NETLISTS ?= $(BUILD)/tianguis_ndp/placed.v $(BUILD)/ndp_rdlane/placed.v

scanshift: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scanshift
	$(PYTHON) scripts/scan_chains.py --top tianguis_ndp --header $(CHECKS)/scanshift/chains.svh \
	    --map $(CHECKS)/scanshift/chains.json $(SCAN_NETLISTS)
	$(SIM_GATES) --top scanshift_tb +incdir+$(CHECKS)/scanshift $(SCAN_NETLISTS) $(MACRO_MODELS) $(CELL_MODELS) \
	    scripts/scanshift_tb.sv 2>&1 | tee $(CHECKS)/scanshift/sim.log
	@grep -q '^scanshift: PASS' $(CHECKS)/scanshift/sim.log

scanshift-bad: $(CHECKS)/cells/asap7_R.v
	@mkdir -p $(CHECKS)/bad/scanshift
	$(PYTHON) scripts/scan_chains.py --top tianguis_ndp --header $(CHECKS)/bad/scanshift/chains.svh \
	    --map $(CHECKS)/bad/scanshift/chains.json $(CHECK_CASES)/scanshift_bad.v
	! $(SIM_GATES) --top scanshift_tb +incdir+$(CHECKS)/bad/scanshift $(CHECK_CASES)/scanshift_bad.v $< \
	    scripts/scanshift_tb.sv 2>&1 | tee $(CHECKS)/bad/scanshift.log
	@grep -q 'scanshift: FAIL' $(CHECKS)/bad/scanshift.log

# FLAT TIMING
# Setup and hold over both levels at once, each lane's netlist and extraction in place, in both modes
# at the slow and fast corners. The lane's exceptions as placed on the instances are kept beside the log.
.PHONY: flat-timing flat-timing-bad $(addprefix flat-timing-,$(CLOCK_RUNS))
flat-timing: $(addprefix flat-timing-,$(CLOCK_RUNS))

$(addprefix flat-timing-,$(CLOCK_RUNS)): flat-timing-%:
	@mkdir -p $(CHECKS)/flat_timing
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(call flat_inputs,$(word 2,$(subst -, ,$*))) \
	    LANE_RECORD=$(CHECKS)/flat_timing/$*_lane.sdc $(FLAT_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_timing/$*.log
	@grep -q '^flat timing $(subst -, ,$*): PASS [0-9]* items' $(CHECKS)/flat_timing/$*.log

# Three bad inputs: hold broken by the top's skew; a lane SDC that leaves a lane input untimed,
# which the top times; a lane constraint that has no flat equivalent.
flat-timing-bad:
	@mkdir -p $(CHECKS)/bad
	! MODE=func CORNER=slow $(bad_inputs) $(FLAT_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad/flat_timing.log
	@grep -q '^flat timing func slow: FAIL hold: ' $(CHECKS)/bad/flat_timing.log
	! MODE=func CORNER=slow $(bad_inputs) LANE_SDC=$(CHECK_CASES)/flat_timing_bad_untimed.sdc $(FLAT_TIMER) \
	    scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad/flat_timing_untimed.log
	@grep -q '^flat timing func slow: FAIL lane checks u_rdlane0: ' $(CHECKS)/bad/flat_timing_untimed.log
	! MODE=func CORNER=slow $(bad_inputs) LANE_SDC=$(CHECK_CASES)/flat_timing_bad_groups.sdc $(FLAT_TIMER) \
	    scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad/flat_timing_groups.log
	@grep -q "^flat timing func slow: FAIL inputs: lane SDC line 'set_clock_groups" $(CHECKS)/bad/flat_timing_groups.log

# HOLD REPORT
# Hold cells on each lane's PHY inputs and the worst hold paths that end at the top, from the flat
# run, in both modes at the slow and fast corners. The record of hold paths takes its figures from
# here.
HOLD_PATHS ?= 10

.PHONY: hold-report hold-report-bad $(addprefix hold-report-,$(CLOCK_RUNS))
hold-report: $(addprefix hold-report-,$(CLOCK_RUNS))

$(addprefix hold-report-,$(CLOCK_RUNS)): hold-report-%:
	@mkdir -p $(CHECKS)/hold_report/$*
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(call flat_inputs,$(word 2,$(subst -, ,$*))) \
	    HOLD_OUT=$(CHECKS)/hold_report/$* HOLD_PATHS=$(HOLD_PATHS) $(FLAT_TIMER) scripts/hold_report.tcl 2>&1 \
	    | tee $(CHECKS)/hold_report/$*.log
	@grep -q '^hold report $(subst -, ,$*): PASS [0-9]* items' $(CHECKS)/hold_report/$*.log

hold-report-bad:
	@mkdir -p $(CHECKS)/bad/hold_report
	! MODE=func CORNER=fast $(bad_inputs) HOLD_OUT=$(CHECKS)/bad/hold_report HOLD_PATHS=$(HOLD_PATHS) $(FLAT_TIMER) \
	    scripts/hold_report.tcl 2>&1 | tee $(CHECKS)/bad/hold_report.log
	@grep -q '^hold report func fast: FAIL top hold: ' $(CHECKS)/bad/hold_report.log

# PHY INPUT BUDGET
# The lane's minimum input delay against the top's measured paths: earliest data from the top's
# rd*_data pins to each lane's pins, latest rclk from the top's pin to the lane's, at SS and FF.
# The lane's SDC keeps PHY_BUDGET_MARGIN for a change of the top's paths.
PHY_MIN_DELAY := $(shell sed -n 's/^set phy_min_delay \([0-9.]*\)$$/\1/p' constraints/ndp_rdlane.sdc)
PHY_BUDGET_MARGIN := 10
PHY_BUDGET_RUNS := func-slow func-fast

phy-budget: $(addprefix phy-budget-,$(PHY_BUDGET_RUNS))

$(addprefix phy-budget-,$(PHY_BUDGET_RUNS)): phy-budget-%:
	@mkdir -p $(CHECKS)/phy_budget
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(call flat_inputs,$(word 2,$(subst -, ,$*))) \
	    LANE_MIN_DELAY=$(PHY_MIN_DELAY) MARGIN=$(PHY_BUDGET_MARGIN) $(FLAT_TIMER) scripts/phy_budget.tcl 2>&1 \
	    | tee $(CHECKS)/phy_budget/$*.log
	@grep -q '^phy budget $(subst -, ,$*): PASS' $(CHECKS)/phy_budget/$*.log

# A lane minimum 20 ps above what the top gives must fail.
phy-budget-bad:
	@mkdir -p $(CHECKS)/bad
	! MODE=func CORNER=fast $(call flat_inputs,fast) LANE_MIN_DELAY=$$(( $(PHY_MIN_DELAY) + 20 )) MARGIN=$(PHY_BUDGET_MARGIN) \
	    $(FLAT_TIMER) scripts/phy_budget.tcl 2>&1 | tee $(CHECKS)/bad/phy_budget.log
	@grep -q '^phy budget func fast: FAIL u_rdlane0 earliest data' $(CHECKS)/bad/phy_budget.log

# PHY INPUT HOLD, LANE ALONE
# Every hold-delay cell on a PHY input, the port buffers sized to one among them, against the lane's
# own budget and repair margin in both modes, on sign-off's netlist and extraction of the lane.
PHY_HOLD_MARGIN := $(shell sed -n 's/^set repair_hold_margin \([0-9.]*\).*/\1/p' flow/settings/ndp_rdlane.tcl)
PHY_PORT_BUFFER := $(shell sed -n 's/^set port_buffer \([A-Za-z0-9_]*\).*/\1/p' flow/settings/ndp_rdlane.tcl)
lane_alone_inputs = NETLIST=$(FLAT_LANE_NETLIST) SPEF=$(subst %,slow,$(FLAT_LANE_SPEF)) SDC=$(FLAT_LANE_SDC) \
    PORT_BUFFER=$(PHY_PORT_BUFFER)

phy-hold: phy-hold-func phy-hold-shift

phy-hold-func phy-hold-shift: phy-hold-%:
	@mkdir -p $(CHECKS)/phy_hold
	MODE=$* HOLD_MARGIN=$(PHY_HOLD_MARGIN) $(lane_alone_inputs) HOLD_OUT=$(CHECKS)/phy_hold $(TIMER) scripts/phy_hold_check.tcl 2>&1 \
	    | tee $(CHECKS)/phy_hold/$*.log
	@grep -q '^phy hold $*: PASS' $(CHECKS)/phy_hold/$*.log

# CLOCK GATE ENABLES, LANE ALONE
# Setup and hold of each storage gate's enable at SS and FF in functional mode. In shift mode the test
# enable holds the gates open, so these checks cannot fail there and are not run.
gate-enables:
	@mkdir -p $(CHECKS)/gate_enables
	$(lane_alone_inputs) $(TIMER) scripts/gate_enables.tcl 2>&1 | tee $(CHECKS)/gate_enables/func.log
	@grep -q '^gate enables: PASS' $(CHECKS)/gate_enables/func.log

# A lane netlist without clock gates must fail.
gate-enables-bad:
	@mkdir -p $(CHECKS)/bad
	! NETLIST=$(CHECK_CASES)/clocktree_bad_lane.v SPEF=$(CHECK_CASES)/clocktree_bad_lane.spef \
	    SDC=$(CHECK_CASES)/clocktree_bad_lane.sdc $(TIMER) scripts/gate_enables.tcl 2>&1 | tee $(CHECKS)/bad/gate_enables.log
	@grep -q '^gate enables: FAIL no clock gate' $(CHECKS)/bad/gate_enables.log

# With no margin to keep, the cells that the margin needs become spare, and the check must fail.
phy-hold-bad:
	@mkdir -p $(CHECKS)/bad
	! MODE=func HOLD_MARGIN=0 $(lane_alone_inputs) HOLD_OUT=$(CHECKS)/bad/phy_hold $(TIMER) scripts/phy_hold_check.tcl 2>&1 \
	    | tee $(CHECKS)/bad/phy_hold.log
	@grep -q '^phy hold func: FAIL' $(CHECKS)/bad/phy_hold.log

# SHIFT-MODE GAP
# Where scan_clk reaches each lane's core_clk pin later than its rclk pin, at SS, TT and FF, for the
# lane's shift-mode constraints. A measurement for the SDC, not a check.
.PHONY: shift-gap
shift-gap:
	@mkdir -p $(CHECKS)/shift_gap
	for corner in slow typical fast; do \
	    CORNER=$$corner $(call flat_inputs,$$corner) $(FLAT_TIMER) scripts/shift_gap.tcl 2>&1 \
	        | tee $(CHECKS)/shift_gap/$$corner.log | grep '^shift gap' || exit 1; \
	done

# POWER AND AREA OF THE LANE
# Cells, area, rclk tree, hold cells, leakage and power of each lane and the top, from a build's
# sign-off results and each release's own activity, with the power again at SS. POWER_RELEASES adds
# earlier releases' build folders as NAME=FOLDER. A measurement, not a check.
POWER_RELEASES ?=
.PHONY: lane-power
lane-power:
	@mkdir -p $(CHECKS)/lane_power
	$(PIN) $(PYTHON) scripts/lane_power.py --timer "$(STA_SCRIPT) -no_init" --logs $(CHECKS)/lane_power \
	    $(POWER_RELEASES) this=$(BUILD) 2>&1 | tee $(CHECKS)/lane_power/table.txt
