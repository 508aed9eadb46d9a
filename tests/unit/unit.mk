# UNIT BENCHES
# A bench passes only when the simulator exits 0 within the time limit, the last "passed"
# line of its log reads "N passed, 0 failed" with N > 0, and no line says FAIL.
UNIT_DIR ?= $(BUILD)/unit
UNIT_SECONDS ?= 600
UNIT_ARGS ?=

UNIT_COMMAND := backoff cancel late_conflict ownership rate refresh_guard split_act timer_range late_clock
UNIT_BENCHES := $(addprefix command_,$(UNIT_COMMAND)) command_snoop datapath_fadd datapath datapath_lanes16 \
    lane_secded lane_rdlane lane_rdlane_late lane_cells regs regs_rev_fe regs_released

# command benches list their files relative to the list
$(foreach bench,$(UNIT_COMMAND),$(eval UNIT_FILES_command_$(bench) := -F tests/unit/command/files_$(bench).f))
$(foreach bench,$(UNIT_COMMAND),$(eval UNIT_TOP_command_$(bench) := tb_$(bench)))
UNIT_FILES_command_snoop := -F tests/unit/command/files_snoop.f
UNIT_TOP_command_snoop := tb_snoop_decode

UNIT_FILES_datapath_fadd := -f tests/unit/datapath/fadd.f
UNIT_TOP_datapath_fadd := tb_ndp_fadd
UNIT_FILES_datapath := -f tests/unit/datapath/datapath.f
UNIT_TOP_datapath := tb_ndp_datapath
# At 16 lanes every step reads a whole row, so a stall can hold the first row of a burst in S0
# while the merge already offers the second.
UNIT_FILES_datapath_lanes16 := -f tests/unit/datapath/datapath.f
UNIT_TOP_datapath_lanes16 := tb_ndp_datapath
UNIT_PARAMS_datapath_lanes16 := -G NUM_LANES=16

UNIT_FILES_lane_secded := -f tests/unit/lane/files.f
UNIT_TOP_lane_secded := tb_ndp_secded_dec
UNIT_FILES_lane_rdlane := -f tests/unit/lane/files.f
UNIT_TOP_lane_rdlane := tb_ndp_rdlane
# the same bench with a synchronizer model that may resolve a cycle late
UNIT_FILES_lane_rdlane_late := -f tests/unit/lane/files_late.f
UNIT_TOP_lane_rdlane_late := tb_ndp_rdlane
UNIT_FILES_lane_cells := -f tests/unit/lane/files_cells.f
UNIT_TOP_lane_cells := tb_ndp_clk_cells

UNIT_FILES_regs := -f tests/unit/regs/files.f
UNIT_TOP_regs := tb_ndp_regs
# The simulator sets parameters of the tops alone, so a second top holds the defparam that moves
# every tie of the revision to its other value (FE), and the bench is told the value to expect.
UNIT_FILES_regs_rev_fe := -f tests/unit/regs/files_rev_fe.f
UNIT_TOP_regs_rev_fe := tb_ndp_regs
UNIT_PARAMS_regs_rev_fe := --top tb_ndp_regs_rev_fe -G METAL_REVISION=254
UNIT_FILES_regs_released := -f tests/unit/regs/files_released.f
UNIT_TOP_regs_released := tb_ndp_regs_released

UNIT_STATUS := $(addprefix $(UNIT_DIR)/,$(addsuffix .status,$(UNIT_BENCHES)))
# the pass rule above, on one log
unit_passes = grep -E 'passed, [0-9]+ failed' $(1) | tail -1 | grep -Eq '^([A-Za-z_0-9]+: )?[1-9][0-9]* passed, 0 failed$$' && \
    ! grep -q 'FAIL' $(1)

# each bench with its top and file list, one a line, for the enable mutants
.PHONY: unit-list
unit-list:
	@$(foreach bench,$(UNIT_BENCHES),echo '$(bench) $(UNIT_TOP_$(bench)) $(UNIT_FILES_$(bench))';)

.PHONY: unit unit-force $(addprefix unit-,$(UNIT_BENCHES))
unit-force:

# A bench always leaves its log and a status of pass or fail, so that every bench runs.
$(UNIT_DIR)/%.status: unit-force
	@mkdir -p $(@D)
	@if timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top $(UNIT_TOP_$*) $(UNIT_FILES_$*) $(UNIT_PARAMS_$*) $(UNIT_ARGS) > $(UNIT_DIR)/$*.log 2>&1 && \
	    $(call unit_passes,$(UNIT_DIR)/$*.log); then echo pass > $@; else echo fail > $@; fi
	@line=$$(grep -Eh 'passed, [0-9]+ failed' $(UNIT_DIR)/$*.log | tail -1); echo "$*: $$(cat $@), $${line:-no closing line}"

$(addprefix unit-,$(UNIT_BENCHES)): unit-%: $(UNIT_DIR)/%.status
	@test "$$(cat $<)" = pass

unit: $(UNIT_STATUS)
	@pass=$$(grep -lx pass $^ | wc -l); fail=$$(grep -Lx pass $^ | wc -l); \
	    grep -Lx pass $^ | sed 's|.*/\(.*\)\.status|failed: \1|'; \
	    echo "unit: $$pass passed, $$fail failed"; test $$fail -eq 0

# BAD INPUTS
# The read lane bench on FIFOs patched from rtl/ so that a clock gate opens when its entry is not
# written. A run counts as failed only when the entry hold check reports it, since an always open
# gate also loses words, which the delivery checks catch on their own.
UNIT_BAD_LANE := rdlane_gate_open rdlane_gate_idle
UNIT_BAD_DIR := $(UNIT_DIR)/bad
UNIT_BAD_FIFOS := $(addprefix $(UNIT_BAD_DIR)/,$(addsuffix /ndp_rdlane_fifo.sv,$(UNIT_BAD_LANE)))
UNIT_BAD_STATUS := $(addprefix $(UNIT_BAD_DIR)/,$(addsuffix .status,$(UNIT_BAD_LANE)))

$(UNIT_BAD_FIFOS): $(UNIT_BAD_DIR)/%/ndp_rdlane_fifo.sv: rtl/ndp_rdlane_fifo.sv tests/unit/checks/%.patch
	@mkdir -p $(@D)
	patch -s -r - -o - rtl/ndp_rdlane_fifo.sv < tests/unit/checks/$*.patch > $@.new && mv $@.new $@
	sed 's|^rtl/ndp_rdlane_fifo.sv$$|$@|' tests/unit/lane/files.f > $(@D)/files.f
	@grep -qx '$@' $(@D)/files.f

$(UNIT_BAD_STATUS): $(UNIT_BAD_DIR)/%.status: $(UNIT_BAD_DIR)/%/ndp_rdlane_fifo.sv unit-force
	@if ! timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top tb_ndp_rdlane -f $(UNIT_BAD_DIR)/$*/files.f \
	        > $(UNIT_BAD_DIR)/$*.log 2>&1 && grep -q 'FAIL [0-9]* FIFO entries changed' $(UNIT_BAD_DIR)/$*.log; \
	    then echo fail > $@; else echo pass > $@; fi
	@line=$$(grep -m1 -o 'FAIL [0-9]* FIFO entries changed.*' $(UNIT_BAD_DIR)/$*.log); \
	    echo "$*: $$(cat $@), $${line:-no entry hold failure}"

.PHONY: unit-bad
unit-bad: $(UNIT_BAD_STATUS)
	@fail=$$(grep -lx fail $^ | wc -l); echo "unit-bad: $$fail of $(words $^) bad inputs failed"; \
	    test $$fail -eq $(words $^)

# CLOCK GATES AGAINST RELEASE 1.3 OR HELD OPEN
# Each gated unit beside a reference, both fed the same random inputs and resets, every output
# compared every cycle. The reference is release 1.3's copy of the unit, or for a unit whose function
# has changed since, a second instance of the unit itself with test_enable tied to 1, which holds every
# gate open. The bench is written from the headers for each run.
# Registers start at 0, because a flip-flop behind a gate whose enable is x loads on the x edge where
# the reference keeps its value. The start from x is left to the reset check.
GATING_DIR ?= $(UNIT_DIR)/gating
GATING_CYCLES ?= 20000
GATING_SEED ?= 1
GATING_ARGS ?=
# unit files that replace their rtl/ namesakes, for the bad inputs, the enable mutants and runs on
# another tree
GATING_SOURCE ?=
GATING_REFERENCE := tests/unit/gating/release13
GATING_UNITS := ndp_bank_table ndp_snoop ndp_slot_pred ndp_opq ndp_issue ndp_merge ndp_psum ndp_regs
GATING_LANE_UNITS := ndp_issue ndp_merge ndp_psum ndp_regs
# units whose function differs from release 1.3's, compared with their own gates held open
GATING_OPEN_UNITS := ndp_bank_table ndp_opq ndp_issue ndp_regs
gating_open = $(filter $(GATING_UNIT_$(1)),$(GATING_OPEN_UNITS))
GATING_KIT_CELLS := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
GATING_FILES = $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(GATING_SOURCE)),$(file))) \
    $(wildcard $(GATING_REFERENCE)/*.sv) $(wildcard tb/models/*.sv) $(GATING_KIT_CELLS) tests/unit/gating/gate_activity.sv

# one run for each unit at the top's parameters, and the lane units again at the other lane counts
$(foreach unit,$(GATING_UNITS),$(eval GATING_UNIT_$(unit) := $(unit)))
$(foreach unit,$(GATING_UNITS),$(eval GATING_PARAMS_$(unit) := \
    $(if $(filter $(unit),$(GATING_LANE_UNITS)),NUM_LANES=$(NUM_LANES)) $(if $(filter ndp_opq ndp_issue,$(unit)),WINDOW=4)))
GATING_OTHER_LANES := $(filter-out $(NUM_LANES),$(LANE_CHOICES))
$(foreach lanes,$(GATING_OTHER_LANES),$(foreach unit,$(GATING_LANE_UNITS),\
    $(eval GATING_UNIT_$(unit)_lanes$(lanes) := $(unit))\
    $(eval GATING_PARAMS_$(unit)_lanes$(lanes) := NUM_LANES=$(lanes) $(if $(filter ndp_issue,$(unit)),WINDOW=4))))
GATING_RUNS := $(GATING_UNITS) $(foreach lanes,$(GATING_OTHER_LANES),$(addsuffix _lanes$(lanes),$(GATING_LANE_UNITS)))
GATING_STATUS := $(addprefix $(GATING_DIR)/,$(addsuffix .status,$(GATING_RUNS)))

$(GATING_DIR)/%.status: unit-force
	@mkdir -p $(@D)
	@if python3 tests/unit/gating/make_bench.py $(GATING_UNIT_$*) \
	        --current $(or $(filter %/$(GATING_UNIT_$*).sv,$(GATING_SOURCE)),rtl/$(GATING_UNIT_$*).sv) \
	        $(if $(call gating_open,$*),--open,--reference $(GATING_REFERENCE)/$(GATING_UNIT_$*)_rel13.sv) \
	        $(addprefix --param ,$(GATING_PARAMS_$*)) \
	        --cycles $(GATING_CYCLES) --out $(GATING_DIR)/tb_$*.sv > $(GATING_DIR)/$*.log 2>&1 && \
	    timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top tb_gating --seed $(GATING_SEED) --x-initial 0 $(GATING_FILES) \
	        $(GATING_DIR)/tb_$*.sv $(GATING_ARGS) >> $(GATING_DIR)/$*.log 2>&1 && \
	    $(call unit_passes,$(GATING_DIR)/$*.log); then echo pass > $@; else echo fail > $@; fi
	@line=$$(grep -Eh 'passed, [0-9]+ failed' $(GATING_DIR)/$*.log | tail -1); \
	    echo "gating $*$(if $(call gating_open,$*), (gates held open)): $$(cat $@), $${line:-no closing line}$(if \
	        $(GATING_SOURCE), on $(GATING_SOURCE))"

.PHONY: unit-gating unit-gating-bad
unit-gating: $(GATING_STATUS)
	@pass=$$(grep -lx pass $^ | wc -l); fail=$$(grep -Lx pass $^ | wc -l); \
	    grep -Lx pass $^ | sed 's|.*/\(.*\)\.status|failed: \1|'; \
	    echo "unit-gating: $$pass passed, $$fail failed"; test $$fail -eq 0

# The gating benches count among the unit benches.
unit: $(GATING_STATUS)

# Bad inputs: a unit patched from rtl/ so that one gate's enable loses a term or comes a cycle late.
# Each must fail with a difference from its unit's reference reported by the comparison, not by a
# crash or a missing file.
GATING_BAD := psum_adder_gate regs_write_gate_late
GATING_BAD_UNIT_psum_adder_gate := ndp_psum
GATING_BAD_UNIT_regs_write_gate_late := ndp_regs
GATING_BAD_DIR := $(UNIT_DIR)/gating_bad
GATING_BAD_STATUS := $(addprefix $(GATING_BAD_DIR)/,$(addsuffix .status,$(GATING_BAD)))

# bad input name, unit
define gating_bad_rule
$(GATING_BAD_DIR)/$(1)/$(2).sv: rtl/$(2).sv tests/unit/gating/$(1).patch
	@mkdir -p $$(@D)
	patch -s -r - -o - rtl/$(2).sv < tests/unit/gating/$(1).patch > $$@.new && mv $$@.new $$@
	@! cmp -s rtl/$(2).sv $$@

$(GATING_BAD_DIR)/$(1).status: $(GATING_BAD_DIR)/$(1)/$(2).sv unit-force
	@$$(MAKE) --no-print-directory GATING_DIR=$(GATING_BAD_DIR)/$(1) GATING_SOURCE=$(GATING_BAD_DIR)/$(1)/$(2).sv \
	    $(GATING_BAD_DIR)/$(1)/$(2).status > /dev/null
	@if grep -qx fail $(GATING_BAD_DIR)/$(1)/$(2).status && \
	    grep -Eq '^[A-Za-z_0-9]+: [0-9]+ passed, [1-9][0-9]* failed$$$$' $(GATING_BAD_DIR)/$(1)/$(2).log && \
	    grep -q '^FAIL cycle [0-9]*: .*, $(if $(filter $(2),$(GATING_OPEN_UNITS)),with the gates held open,release 1.3) gives' \
	        $(GATING_BAD_DIR)/$(1)/$(2).log; then echo fail > $$@; else echo pass > $$@; fi
	@line=$$$$(grep -Eh 'passed, [0-9]+ failed' $(GATING_BAD_DIR)/$(1)/$(2).log | tail -1); \
	    echo "$(1): $$$$(cat $$@), $$$${line:-no closing line}"
endef
$(foreach bad,$(GATING_BAD),$(eval $(call gating_bad_rule,$(bad),$(GATING_BAD_UNIT_$(bad)))))

# The gating bad inputs count among the unit bad inputs.
unit-bad: $(GATING_BAD_STATUS)

unit-gating-bad: $(GATING_BAD_STATUS)
	@fail=$$(grep -lx fail $^ | wc -l); echo "unit-gating-bad: $$fail of $(words $^) bad inputs failed"; \
	    test $$fail -eq $(words $^)

# ENABLE MUTANTS
# Every clock gate of the gated units with each term of its enable dropped in turn, and with the
# enable tied to its reset term alone, run on the unit comparison and on the top-level bench's
# sign-off list. A table, not a check: it fails only when a run cannot reach a verdict.
# GATE_MUTANT_RUNS picks entries of the list by number (all when empty), since a mutant that
# survives runs every entry. Every unit bench whose file list names the mutated unit runs on the
# mutant too. GATE_MUTANTS picks mutants by name (m107 m132), and GATE_MUTANT_BENCH=no leaves the
# top-level bench out of such a rerun.
GATE_MUTANTS_DIR = $(BUILD)/checks/gate_mutants
GATE_MUTANT_RUNS ?=
GATE_MUTANTS ?=
GATE_MUTANT_BENCH ?= yes
GATE_MUTANT_SECONDS ?= 120

.PHONY: gate-mutants
gate-mutants:
	@mkdir -p $(BUILD)/checks
	rm -rf $(GATE_MUTANTS_DIR)
	python3 tests/unit/gating/gate_mutants.py --build $(BUILD) --work $(GATE_MUTANTS_DIR) --cpus $(CPUS) \
	    --cycles $(GATING_CYCLES) --make "$(MAKE)" --runs "$(GATE_MUTANT_RUNS)" \
	    --mutants "$(GATE_MUTANTS)" $(if $(filter no,$(GATE_MUTANT_BENCH)),--no-bench) \
	    --unit-seconds $(GATE_MUTANT_SECONDS) --out $(BUILD)/checks/gate_mutants.txt $(GATING_UNITS)

# SURVIVORS OF THE TOP'S MUTANT CHECK
# Each survivor that a unit bench catches, patched from rtl/ and run on that bench alone. A run
# counts as failed only with the closing line's failure count and the bench's own failure line.
SURVIVOR_BAD := survivor_status_hold survivor_refresh_rank survivor_bank_sequence survivor_s0_row \
    survivor_faw_clock survivor_rrd_l_sequence
SURVIVOR_BAD_DIR := $(UNIT_DIR)/survivors_bad

SURVIVOR_UNIT_survivor_status_hold := ndp_regs
SURVIVOR_BENCH_survivor_status_hold := regs
SURVIVOR_FAIL_survivor_status_hold := FAIL STATUS keeps the abort cause with the gates open
SURVIVOR_UNIT_survivor_refresh_rank := ndp_slot_pred
SURVIVOR_BENCH_survivor_refresh_rank := command_snoop
SURVIVOR_FAIL_survivor_refresh_rank := FAIL REFab of rank 0 on clock 1
SURVIVOR_UNIT_survivor_bank_sequence := ndp_bank_table
SURVIVOR_BENCH_survivor_bank_sequence := command_snoop
SURVIVOR_FAIL_survivor_bank_sequence := FAIL gates held open: late PREab charged to sequence 1 alone
SURVIVOR_UNIT_survivor_s0_row := ndp_psum
SURVIVOR_BENCH_survivor_s0_row := datapath_lanes16
SURVIVOR_FAIL_survivor_s0_row := FAIL cycle [0-9]*: result beat
SURVIVOR_UNIT_survivor_faw_clock := ndp_bank_table
SURVIVOR_BENCH_survivor_faw_clock := command_late_clock
SURVIVOR_FAIL_survivor_faw_clock := FAIL four block ACTs: ACTs in slots
SURVIVOR_UNIT_survivor_rrd_l_sequence := ndp_issue
SURVIVOR_BENCH_survivor_rrd_l_sequence := command_late_conflict
SURVIVOR_FAIL_survivor_rrd_l_sequence := FAIL ACT inside tRRD_L of sequence 1, rank 0 BG 1: late conflict on sequence 1

# bad input name, unit, bench; a -F list is rewritten from the root, since the copy lies elsewhere
define survivor_bad_rule
$(SURVIVOR_BAD_DIR)/$(1)/$(2).sv: rtl/$(2).sv tests/unit/checks/$(1).patch
	@mkdir -p $$(@D)
	patch -s -r - -o - rtl/$(2).sv < tests/unit/checks/$(1).patch > $$@.new && mv $$@.new $$@
	@! cmp -s rtl/$(2).sv $$@
	$$(if $$(filter -F,$$(firstword $$(UNIT_FILES_$(3)))), \
	    sed -e 's|^\(\.\./\)*rtl/|rtl/|' -e '/^[-+$$$$/]/!{/^rtl\//!s|^|$$(dir $$(lastword $$(UNIT_FILES_$(3))))|}', \
	    cat) $$(lastword $$(UNIT_FILES_$(3))) | sed 's|^rtl/$(2)\.sv$$$$|$$@|' > $$(@D)/files.f
	@grep -qx '$$@' $$(@D)/files.f

$(SURVIVOR_BAD_DIR)/$(1).status: $(SURVIVOR_BAD_DIR)/$(1)/$(2).sv unit-force
	@timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top $(UNIT_TOP_$(3)) -f $(SURVIVOR_BAD_DIR)/$(1)/files.f \
	    $(UNIT_PARAMS_$(3)) > $(SURVIVOR_BAD_DIR)/$(1).log 2>&1; \
	if grep -Eq '^([A-Za-z_0-9]+: )?[0-9]+ passed, [1-9][0-9]* failed$$$$' $(SURVIVOR_BAD_DIR)/$(1).log && \
	    grep -q '$(SURVIVOR_FAIL_$(1))' $(SURVIVOR_BAD_DIR)/$(1).log; then echo fail > $$@; else echo pass > $$@; fi
	@line=$$$$(grep -m1 -o '$(SURVIVOR_FAIL_$(1)).*' $(SURVIVOR_BAD_DIR)/$(1).log); \
	    echo "$(1): $$$$(cat $$@), $$$${line:-no failure line}"
endef
$(foreach bad,$(SURVIVOR_BAD),$(eval $(call survivor_bad_rule,$(bad),$(SURVIVOR_UNIT_$(bad)),$(SURVIVOR_BENCH_$(bad)))))

SURVIVOR_BAD_STATUS := $(addprefix $(SURVIVOR_BAD_DIR)/,$(addsuffix .status,$(SURVIVOR_BAD)))

.PHONY: unit-survivors-bad
unit-survivors-bad: $(SURVIVOR_BAD_STATUS)
	@fail=$$(grep -lx fail $^ | wc -l); echo "unit-survivors-bad: $$fail of $(words $^) bad inputs failed"; \
	    test $$fail -eq $(words $^)

# The survivor bad inputs count among the unit bad inputs.
unit-bad: $(SURVIVOR_BAD_STATUS)

# METAL REVISION BAD INPUT
# The revision's ties patched from rtl/ so that bit 0 reads 0 at revision 01. The register bench
# must fail on the field itself, with the closing line's failure count and the bench's own line.
REGS_BAD_DIR := $(UNIT_DIR)/regs_bad
REGS_BAD_SOURCE := $(REGS_BAD_DIR)/metal_rev_bit0/ndp_metal_rev.sv
REGS_BAD_FAIL := FAIL CAPABILITY metal revision reads 00, want 01

$(REGS_BAD_SOURCE): rtl/ndp_metal_rev.sv tests/unit/regs/metal_rev_bit0.patch
	@mkdir -p $(@D)
	patch -s -r - -o - rtl/ndp_metal_rev.sv < tests/unit/regs/metal_rev_bit0.patch > $@.new && mv $@.new $@
	@! cmp -s rtl/ndp_metal_rev.sv $@
	sed 's|^rtl/ndp_metal_rev\.sv$$|$@|' tests/unit/regs/files.f > $(@D)/files.f
	@grep -qx '$@' $(@D)/files.f

$(REGS_BAD_DIR)/metal_rev_bit0.status: $(REGS_BAD_SOURCE) unit-force
	@timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top tb_ndp_regs -f $(<D)/files.f > $(REGS_BAD_DIR)/metal_rev_bit0.log 2>&1; \
	if grep -Eq '^([A-Za-z_0-9]+: )?[0-9]+ passed, [1-9][0-9]* failed$$' $(REGS_BAD_DIR)/metal_rev_bit0.log && \
	    grep -q '$(REGS_BAD_FAIL)' $(REGS_BAD_DIR)/metal_rev_bit0.log; then echo fail > $@; else echo pass > $@; fi
	@line=$$(grep -m1 -o '$(REGS_BAD_FAIL).*' $(REGS_BAD_DIR)/metal_rev_bit0.log); \
	    echo "metal_rev_bit0: $$(cat $@), $${line:-no failure line}"

.PHONY: unit-regs-bad
unit-regs-bad: $(REGS_BAD_DIR)/metal_rev_bit0.status
	@fail=$$(grep -lx fail $^ | wc -l); echo "unit-regs-bad: $$fail of $(words $^) bad inputs failed"; \
	    test $$fail -eq $(words $^)

# The metal revision's bad input counts among the unit bad inputs.
unit-bad: $(REGS_BAD_DIR)/metal_rev_bit0.status

# WRITE RULE BAD INPUT
# The write rule bench on a copy of rtl/ with the RTL part of eco/write_rule.patch taken back out,
# which gives release 1.5's register file. The patch's bench and design.json parts stay out, since
# tb/ and design.json change on their own. The bench must fail on the rule itself, with the closing
# line's failure count and the bench's own REFUSED line.
REGS_RULE_BAD_DIR := $(REGS_BAD_DIR)/write_rule_reversed
REGS_RULE_BAD_FAIL := FAIL NDP_EN 1, after TIMING0: STATUS [0-9a-f]*, REFUSED 0, want 1

$(REGS_RULE_BAD_DIR)/files.f: eco/write_rule.patch tests/unit/regs/files_released.f $(wildcard rtl/*.sv)
	rm -rf $(REGS_RULE_BAD_DIR)
	mkdir -p $(REGS_RULE_BAD_DIR)/rtl
	cp rtl/*.sv $(REGS_RULE_BAD_DIR)/rtl/
	awk '/^diff /{keep = $$NF ~ /^b\/rtl\//} keep' eco/write_rule.patch > $(REGS_RULE_BAD_DIR)/write_rule_rtl.patch
	grep -q '^+++ b/rtl/ndp_regs.sv' $(REGS_RULE_BAD_DIR)/write_rule_rtl.patch
	patch -s -R -p1 -r - --no-backup-if-mismatch -d $(REGS_RULE_BAD_DIR) < $(REGS_RULE_BAD_DIR)/write_rule_rtl.patch
	! cmp -s rtl/ndp_regs.sv $(REGS_RULE_BAD_DIR)/rtl/ndp_regs.sv
	sed 's|^rtl/|$(REGS_RULE_BAD_DIR)/rtl/|' tests/unit/regs/files_released.f > $@.new && mv $@.new $@
	grep -qx '$(REGS_RULE_BAD_DIR)/rtl/ndp_regs.sv' $@

$(REGS_BAD_DIR)/write_rule_reversed.status: $(REGS_RULE_BAD_DIR)/files.f unit-force
	@timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top tb_ndp_regs_released -f $< > $(REGS_BAD_DIR)/write_rule_reversed.log 2>&1; \
	if grep -Eq '^([A-Za-z_0-9]+: )?[0-9]+ passed, [1-9][0-9]* failed$$' $(REGS_BAD_DIR)/write_rule_reversed.log && \
	    grep -q '$(REGS_RULE_BAD_FAIL)' $(REGS_BAD_DIR)/write_rule_reversed.log; then echo fail > $@; else echo pass > $@; fi
	@line=$$(grep -m1 -o '$(REGS_RULE_BAD_FAIL).*' $(REGS_BAD_DIR)/write_rule_reversed.log); \
	    echo "write_rule_reversed: $$(cat $@), $${line:-no failure line}"

# The write rule's bad input counts among the register and the unit bad inputs.
unit-regs-bad: $(REGS_BAD_DIR)/write_rule_reversed.status
unit-bad: $(REGS_BAD_DIR)/write_rule_reversed.status

# RELEASE 1.5.1'S RTL
# rtl/ with the mends of this release taken back out of a copy, for the runs that must fail on
# release 1.5.1's RTL. The patch is generated (its first lines say how).
BEFORE_151 := $(BUILD)/before_1.5.1
BEFORE_151_RTL := $(addprefix $(BEFORE_151)/,$(RTL_FILES))

$(BEFORE_151_RTL) &: $(RTL_FILES) tests/unit/checks/mends_1.6.patch
	rm -rf $(BEFORE_151)
	mkdir -p $(BEFORE_151)
	cp --parents $(RTL_FILES) $(BEFORE_151)
	patch -R -p1 -s -d $(BEFORE_151) < tests/unit/checks/mends_1.6.patch

# BENCHES ON AN EARLIER RTL
# The split ACT, timer range and late clock benches keep rules that release 1.5.1 breaks. On the unit
# sources in UNIT_BEFORE_RTL (a copy of an earlier rtl/) each must fail on its own rule, with the
# closing line's failure count and the bench's own failure line, not by a crash or a missing file.
UNIT_BEFORE := split_act timer_range late_clock
UNIT_BEFORE_RTL ?= $(BEFORE_151)/rtl
UNIT_BEFORE_DIR := $(UNIT_DIR)/before
UNIT_BEFORE_FAIL_split_act := FAIL ACT on clock 1 behind a split ACT: result read
UNIT_BEFORE_FAIL_timer_range := FAIL tRFC 255, host REFab on clock 0: block ACT
UNIT_BEFORE_FAIL_late_clock := FAIL PREsb on clock 3 of slot ACT + 25
UNIT_BEFORE_STATUS := $(addprefix $(UNIT_BEFORE_DIR)/,$(addsuffix .status,$(UNIT_BEFORE)))

# the list's RTL lines point at the copy, its other lines are taken from the root
$(UNIT_BEFORE_STATUS): $(UNIT_BEFORE_DIR)/%.status: unit-force $(if $(filter $(BEFORE_151)/rtl,$(UNIT_BEFORE_RTL)),$(BEFORE_151_RTL))
	@test -n '$(UNIT_BEFORE_RTL)' && test -d '$(UNIT_BEFORE_RTL)' || \
	    { echo "UNIT_BEFORE_RTL must name a folder of unit sources, not '$(UNIT_BEFORE_RTL)'"; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's|^\(\.\./\)*rtl/|$(abspath $(UNIT_BEFORE_RTL))/|' -e '/^[-+$$/]/!s|^|tests/unit/command/|' \
	    tests/unit/command/files_$*.f > $(UNIT_BEFORE_DIR)/$*.f
	@timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top tb_$* -f $(UNIT_BEFORE_DIR)/$*.f > $(UNIT_BEFORE_DIR)/$*.log 2>&1; \
	if grep -Eq '^([A-Za-z_0-9]+: )?[0-9]+ passed, [1-9][0-9]* failed$$' $(UNIT_BEFORE_DIR)/$*.log && \
	    grep -q '$(UNIT_BEFORE_FAIL_$*)' $(UNIT_BEFORE_DIR)/$*.log; then echo fail > $@; else echo pass > $@; fi
	@line=$$(grep -m1 -o '$(UNIT_BEFORE_FAIL_$*).*' $(UNIT_BEFORE_DIR)/$*.log); \
	    echo "$* on $(UNIT_BEFORE_RTL): $$(cat $@), $${line:-no failure line}"

.PHONY: unit-before
unit-before: $(UNIT_BEFORE_STATUS)
	@fail=$$(grep -lx fail $^ | wc -l); echo "unit-before: $$fail of $(words $^) benches failed on $(UNIT_BEFORE_RTL)"; \
	    test $$fail -eq $(words $^)
