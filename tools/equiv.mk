# EQUIVALENCE
# The top's stitched netlist against the RTL, scan held off and the read lanes compared at their pins.
# The checker refuses paths through a link, so it runs in the build folder's real path.
EQCHECK_TOOL := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/tianguis_ndp/equiv
EQUIV_CLOCKS := core_clk rclk0 rclk1 scan_clk
EQUIV_NETLIST := $(BUILD)/tianguis_ndp/scan_stitch.v

# JOB FILE
# golden top, candidate top, the name of a variable with the job's own lines (clocks to budget)
define eqcheck_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  $($(3)) \
  echo "threads: $(THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; }
endef

EQUIV_JOB_TOP = echo "clock: [$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)]" | sed 's/,]/]/'; \
    echo "control_rule: off";
EQUIV_JOB_equiv = $(EQUIV_JOB_TOP) echo "constants: {scan_en: 0, test_mode: 0}"; echo "hints: ['in/stages']"; \
    echo "budget_wall_s: 1200";

.PHONY: equiv
equiv: $(BUILD)/tianguis_ndp/6_scan_stitch.odb $(RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top tianguis_ndp $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --blackbox ndp_rdlane \
	    -G NUM_LANES=$(NUM_LANES) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v tianguis_ndp scan_out
	cp -r $(BUILD)/tianguis_ndp/stages $(EQUIV_DIR)/in/stages
	$(call eqcheck_job,tianguis_ndp,tianguis_ndp,EQUIV_JOB_equiv) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK_TOOL) --config job.yaml 2>&1 | tail -3

# CLOCK GATES AGAINST RELEASE 1.3
# The same netlist against release 1.3's RTL, whose units hold their registers by multiplexers where
# release 1.4 gates the clock. The library's clock gates are read as enables, and scan is held off.
# Release 1.3's top and gated units are the renamed copies of the unit gating benches; the other
# modules come from rtl/.
EQUIV_GATES_DIR = $(realpath $(BUILD))/tianguis_ndp/equiv_gates
EQUIV_GATES_REFERENCE := $(wildcard tests/unit/gating/release13/*.sv)
# Without a reset the checker answers no-reset: from some power-up states the gated netlist has no
# match in release 1.3. Both are compared from the core and lane resets held for eight clocks,
# longer than the reset synchronizers take.
EQUIV_GATES_RESET := {rst_n: 0, rrst0_n: 0, rrst1_n: 0}
EQUIV_GATES_RESET_CYCLES := 8
EQUIV_JOB_gates = $(EQUIV_JOB_TOP) echo "clock_gates: as_enables"; echo "reset: $(EQUIV_GATES_RESET)"; \
    echo "reset_cycles: $(EQUIV_GATES_RESET_CYCLES)"; echo "constants: {scan_en: 0, test_mode: 0}"; \
    echo "hints: ['in/stages']"; echo "budget_wall_s: 1800";
EQUIV_GATES_GOLDEN = $(filter-out $(addprefix rtl/,$(patsubst %_rel13.sv,%.sv,$(notdir $(EQUIV_GATES_REFERENCE)))),$(RTL_FILES)) \
    $(EQUIV_GATES_REFERENCE)

.PHONY: equiv-gates
equiv-gates: $(BUILD)/tianguis_ndp/6_scan_stitch.odb $(RTL_FILES) $(EQUIV_GATES_REFERENCE)
	rm -rf $(EQUIV_GATES_DIR)
	mkdir -p $(EQUIV_GATES_DIR)/in
	$(PIN) $(SYNTH_TOOL) ref --top tianguis_ndp_rel13 $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --blackbox ndp_rdlane \
	    -G NUM_LANES=$(NUM_LANES) --remove-port scan_out --findings $(EQUIV_GATES_DIR)/in/findings.txt \
	    -o $(EQUIV_GATES_DIR)/in/ref.v $(EQUIV_GATES_GOLDEN)
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_GATES_DIR)/in/net.v tianguis_ndp scan_out
	cp -r $(BUILD)/tianguis_ndp/stages $(EQUIV_GATES_DIR)/in/stages
	$(call eqcheck_job,tianguis_ndp_rel13,tianguis_ndp,EQUIV_JOB_gates) > $(EQUIV_GATES_DIR)/job.yaml
	cd $(EQUIV_GATES_DIR) && $(PIN) $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -3 run.log; echo "equiv-gates: exit $$status"; exit $$status

# UNITS AGAINST RELEASE 1.3
# Each gated unit whose function is still release 1.3's, synthesized alone at the top's parameters,
# against release 1.3's copy of it, for when the whole top does not close. The units in
# GATING_OPEN_UNITS have changed function since, so no copy of release 1.3 is their reference.
# Release 1.3's units have no test enable, so their reference takes one as an unused input, and both
# hold it at 0.
EQUIV_UNITS_DIR = $(realpath $(BUILD))/equiv_gates_units
EQUIV_JOB_units = echo "clock: ['clk']"; echo "clock_gates: as_enables"; echo "constants: {test_enable: 0}"; \
    echo "reset: {rst_n: 0}"; echo "reset_cycles: 4"; echo "hints: ['in/stages']"; echo "budget_wall_s: 900";
EQUIV_UNITS_STATUS = $(addprefix $(EQUIV_UNITS_DIR)/,$(addsuffix .status,$(filter-out $(GATING_OPEN_UNITS),$(GATING_UNITS))))

$(EQUIV_UNITS_DIR)/%.status: FORCE
	@rm -rf $(EQUIV_UNITS_DIR)/$* && mkdir -p $(EQUIV_UNITS_DIR)/$*/in $(EQUIV_UNITS_DIR)/$*/synth
	@SYNTH_TOP=$* SYNTH_OUT_DIR=$(EQUIV_UNITS_DIR)/$*/synth SYNTH_SDC=tests/unit/gating/unit.sdc SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_PARAMETERS="$(GATING_PARAMS_$*)" SYNTH_BLACKBOXES= SYNTH_FILES="$(RTL_FILES)" \
	$(SYNTH) > $(EQUIV_UNITS_DIR)/$*/synth.log 2>&1 || { tail -5 $(EQUIV_UNITS_DIR)/$*/synth.log; echo fail > $@; exit 0; }
	@$(PIN) $(SYNTH_TOOL) ref --top $*_rel13 $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix -G ,$(GATING_PARAMS_$*)) \
	    --findings $(EQUIV_UNITS_DIR)/$*/in/findings.txt -o $(EQUIV_UNITS_DIR)/$*/in/ref.v $(EQUIV_GATES_GOLDEN) \
	    > $(EQUIV_UNITS_DIR)/$*/ref.log 2>&1 || { tail -5 $(EQUIV_UNITS_DIR)/$*/ref.log; echo fail > $@; exit 0; }
	@sed -i 's/^module $*_rel13(\(.*\));$$/module $*_rel13(test_enable, \1);\n  input test_enable;/' $(EQUIV_UNITS_DIR)/$*/in/ref.v
	@grep -q '^  input test_enable;$$' $(EQUIV_UNITS_DIR)/$*/in/ref.v || { echo "$*: no test enable added"; echo fail > $@; exit 0; }
	@cp $(EQUIV_UNITS_DIR)/$*/synth/synth.v $(EQUIV_UNITS_DIR)/$*/in/net.v
	@cp -r $(EQUIV_UNITS_DIR)/$*/synth/stages $(EQUIV_UNITS_DIR)/$*/in/stages
	@$(call eqcheck_job,$*_rel13,$*,EQUIV_JOB_units) > $(EQUIV_UNITS_DIR)/$*/job.yaml
	@cd $(EQUIV_UNITS_DIR)/$* && $(PIN) $(EQCHECK_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo pass > $@; else echo fail > $@; fi; \
	    echo "$*: exit $$status, $$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-160)"

.PHONY: equiv-gates-units
equiv-gates-units: $(EQUIV_UNITS_STATUS)
	@pass=$$(grep -lx pass $^ | wc -l); fail=$$(grep -Lx pass $^ | wc -l); \
	    echo "equiv-gates-units: $$pass passed, $$fail failed"; test $$fail -eq 0
