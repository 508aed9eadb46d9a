# EQUIVALENCE
# The top's stitched netlist against the RTL, scan held off and the read lanes compared at their pins.
# The checker refuses paths through a link, so it runs in the build folder's real path.
EQCHECK_TOOL := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/tianguis_ndp/equiv
EQUIV_CLOCKS := core_clk rclk0 rclk1 scan_clk
EQUIV_NETLIST := $(BUILD)/tianguis_ndp/scan_stitch.v

.PHONY: equiv
equiv: $(BUILD)/tianguis_ndp/6_scan_stitch.odb $(RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top tianguis_ndp $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --blackbox ndp_rdlane \
	    -G NUM_LANES=$(NUM_LANES) --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v tianguis_ndp scan_out
	cp -r $(BUILD)/tianguis_ndp/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tianguis_ndp'"; \
	  echo "verilog_design2_top: 'tianguis_ndp'"; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)]" | sed 's/,]/]/'; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK_TOOL) --config job.yaml 2>&1 | tail -3
