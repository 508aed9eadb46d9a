# TOP-LEVEL BENCH RUNS
# The top-level testbench in the simulator, one run per target. A run passes only when the
# simulator exits 0 within the time limit, the last line of the log is the bench's BENCH PASS, and
# no line says FAIL or ERROR.
BENCH_DIR ?= $(BUILD)/chains
BENCH_SECONDS ?= 120
BENCH_PERIOD ?= 1.25
BENCH_ARGS ?=
BENCH_TOP := tianguis_ndp_tb
BENCH_CELLS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
BENCH_FILES = $(RTL_FILES) $(wildcard tb/models/*.sv) $(BENCH_CELLS) $(shell grep -v '^\s*\#' tb/bench.f)

# chains that once failed, in their first order
BENCH_PLUSARGS_chain_refresh := +test=refresh_guard,refresh_skip +seed=15
BENCH_PLUSARGS_chain_released := +test=late_banks,late_group,released +seed=17
BENCH_CHAINS := chain_refresh chain_released

# a late REFab inside tRP of the sweep's PREpb
BENCH_PLUSARGS_sweep_refresh := +test=sweep_refresh +seed=23

# the sign-off list of design.json, run by its index
BENCH_LIST_SIZE := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LIST := $(addprefix list_,$(shell seq 1 $(BENCH_LIST_SIZE)))
BENCH_LIST_ENTRY = python3 -c 'import json, sys; print(json.load(open("design.json"))["bench"]["plusargs"][int(sys.argv[1]) - 1])'
$(foreach run,$(BENCH_LIST),$(eval BENCH_PLUSARGS_$(run) = $$(shell $(BENCH_LIST_ENTRY) $(patsubst list_%,%,$(run)))))

# bad inputs for the pass rule, each of which must fail
BENCH_BAD_RULE := bad_error_line bad_exit bad_hang
$(foreach run,$(BENCH_BAD_RULE),$(eval BENCH_TOP_$(run) := bench_bad))
$(foreach run,$(BENCH_BAD_RULE),$(eval BENCH_FILES_$(run) := tests/unit/checks/bench_bad.sv))
$(foreach run,$(BENCH_BAD_RULE),$(eval BENCH_PLUSARGS_$(run) := +fault=$(patsubst bad_%,%,$(run))))
BENCH_SECONDS_bad_hang := 10
# the directed test on the RTL without the PREpb sequence change, which must fail
PREPB_BEFORE_DIR := $(BUILD)/prepb_before
PREPB_BEFORE_RTL := $(addprefix $(PREPB_BEFORE_DIR)/,$(RTL_FILES))
$(PREPB_BEFORE_RTL) &: $(RTL_FILES) tests/cases/prepb_seq.patch
	rm -rf $(PREPB_BEFORE_DIR)
	mkdir -p $(PREPB_BEFORE_DIR)
	cp --parents $(RTL_FILES) $(PREPB_BEFORE_DIR)
	patch -R -p1 -s -d $(PREPB_BEFORE_DIR) < tests/cases/prepb_seq.patch
BENCH_FILES_sweep_refresh_before = $(PREPB_BEFORE_RTL) $(filter-out $(RTL_FILES),$(BENCH_FILES))
BENCH_PLUSARGS_sweep_refresh_before := $(BENCH_PLUSARGS_sweep_refresh)
$(BENCH_DIR)/sweep_refresh_before.status: $(PREPB_BEFORE_RTL)
BENCH_BAD := $(BENCH_BAD_RULE) sweep_refresh_before

# the directed tests of the RTL mends, one run each
MEND_TESTS := abort_waiting host_act_waiting reset_released released_last_act refresh_bursts late_rrd_history
$(foreach run,$(MEND_TESTS),$(eval BENCH_PLUSARGS_$(run) := +test=$(run) +seed=29))

# The same tests on a copy of the RTL before the mends, laid out as the checkout (rtl/...) in
# MEND_BEFORE_DIR, by default release 1.5.1's. Each must fail, and its log must name the fault that
# the test is for.
MEND_BEFORE_DIR ?= $(BEFORE_151)
MEND_BEFORE_RTL = $(addprefix $(MEND_BEFORE_DIR)/,$(if $(wildcard $(MEND_BEFORE_DIR)/rtl/files.f),$(shell grep -v '^\s*\#' $(MEND_BEFORE_DIR)/rtl/files.f),$(RTL_FILES)))
MEND_FAULT_abort_waiting := BUSY still 1
MEND_FAULT_host_act_waiting := BUSY still 1
MEND_FAULT_reset_released := RELEASED with [0-9]+ NDP rows still open
MEND_FAULT_released_last_act := RELEASED with [0-9]+ NDP rows still open
MEND_FAULT_refresh_bursts := slots before the window in slot
MEND_FAULT_late_rrd_history := LATE_CONFLICTS unchanged
$(foreach run,$(MEND_TESTS),$(eval BENCH_FILES_$(run)_before = $$(MEND_BEFORE_RTL) $$(filter-out $$(RTL_FILES),$$(BENCH_FILES))))
$(foreach run,$(MEND_TESTS),$(eval BENCH_PLUSARGS_$(run)_before := $$(BENCH_PLUSARGS_$(run))))
$(addprefix $(BENCH_DIR)/,$(addsuffix _before.status,$(MEND_TESTS))): $(if $(filter $(BEFORE_151),$(MEND_BEFORE_DIR)),$(BEFORE_151_RTL))

BENCH_RUNS := $(BENCH_CHAINS) sweep_refresh $(BENCH_LIST) $(MEND_TESTS)

.PHONY: bench-chains bench-list bench-bad bench-mends bench-mends-before bench-force $(addprefix bench-,$(BENCH_RUNS))
bench-force:

# A run always leaves its log and a status of pass or fail, so that every run of a group runs.
$(BENCH_DIR)/%.status: bench-force
	@mkdir -p $(@D)
	@echo "$(BENCH_PLUSARGS_$*) +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS)" > $(BENCH_DIR)/$*.plusargs
	@if timeout $(or $(BENCH_SECONDS_$*),$(BENCH_SECONDS)) $(PIN) $(SIM_RTL) --top $(or $(BENCH_TOP_$*),$(BENCH_TOP)) \
	        $(or $(BENCH_FILES_$*),$(BENCH_FILES)) $(BENCH_PLUSARGS_$*) \
	        +period_ns=$(BENCH_PERIOD) $(BENCH_ARGS) > $(BENCH_DIR)/$*.log 2>&1 && \
	    tail -1 $(BENCH_DIR)/$*.log | grep -qx 'BENCH PASS' && ! grep -Eq 'FAIL|ERROR' $(BENCH_DIR)/$*.log; \
	    then echo pass > $@; else echo fail > $@; fi
	@line=$$(grep -Eh '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$*.log | tail -1); \
	    echo "$*: $$(cat $@), $${line:-no closing line} ($(BENCH_PLUSARGS_$*))"

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/%.status
	@test "$$(cat $<)" = pass

define bench_group
	@pass=$$(grep -lx pass $(1) | wc -l); fail=$$(grep -Lx pass $(1) | wc -l); \
	    grep -Lx pass $(1) | sed 's|.*/\(.*\)\.status|failed: \1|'; \
	    echo "$(2): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

bench-chains: $(addprefix $(BENCH_DIR)/,$(addsuffix .status,$(BENCH_CHAINS)))
	$(call bench_group,$^,bench-chains)

bench-list: $(addprefix $(BENCH_DIR)/,$(addsuffix .status,$(BENCH_LIST)))
	$(call bench_group,$^,bench-list)

bench-bad: $(addprefix $(BENCH_DIR)/,$(addsuffix .status,$(BENCH_BAD)))
	@fail=$$(grep -lx fail $^ | wc -l); echo "bench-bad: $$fail of $(words $^) bad inputs failed"; \
	    test $$fail -eq $(words $^)

bench-mends: $(addprefix $(BENCH_DIR)/,$(addsuffix .status,$(MEND_TESTS)))
	$(call bench_group,$^,bench-mends)

bench-mends-before: $(addprefix $(BENCH_DIR)/,$(addsuffix _before.status,$(MEND_TESTS)))
	@found=0; \
	$(foreach run,$(MEND_TESTS),if grep -qx fail $(BENCH_DIR)/$(run)_before.status && \
	    grep -Eq '^ERROR .*$(MEND_FAULT_$(run))' $(BENCH_DIR)/$(run)_before.log; then found=$$((found + 1)); \
	    else echo "did not fail on its fault: $(run)_before"; fi;) \
	echo "bench-mends-before: $$found of $(words $(MEND_TESTS)) failed on their fault"; \
	test $$found -eq $(words $(MEND_TESTS))
