# UNIT BENCHES
# A bench passes only when the simulator exits 0 within the time limit, the last "passed"
# line of its log reads "N passed, 0 failed" with N > 0, and no line says FAIL.
UNIT_DIR ?= $(BUILD)/unit
UNIT_SECONDS ?= 600
UNIT_ARGS ?=

UNIT_COMMAND := backoff cancel late_conflict ownership rate refresh_guard
UNIT_BENCHES := $(addprefix command_,$(UNIT_COMMAND)) command_snoop datapath_fadd datapath \
    lane_secded lane_rdlane lane_rdlane_late lane_cells regs

# command benches list their files relative to the list
$(foreach bench,$(UNIT_COMMAND),$(eval UNIT_FILES_command_$(bench) := -F tests/unit/command/files_$(bench).f))
$(foreach bench,$(UNIT_COMMAND),$(eval UNIT_TOP_command_$(bench) := tb_$(bench)))
UNIT_FILES_command_snoop := -F tests/unit/command/files_snoop.f
UNIT_TOP_command_snoop := tb_snoop_decode

UNIT_FILES_datapath_fadd := -f tests/unit/datapath/fadd.f
UNIT_TOP_datapath_fadd := tb_ndp_fadd
UNIT_FILES_datapath := -f tests/unit/datapath/datapath.f
UNIT_TOP_datapath := tb_ndp_datapath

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

UNIT_STATUS := $(addprefix $(UNIT_DIR)/,$(addsuffix .status,$(UNIT_BENCHES)))

.PHONY: unit unit-force $(addprefix unit-,$(UNIT_BENCHES))
unit-force:

# A bench always leaves its log and a status of pass or fail, so that every bench runs.
$(UNIT_DIR)/%.status: unit-force
	@mkdir -p $(@D)
	@if timeout $(UNIT_SECONDS) $(PIN) $(SIM_RTL) --top $(UNIT_TOP_$*) $(UNIT_FILES_$*) $(UNIT_ARGS) > $(UNIT_DIR)/$*.log 2>&1 && \
	    grep -E 'passed, [0-9]+ failed' $(UNIT_DIR)/$*.log | tail -1 | grep -Eq '^([A-Za-z_0-9]+: )?[1-9][0-9]* passed, 0 failed$$' && \
	    ! grep -q 'FAIL' $(UNIT_DIR)/$*.log; then echo pass > $@; else echo fail > $@; fi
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
